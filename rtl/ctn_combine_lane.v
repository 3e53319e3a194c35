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
  input         a_carry_in,
  output        a_carry_out,
  input         b_load,
  input  [63:0] stored_data,
  input         stored_use,
  input  [2:0]  b_select,
  input         b_carry_in,
  output        b_carry_out,
  input  [1:0]  c_carry_in,
  input         c_zero,
  input         c_fp_key,
  output [63:0] c_raw,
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
  function [64:0] combine;
    input [63:0] x;
    input [63:0] y;
    input [2:0]  select;
    input        carry_in;
    reg          compare;
    reg   [63:0] operand;
    reg   [64:0] sum;
    reg          less;
    reg          take_x;
    begin
      compare = (select == OP_MIN) || (select == OP_MAX);
      operand = y ^ {64{compare}};
      sum     = {1'b0, x} + {1'b0, operand} + {64'd0, compare | carry_in};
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

  // stage A, west op east
  wire        a_clk;
  reg  [63:0] a_data;
  wire [64:0] a_result = combine(west_data, east_data, a_select, a_carry_in);

  ctn_clock_gate u_cg_a (
    .clk     (clk),
    .en      (a_load),
    .test_en (scan_en),
    .gclk    (a_clk)
  );

  always @(posedge a_clk) begin
    a_data <= a_result[63:0];
  end

  // stage B, A op stored partial
  wire        b_clk;
  reg  [63:0] b_data;
  wire [63:0] stored_operand = stored_data & {64{stored_use}};
  wire [64:0] b_result = combine(a_data, stored_operand, b_select, b_carry_in);

  ctn_clock_gate u_cg_b (
    .clk     (clk),
    .en      (b_load),
    .test_en (scan_en),
    .gclk    (b_clk)
  );

  always @(posedge b_clk) begin
    b_data <= b_result[63:0];
  end

  // stage C, pending carries, FP32 key to bits, forcing to zero
  wire [31:0] fp_bits = c_raw[31:0] ^ {1'b0, {31{c_raw[31]}}};

  assign c_raw       = b_data + {62'd0, c_carry_in};
  assign c_data      = c_zero ? 64'd0 : (c_fp_key ? {32'd0, fp_bits} : c_raw);
  assign a_carry_out = a_result[64];
  assign b_carry_out = b_result[64];

endmodule
