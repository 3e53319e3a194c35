// ============================================================================
// ctn_combine_lane.v
// One 64-bit lane of the top combine, stages A to C
// ============================================================================

module ctn_combine_lane (
  input         clk,
  input         scan_en,
  input         a_load,
  input  [63:0] west_data,
  input  [63:0] east_data,
  input  [2:0]  a_select,
  input  [3:0]  a_compare,
  input         a_carry_in,
  output        a_carry_out,
  input  [63:0] stored_data,
  input         stored_use,
  input  [5:0]  b_control_next,
  input         b_load,
  input         b_carry_in,
  output        b_carry_out,
  input  [1:0]  c_control_next,
  input  [1:0]  c_carry_in,
  output [63:0] b_value,
  output [63:0] c_data
);

  localparam OP_ADD = 3'd0;
  localparam OP_MIN = 3'd1;
  localparam OP_MAX = 3'd2;
  localparam OP_AND = 3'd3;
  localparam OP_XOR = 3'd5;

  // Lane ALU, result in [63:0] and the add carry-out in [64]. MIN and MAX
  // share the adder as a subtractor, and the bitwise results use the
  // adder operand so that the propagate and generate terms are shared.
  // The subtract bit (MIN or MAX) comes decoded from the capture registers,
  // one copy for each 16 bits of the east operand.
  function [64:0] combine;
    input [63:0] x;
    input [63:0] y;
    input [2:0]  select;
    input [3:0]  compare;
    input        carry_in;
    reg   [63:0] operand;
    reg   [65:0] wide;
    reg   [64:0] sum;
    reg          less;
    reg          take_x;
    begin
      operand = y ^ {{16{compare[3]}}, {16{compare[2]}}, {16{compare[1]}}, {16{compare[0]}}};
      wide    = {1'b0, x, 1'b1} + {1'b0, operand, compare[0] | carry_in};
      sum     = wide[65:1];
      less    = (x[63] ^ y[63]) ? x[63] : ~sum[64];
      take_x  = (select == OP_MIN) ? less : ~less;
      case (select)
        OP_ADD: combine = sum;
        OP_MIN: combine = {1'b0, take_x ? x : y};
        OP_MAX: combine = {1'b0, take_x ? x : y};
        OP_AND: combine = {1'b0, x & operand};
        OP_XOR: combine = {1'b0, x ^ operand};
        default: combine = {1'b0, x | operand};
      endcase
    end
  endfunction

  // --------------------------------------------------------------------------
  // Stage A, west op east, and the P register of the stored partial
  // --------------------------------------------------------------------------

  wire        a_clk;
  reg  [63:0] a_data;
  reg  [63:0] p_data;
  reg         b_add;
  reg         b_compare;
  reg         b_max;
  reg         b_and;
  reg         b_xor;
  reg         b_or;
  wire [64:0] a_result = combine(west_data, east_data, a_select, a_compare, a_carry_in);

  ctn_clock_gate u_cg_a (
    .clk     (clk),
    .en      (a_load),
    .test_en (scan_en),
    .gclk    (a_clk)
  );

  // an unused stored partial enters stage B as zero
  always @(posedge a_clk) begin
    a_data    <= a_result[63:0];
    p_data    <= stored_data & {64{stored_use}};
    b_add     <= b_control_next[5];
    b_compare <= b_control_next[4];
    b_max     <= b_control_next[3];
    b_and     <= b_control_next[2];
    b_xor     <= b_control_next[1];
    b_or      <= b_control_next[0];
  end

  // --------------------------------------------------------------------------
  // Stage B, A op P with one-hot controls from the lane's own registers
  // --------------------------------------------------------------------------

  wire        b_clk;
  reg  [63:0] b_data;
  reg         c_zero;
  reg         c_fp_key;

  // The carry-in enters as a bit below both operands, so that synthesis
  // sees one two-operand adder and builds a prefix tree. Written as a sum of
  // three terms, it became a carry-save row over a ripple of MAJ cells.
  wire [65:0] b_wide     = {1'b0, a_data, 1'b1} + {1'b0, p_data, b_carry_in};
  wire [64:0] b_sum      = b_wide[65:1];

  // MIN and MAX use a comparator beside the adder, so they do not wait for
  // the carry-out of a subtraction. The low bits are compared by the
  // carry-out of A + ~P + 1, which maps to a prefix tree, where a less-than
  // operator was mapped to chains of OR gates.
  wire [64:0] b_low_diff = {1'b0, a_data[62:0], 1'b1} + {1'b0, ~p_data[62:0], 1'b1};
  wire        b_low_less = ~b_low_diff[64];
  wire        b_less     = (a_data[63] ^ p_data[63]) ? a_data[63] : b_low_less;
  wire        b_take_a   = b_compare & (b_less ^ b_max);
  wire        b_take_p   = b_compare & ~(b_less ^ b_max);

  wire [63:0] b_result = ({64{b_add}} & b_sum[63:0])
                       | ({64{b_take_a}} & a_data)
                       | ({64{b_take_p}} & p_data)
                       | ({64{b_and}} & (a_data & p_data))
                       | ({64{b_xor}} & (a_data ^ p_data))
                       | ({64{b_or}} & (a_data | p_data));

  ctn_clock_gate u_cg_b (
    .clk     (clk),
    .en      (b_load),
    .test_en (scan_en),
    .gclk    (b_clk)
  );

  always @(posedge b_clk) begin
    b_data   <= b_result;
    c_zero   <= c_control_next[1];
    c_fp_key <= c_control_next[0];
  end

  // --------------------------------------------------------------------------
  // Stage C, pending carries, FP32 key to bits, forcing to zero
  // --------------------------------------------------------------------------

  // A key lane never carries, so the sign comes from b_data ahead of the add.
  wire [63:0] c_raw   = b_data + {62'd0, c_carry_in};
  wire [31:0] fp_bits = b_data[31:0] ^ {1'b0, {31{b_data[31]}}};

  assign c_data      = c_zero ? 64'd0 : (c_fp_key ? {32'd0, fp_bits} : c_raw);
  assign b_value     = b_data;
  assign a_carry_out = a_result[64];
  assign b_carry_out = b_sum[64];

endmodule
