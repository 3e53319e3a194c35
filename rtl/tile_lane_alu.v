// ============================================================================
// tile_lane_alu.v
// One 64-bit lane of the fold arithmetic
// ============================================================================

module tile_lane_alu (
  input  [2:0]  op,
  input         pass,
  input  [63:0] operand_a,
  input  [63:0] operand_b,
  input         carry_in,
  output [63:0] result,
  output        carry_out
);

  localparam OP_ADD = 3'd0;
  localparam OP_MIN = 3'd1;
  localparam OP_MAX = 3'd2;
  localparam OP_AND = 3'd3;
  localparam OP_OR  = 3'd4;

  wire [64:0] sum;
  wire        low_less;
  wire        a_less;
  wire        take_a;
  wire        is_order;
  wire        pick_sum;
  wire        pick_order;
  wire        pick_logic;
  wire        select_a;
  wire        select_b;
  wire [63:0] logic_result;

  // add with carry in and out
  assign sum = {1'b0, operand_a} + {1'b0, operand_b} + {64'd0, carry_in};
  assign carry_out = sum[64];

  // signed compare
  assign low_less = operand_a[62:0] < operand_b[62:0];
  assign a_less = (operand_a[63] ^ operand_b[63]) ? operand_a[63] : low_less;
  assign take_a = (op == OP_MAX) ? ~a_less : a_less;

  // bitwise ops, reserved codes give XOR
  assign logic_result = (op == OP_AND) ? (operand_a & operand_b) : ((op == OP_OR) ? (operand_a | operand_b) : (operand_a ^ operand_b));

  // The selects come from registers, so only the sum and the compare
  // arrive late at the final AND-OR. Pass keeps operand A unchanged.
  assign is_order = (op == OP_MIN) | (op == OP_MAX);
  assign pick_sum = ~pass & (op == OP_ADD);
  assign pick_order = ~pass & is_order;
  assign pick_logic = ~pass & ~is_order & (op != OP_ADD);
  assign select_a = pass | (pick_order & take_a);
  assign select_b = pick_order & ~take_a;

  assign result = ({64{pick_sum}} & sum[63:0]) | ({64{select_a}} & operand_a) | ({64{select_b}} & operand_b) | ({64{pick_logic}} & logic_result);

endmodule
