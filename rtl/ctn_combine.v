// ============================================================================
// ctn_combine.v
// Top combine of both half-vectors and the stored partial
// ============================================================================

module ctn_combine (
  input          clk,
  input          rst_n,
  input          scan_en,
  // west half-vector (tile 7, from the capture registers)
  input          west_valid,
  input          west_early,
  input  [5:0]   west_group,
  input  [2:0]   west_op,
  input  [5:0]   west_pgroup,
  input  [23:0]  west_select,
  input  [31:0]  west_compare,
  input          west_has,
  input  [1:0]   west_fmt,
  input  [6:0]   west_bp,
  input  [15:0]  west_mask,
  input  [2:0]   west_flags,
  input  [3:0]   west_carry,
  input  [511:0] west_data,
  // east half-vector (tile 8, from the capture registers)
  input          east_has,
  input  [1:0]   east_fmt,
  input  [6:0]   east_bp,
  input  [15:0]  east_mask,
  input  [2:0]   east_flags,
  input  [3:0]   east_carry,
  input  [511:0] east_data,
  // stored partial at E+17 and the merge decisions of stage B
  input  [511:0] stored_data,
  input          stored_use,
  input  [1:0]   merge_fmt,
  input          merge_complete,
  input          merge_mismatch,
  // stage A state for the arrival merge
  output         a_valid,
  output         a_has,
  output [1:0]   a_fmt,
  output [6:0]   a_bp,
  output [15:0]  a_mask,
  output [2:0]   a_flags,
  output [2:0]   a_op,
  // stage B state
  output         b_valid,
  output [5:0]   b_group,
  output [2:0]   b_op,
  output [5:0]   b_pgroup,
  // stage C lanes and the judged integer overflow
  output [511:0] c_data,
  output         int_overflow
);

  localparam OP_ADD   = 3'd0;
  localparam OP_MIN   = 3'd1;
  localparam OP_MAX   = 3'd2;
  localparam OP_AND   = 3'd3;
  localparam OP_XOR   = 3'd5;
  localparam FMT_I32  = 2'd0;
  localparam FMT_I64  = 2'd1;
  localparam FMT_FP32 = 2'd2;

  genvar j;
  genvar k;

  // --------------------------------------------------------------------------
  // Stage A, west op east
  // --------------------------------------------------------------------------

  wire       a_both     = west_has & east_has;
  wire       a_has_next = west_has | east_has;
  wire [1:0] a_fmt_next = west_has ? west_fmt : east_fmt;
  wire [6:0] a_bp_next  = west_has ? west_bp : east_bp;
  wire       a_int64    = (west_op == OP_ADD) & (a_fmt_next == FMT_I64);
  wire       a_mismatch = a_both & ((west_fmt != east_fmt) | ((west_fmt == FMT_FP32) & (west_bp != east_bp)));


  reg        a_enable_q;
  reg        a_valid_q;
  reg  [5:0] a_group_q;
  reg  [2:0] a_op_q;
  reg  [5:0] a_pgroup_q;
  reg        a_has_q;
  reg  [1:0] a_fmt_q;
  reg  [6:0] a_bp_q;
  reg [15:0] a_mask_q;
  reg  [2:0] a_flags_q;
  reg        a_int64_q;
  reg  [3:0] a_carry_q;
  reg  [3:0] a_east_carry_q;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [7:0] a_carry_out;
  /* verilator lint_on UNUSEDSIGNAL */
  wire       a_clk;

  // the look-ahead of tile 7 gates stage A one cycle later
  always @(posedge clk) begin
    if (!rst_n) begin
      a_enable_q <= 1'b0;
      a_valid_q  <= 1'b0;
    end else begin
      a_enable_q <= west_early;
      a_valid_q  <= west_valid;
    end
  end

  ctn_clock_gate u_cg_a (
    .clk     (clk),
    .en      (a_enable_q),
    .test_en (scan_en),
    .gclk    (a_clk)
  );

  always @(posedge a_clk) begin
    a_group_q      <= west_group;
    a_op_q         <= west_op;
    a_pgroup_q     <= west_pgroup;
    a_has_q        <= a_has_next;
    a_fmt_q        <= a_fmt_next;
    a_bp_q         <= a_bp_next;
    a_mask_q       <= west_mask | east_mask;
    a_flags_q      <= west_flags | east_flags | {a_mismatch, 2'b00};
    a_int64_q      <= a_int64;
    a_carry_q      <= {a_carry_out[6], a_carry_out[4], a_carry_out[2], a_carry_out[0]} & {4{a_int64}};
    a_east_carry_q <= east_carry & {4{a_int64}};
  end

  // --------------------------------------------------------------------------
  // Stage B controls, decoded at E+17 into registers in every lane
  // --------------------------------------------------------------------------

  // The stored partial is used only when it holds data, as for stage A.
  wire       b_both_next = a_has_next & stored_use;
  wire       b_add_next  = (west_op == OP_ADD);
  wire       b_min_next  = b_both_next & (west_op == OP_MIN);
  wire       b_max_next  = b_both_next & (west_op == OP_MAX);
  wire       b_and_next  = b_both_next & (west_op == OP_AND);
  wire       b_xor_next  = b_both_next & (west_op == OP_XOR);
  wire       b_or_next   = ~b_add_next & ~b_min_next & ~b_max_next & ~b_and_next & ~b_xor_next;
  wire [5:0] b_control_next = {b_add_next, b_min_next | b_max_next, b_max_next, b_and_next, b_xor_next, b_or_next};

  // --------------------------------------------------------------------------
  // Stage B, A op stored partial
  // --------------------------------------------------------------------------

  reg        b_valid_q;
  reg  [5:0] b_group_q;
  reg  [2:0] b_op_q;
  reg  [5:0] b_pgroup_q;
  reg  [3:0] b_carry_q;
  reg  [3:0] b_east_carry_q;
  reg        b_judge32_q;
  reg        b_judge64_q;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [7:0] b_carry_out;
  /* verilator lint_on UNUSEDSIGNAL */
  wire       b_clk;

  // stage C decisions, taken at E+18 from the merge
  wire       c_zero_next    = merge_complete & merge_mismatch;
  wire       c_fp_key_next  = merge_complete & (merge_fmt == FMT_FP32) & ((a_op_q == OP_MIN) | (a_op_q == OP_MAX));
  wire       c_judge        = merge_complete & ~merge_mismatch & (a_op_q == OP_ADD);
  wire [1:0] c_control_next = {c_zero_next, c_fp_key_next};

  always @(posedge clk) begin
    if (!rst_n) begin
      b_valid_q <= 1'b0;
    end else begin
      b_valid_q <= a_valid_q;
    end
  end

  ctn_clock_gate u_cg_b (
    .clk     (clk),
    .en      (a_valid_q),
    .test_en (scan_en),
    .gclk    (b_clk)
  );

  always @(posedge b_clk) begin
    b_group_q      <= a_group_q;
    b_op_q         <= a_op_q;
    b_pgroup_q     <= a_pgroup_q;
    b_carry_q      <= {b_carry_out[6], b_carry_out[4], b_carry_out[2], b_carry_out[0]} & {4{a_int64_q}};
    b_east_carry_q <= a_east_carry_q;
    b_judge32_q    <= c_judge & (merge_fmt == FMT_I32);
    b_judge64_q    <= c_judge & (merge_fmt == FMT_I64);
  end

  // --------------------------------------------------------------------------
  // Lanes, with lane 2j the low and lane 2j+1 the high half of an INT64 pair
  // --------------------------------------------------------------------------

  // the low bits of the low lanes do not enter the overflow judgement
  /* verilator lint_off UNUSEDSIGNAL */
  wire [511:0] b_value;
  /* verilator lint_on UNUSEDSIGNAL */

  generate
    for (k = 0; k < 8; k = k + 1) begin : gen_lane
      wire       a_carry_in;
      wire       b_carry_in;
      wire [1:0] c_carry_in;

      if (k % 2 == 1) begin : gen_high
        assign a_carry_in = west_carry[k/2] & a_int64;
        assign b_carry_in = a_carry_q[k/2];
        assign c_carry_in = {b_east_carry_q[k/2] & b_carry_q[k/2], b_east_carry_q[k/2] ^ b_carry_q[k/2]};
      end else begin : gen_low
        assign a_carry_in = 1'b0;
        assign b_carry_in = 1'b0;
        assign c_carry_in = 2'b00;
      end

      ctn_combine_lane u_lane (
        .clk            (clk),
        .scan_en        (scan_en),
        .a_load         (a_enable_q),
        .west_data      (west_data[64*k +: 64]),
        .east_data      (east_data[64*k +: 64]),
        .a_select       (west_select[3*k +: 3]),
        .a_compare      (west_compare[4*k +: 4]),
        .a_carry_in     (a_carry_in),
        .a_carry_out    (a_carry_out[k]),
        .stored_data    (stored_data[64*k +: 64]),
        .stored_use     (stored_use),
        .b_control_next (b_control_next),
        .b_load         (a_valid_q),
        .b_carry_in     (b_carry_in),
        .b_carry_out    (b_carry_out[k]),
        .c_control_next (c_control_next),
        .c_carry_in     (c_carry_in),
        .b_value        (b_value[64*k +: 64]),
        .c_data         (c_data[64*k +: 64])
      );
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Integer overflow on the exact sum
  // --------------------------------------------------------------------------

  // An INT32 sum never carries at stage C, so b_value is its exact sum.
  wire [7:0] overflow32;

  generate
    for (k = 0; k < 8; k = k + 1) begin : gen_overflow32
      assign overflow32[k] = ~((&b_value[64*k+31 +: 33]) | ~(|b_value[64*k+31 +: 33]));
    end
  endgenerate

  // The high lane of a pair fits the sign of the low lane when high + carry
  // is all zeros or all ones. That is decided on b_value and the carry
  // without waiting for the stage C adder.
  wire [3:0] overflow64;

  generate
    for (j = 0; j < 4; j = j + 1) begin : gen_overflow64
      wire [63:0] high       = b_value[128*j+64 +: 64];
      wire        sign       = b_value[128*j+63];
      wire [1:0]  carry      = {b_east_carry_q[j] & b_carry_q[j], b_east_carry_q[j] ^ b_carry_q[j]};
      wire        upper_zero = ~(|high[63:2]);
      wire        upper_ones = &high[63:2];
      wire        sum_zero   = (carry == 2'd0) ? (upper_zero & (high[1:0] == 2'd0)) : (upper_ones & (high[1:0] == (2'd0 - carry)));
      wire        sum_ones   = upper_ones & (high[1:0] == ~carry);

      assign overflow64[j] = sign ? ~sum_ones : ~sum_zero;
    end
  endgenerate

  assign int_overflow = (b_judge32_q & (|overflow32)) | (b_judge64_q & (|overflow64));

  assign a_valid  = a_valid_q;
  assign a_has    = a_has_q;
  assign a_fmt    = a_fmt_q;
  assign a_bp     = a_bp_q;
  assign a_mask   = a_mask_q;
  assign a_flags  = a_flags_q;
  assign a_op     = a_op_q;
  assign b_valid  = b_valid_q;
  assign b_group  = b_group_q;
  assign b_op     = b_op_q;
  assign b_pgroup = b_pgroup_q;

endmodule
