// ============================================================================
// ctn_combine.v
// Top combine of both half-vectors and the stored partial
// ============================================================================

module ctn_combine (
  input          clk,
  input          rst_n,
  input          scan_en,
  // west half-vector (tile 7)
  input          west_valid,
  input          west_early,
  input  [5:0]   west_group,
  input  [2:0]   west_op,
  input  [5:0]   west_pgroup,
  input          west_has,
  input  [1:0]   west_fmt,
  input  [6:0]   west_bp,
  input  [15:0]  west_mask,
  input  [2:0]   west_flags,
  input  [3:0]   west_carry,
  input  [511:0] west_data,
  // east half-vector (tile 8)
  input          east_has,
  input  [1:0]   east_fmt,
  input  [6:0]   east_bp,
  input  [15:0]  east_mask,
  input  [2:0]   east_flags,
  input  [3:0]   east_carry,
  input  [511:0] east_data,
  // stored partial and merged state from the arrival unit
  input  [511:0] stored_data,
  input          stored_use,
  input  [1:0]   b_fmt,
  input          complete,
  input          mismatch,
  // stage A state for the arrival merge
  output         a_valid,
  output         a_has,
  output [1:0]   a_fmt,
  output [6:0]   a_bp,
  output [15:0]  a_mask,
  output [2:0]   a_flags,
  // stage B state
  output         b_valid,
  output [5:0]   b_group,
  output [2:0]   b_op,
  output [5:0]   b_pgroup,
  // stage C lanes and the integer overflow judgement
  output [511:0] c_data,
  output         int_overflow
);

  localparam OP_ADD   = 3'd0;
  localparam OP_MIN   = 3'd1;
  localparam OP_MAX   = 3'd2;
  localparam OP_OR    = 3'd4;
  localparam FMT_I32  = 2'd0;
  localparam FMT_I64  = 2'd1;
  localparam FMT_FP32 = 2'd2;

  genvar j;
  genvar k;

  // --------------------------------------------------------------------------
  // Stage A, west op east
  // --------------------------------------------------------------------------

  wire       a_both     = west_has & east_has;
  wire [1:0] a_fmt_next = west_has ? west_fmt : east_fmt;
  wire [6:0] a_bp_next  = west_has ? west_bp : east_bp;
  wire       a_int64    = (west_op == OP_ADD) & (a_fmt_next == FMT_I64);
  wire       a_mismatch = a_both & ((west_fmt != east_fmt) | ((west_fmt == FMT_FP32) & (west_bp != east_bp)));

  // An empty side holds zero, so OR passes the other side for every op but ADD.
  wire [2:0] a_select = (west_op == OP_ADD) ? OP_ADD : (a_both ? west_op : OP_OR);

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
    a_has_q        <= west_has | east_has;
    a_fmt_q        <= a_fmt_next;
    a_bp_q         <= a_bp_next;
    a_mask_q       <= west_mask | east_mask;
    a_flags_q      <= west_flags | east_flags | {a_mismatch, 2'b00};
    a_carry_q      <= {a_carry_out[6], a_carry_out[4], a_carry_out[2], a_carry_out[0]} & {4{a_int64}};
    a_east_carry_q <= east_carry & {4{a_int64}};
  end

  // --------------------------------------------------------------------------
  // Stage B, A op stored partial
  // --------------------------------------------------------------------------

  wire       b_both   = a_has_q & stored_use;
  wire       b_int64  = (a_op_q == OP_ADD) & (a_fmt_q == FMT_I64);
  wire [2:0] b_select = (a_op_q == OP_ADD) ? OP_ADD : (b_both ? a_op_q : OP_OR);

  reg        b_valid_q;
  reg  [5:0] b_group_q;
  reg  [2:0] b_op_q;
  reg  [5:0] b_pgroup_q;
  reg  [3:0] b_carry_q;
  reg  [3:0] b_east_carry_q;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [7:0] b_carry_out;
  /* verilator lint_on UNUSEDSIGNAL */
  wire       b_clk;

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
    b_carry_q      <= {b_carry_out[6], b_carry_out[4], b_carry_out[2], b_carry_out[0]} & {4{b_int64}};
    b_east_carry_q <= a_east_carry_q;
  end

  // --------------------------------------------------------------------------
  // Stage C controls
  // --------------------------------------------------------------------------

  wire c_zero   = complete & mismatch;
  wire c_fp_key = complete & (b_fmt == FMT_FP32) & ((b_op_q == OP_MIN) | (b_op_q == OP_MAX));

  // --------------------------------------------------------------------------
  // Lanes, with lane 2j the low and lane 2j+1 the high half of an INT64 pair
  // --------------------------------------------------------------------------

  // only the upper bits of the low lanes enter the overflow judgement
  /* verilator lint_off UNUSEDSIGNAL */
  wire [511:0] c_raw;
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
        .clk         (clk),
        .scan_en     (scan_en),
        .a_load      (a_enable_q),
        .west_data   (west_data[64*k +: 64]),
        .east_data   (east_data[64*k +: 64]),
        .a_select    (a_select),
        .a_carry_in  (a_carry_in),
        .a_carry_out (a_carry_out[k]),
        .b_load      (a_valid_q),
        .stored_data (stored_data[64*k +: 64]),
        .stored_use  (stored_use),
        .b_select    (b_select),
        .b_carry_in  (b_carry_in),
        .b_carry_out (b_carry_out[k]),
        .c_carry_in  (c_carry_in),
        .c_zero      (c_zero),
        .c_fp_key    (c_fp_key),
        .c_raw       (c_raw[64*k +: 64]),
        .c_data      (c_data[64*k +: 64])
      );
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Integer overflow on the exact sum
  // --------------------------------------------------------------------------

  wire [7:0] overflow32;
  wire [3:0] overflow64;

  generate
    for (k = 0; k < 8; k = k + 1) begin : gen_overflow32
      assign overflow32[k] = ~((&c_raw[64*k+31 +: 33]) | ~(|c_raw[64*k+31 +: 33]));
    end
    for (j = 0; j < 4; j = j + 1) begin : gen_overflow64
      assign overflow64[j] = c_raw[128*j+64 +: 64] != {64{c_raw[128*j+63]}};
    end
  endgenerate

  assign int_overflow = (b_op_q == OP_ADD) & (((b_fmt == FMT_I32) & (|overflow32)) | ((b_fmt == FMT_I64) & (|overflow64)));

  assign a_valid  = a_valid_q;
  assign a_has    = a_has_q;
  assign a_fmt    = a_fmt_q;
  assign a_bp     = a_bp_q;
  assign a_mask   = a_mask_q;
  assign a_flags  = a_flags_q;
  assign b_valid  = b_valid_q;
  assign b_group  = b_group_q;
  assign b_op     = b_op_q;
  assign b_pgroup = b_pgroup_q;

endmodule
