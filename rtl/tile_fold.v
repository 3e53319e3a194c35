// ============================================================================
// tile_fold.v
// Inward vector fold stage with eight lane ALUs
// ============================================================================

module tile_fold (
  input          clk,
  input          rst_n,
  input          scan_en,
  input  [3:0]   tile_index,
  input          sweep_early,
  input          sweep_valid,
  input  [5:0]   sweep_group,
  input  [2:0]   sweep_op,
  input  [5:0]   sweep_pgroup,
  input          vec_in_early,
  input          vec_in_valid,
  input  [5:0]   vec_in_group,
  input  [2:0]   vec_in_op,
  input  [5:0]   vec_in_pgroup,
  input          vec_in_has,
  input  [1:0]   vec_in_fmt,
  input  [6:0]   vec_in_bp,
  input  [15:0]  vec_in_mask,
  input  [2:0]   vec_in_flags,
  input  [3:0]   vec_in_carry,
  input  [511:0] vec_in_data,
  input          head_valid,
  input  [5:0]   head_group,
  input  [2:0]   head_op,
  input  [1:0]   head_fmt,
  input  [6:0]   head_bp,
  input          head_invalid,
  input          head_overflow,
  input  [7:0]   head_sign,
  input  [511:0] head_lanes,
  output         pop,
  output         vec_out_early,
  output         vec_out_valid,
  output [5:0]   vec_out_group,
  output [2:0]   vec_out_op,
  output [5:0]   vec_out_pgroup,
  output         vec_out_has,
  output [1:0]   vec_out_fmt,
  output [6:0]   vec_out_bp,
  output [15:0]  vec_out_mask,
  output [2:0]   vec_out_flags,
  output [3:0]   vec_out_carry,
  output [511:0] vec_out_data
);

  localparam FMT_INT64 = 2'd1;
  localparam FMT_FP32  = 2'd2;
  localparam FMT_RSVD  = 2'd3;
  localparam OP_ADD    = 3'd0;

  genvar k;

  // --------------------------------------------------------------------------
  // Stage 1: vector or sweep capture
  // --------------------------------------------------------------------------

  wire         outer;
  wire         inner;
  wire [15:0]  tile_bit;
  wire         stage1_clk;
  reg          early;
  reg          stage1_valid;
  reg  [5:0]   stage1_group;
  reg  [2:0]   stage1_op;
  reg  [5:0]   stage1_pgroup;
  reg          stage1_has;
  reg  [1:0]   stage1_fmt;
  reg  [6:0]   stage1_bp;
  reg  [15:0]  stage1_mask;
  reg  [2:0]   stage1_flags;
  reg  [3:0]   stage1_carry;
  reg  [511:0] stage1_data;

  // outermost tiles start an empty vector from the sweep
  assign outer = (tile_index == 4'd0) | (tile_index == 4'd15);
  assign inner = ~outer;
  assign tile_bit = 16'd1 << tile_index;

  always @(posedge clk) begin
    if (!rst_n) begin
      early <= 1'b0;
      stage1_valid <= 1'b0;
    end else begin
      early <= outer ? sweep_early : vec_in_early;
      stage1_valid <= outer ? sweep_valid : vec_in_valid;
    end
  end

  ctn_clock_gate u_stage1_gate (
    .clk     (clk),
    .en      (early),
    .test_en (scan_en),
    .gclk    (stage1_clk)
  );

  // An empty vector carries zero data and carries, so a load needs no
  // operand masking in the lanes.
  always @(posedge stage1_clk) begin
    stage1_group <= outer ? sweep_group : vec_in_group;
    stage1_op <= outer ? sweep_op : vec_in_op;
    stage1_pgroup <= outer ? sweep_pgroup : vec_in_pgroup;
    stage1_has <= inner & vec_in_has;
    stage1_fmt <= inner ? vec_in_fmt : 2'd0;
    stage1_bp <= inner ? vec_in_bp : 7'd0;
    stage1_mask <= inner ? vec_in_mask : 16'd0;
    stage1_flags <= inner ? vec_in_flags : 3'd0;
    stage1_carry <= inner ? vec_in_carry : 4'd0;
    stage1_data <= inner ? vec_in_data : 512'd0;
  end

  // --------------------------------------------------------------------------
  // Head match
  // --------------------------------------------------------------------------

  wire hit;
  wire mismatch;
  wire fold;
  wire load;
  wire wide_add;

  assign hit = stage1_valid & head_valid & (head_group == stage1_group);
  assign mismatch = (head_op != stage1_op) | (head_fmt == FMT_RSVD) | (stage1_has & ((head_fmt != stage1_fmt) | ((head_fmt == FMT_FP32) & (head_bp != stage1_bp))));
  assign fold = hit & ~mismatch;
  assign load = ~stage1_has;
  assign wide_add = (head_fmt == FMT_INT64) & (stage1_op == OP_ADD);
  assign pop = hit;

  // --------------------------------------------------------------------------
  // Lane ALUs
  // --------------------------------------------------------------------------

  // A load adds the head to the zero data of the empty vector, which also
  // completes the two's complement of FP32 sums. Without a fold the lanes
  // pass the vector data through.

  wire [2:0]   lane_op;
  wire [511:0] lane_result;
  wire [7:0]   lane_carry_in;
  // carries out of the high lanes are dropped
  /* verilator lint_off UNUSEDSIGNAL */
  wire [7:0]   lane_carry_out;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [3:0]   carry_next;

  assign lane_op = load ? OP_ADD : stage1_op;

  generate
    for (k = 0; k < 8; k = k + 1) begin : g_lane
      // pending INT64 carry enters the high lane of its pair
      if (k % 2 == 0) begin : g_low
        assign lane_carry_in[k] = head_sign[k];
      end else begin : g_high
        assign lane_carry_in[k] = head_sign[k] | stage1_carry[k/2];
        assign carry_next[k/2] = fold ? (wide_add & lane_carry_out[k-1]) : stage1_carry[k/2];
      end

      tile_lane_alu u_alu (
        .op        (lane_op),
        .pass      (~fold),
        .operand_a (stage1_data[64*k +: 64]),
        .operand_b (head_lanes[64*k +: 64]),
        .carry_in  (lane_carry_in[k]),
        .result    (lane_result[64*k +: 64]),
        .carry_out (lane_carry_out[k])
      );
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Stage 2: vector out
  // --------------------------------------------------------------------------

  wire         stage2_clk;
  reg          out_valid;
  reg  [5:0]   out_group;
  reg  [2:0]   out_op;
  reg  [5:0]   out_pgroup;
  reg          out_has;
  reg  [1:0]   out_fmt;
  reg  [6:0]   out_bp;
  reg  [15:0]  out_mask;
  reg  [2:0]   out_flags;
  reg  [3:0]   out_carry;
  reg  [511:0] out_data;

  ctn_clock_gate u_stage2_gate (
    .clk     (clk),
    .en      (stage1_valid),
    .test_en (scan_en),
    .gclk    (stage2_clk)
  );

  // flags are {MISMATCH, INVALID, OVERFLOW}
  always @(posedge stage2_clk) begin
    out_group <= stage1_group;
    out_op <= stage1_op;
    out_pgroup <= stage1_pgroup;
    out_has <= stage1_has | fold;
    out_fmt <= fold ? head_fmt : stage1_fmt;
    out_bp <= fold ? head_bp : stage1_bp;
    out_mask <= hit ? (stage1_mask | tile_bit) : stage1_mask;
    out_flags <= stage1_flags | {hit & mismatch, hit & head_invalid, hit & head_overflow};
    out_carry <= carry_next;
    out_data <= lane_result;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage1_valid;
    end
  end

  assign vec_out_early = stage1_valid;
  assign vec_out_valid = out_valid;
  assign vec_out_group = out_group;
  assign vec_out_op = out_op;
  assign vec_out_pgroup = out_pgroup;
  assign vec_out_has = out_has;
  assign vec_out_fmt = out_fmt;
  assign vec_out_bp = out_bp;
  assign vec_out_mask = out_mask;
  assign vec_out_flags = out_flags;
  assign vec_out_carry = out_carry;
  assign vec_out_data = out_data;

endmodule
