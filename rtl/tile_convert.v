// ============================================================================
// tile_convert.v
// Two-stage lane conversion into the converted-head queue
// ============================================================================

module tile_convert (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          queue_valid,
  input  [273:0] queue_data,
  output         issue,
  input          pop,
  output         head_valid,
  output [5:0]   head_group,
  output [2:0]   head_op,
  output [1:0]   head_fmt,
  output [6:0]   head_bp,
  output         head_invalid,
  output         head_overflow,
  output [7:0]   head_sign,
  output [511:0] head_lanes,
  output         old_valid,
  output [5:0]   old_group
);

  localparam FMT_INT64 = 2'd1;
  localparam FMT_FP32  = 2'd2;
  localparam OP_ADD    = 3'd0;
  localparam OP_MIN    = 3'd1;
  localparam OP_MAX    = 3'd2;

  localparam HEAD_WIDTH = 540;

  genvar k;

  // --------------------------------------------------------------------------
  // Stage 1: decode, scale, right shift
  // --------------------------------------------------------------------------

  wire [5:0]   in_group;
  wire [2:0]   in_op;
  wire [1:0]   in_fmt;
  wire [6:0]   in_bp;
  wire         in_fp;
  wire         in_fp_add;
  wire         in_fp_order;
  wire [31:0]  order_identity;
  wire [7:0]   lane_special;
  wire [7:0]   lane_nan;
  wire [7:0]   lane_overflow;
  wire [255:0] word_next;
  wire         invalid_next;
  wire         overflow_next;

  assign in_group = queue_data[261:256];
  assign in_op = queue_data[264:262];
  assign in_fmt = queue_data[266:265];
  assign in_bp = queue_data[273:267];

  // conversion mode
  assign in_fp = in_fmt == FMT_FP32;
  assign in_fp_add = in_fp & (in_op == OP_ADD);
  assign in_fp_order = in_fp & ((in_op == OP_MIN) | (in_op == OP_MAX));
  assign order_identity = (in_op == OP_MAX) ? 32'h807FFFFF : 32'h7F800000;

  generate
    for (k = 0; k < 8; k = k + 1) begin : g_scale
      wire [31:0] word;
      wire        sign;
      wire [7:0]  exponent;
      wire [22:0] fraction;
      wire        exponent_zero;
      wire        exponent_max;
      wire [23:0] mantissa;
      wire [8:0]  scale;
      wire        negative;
      wire        too_small;
      wire        too_large;
      wire [48:0] right;
      wire [23:0] quotient;
      wire        guard;
      wire        sticky;
      wire [4:0]  left;
      wire        zero;
      wire [31:0] fixed_word;
      wire [31:0] key;
      wire [31:0] order_word;

      assign word = queue_data[32*k +: 32];
      assign sign = word[31];
      assign exponent = word[30:23];
      assign fraction = word[22:0];
      assign exponent_zero = exponent == 8'd0;
      assign exponent_max = exponent == 8'hFF;

      // subnormals use exponent 1 without the hidden bit
      assign mantissa = {~exponent_zero, fraction};
      assign scale = {1'b0, exponent} + {2'b00, in_bp} + {8'd0, exponent_zero} - 9'd150;
      assign negative = scale[8];
      assign too_small = negative & ~(&scale[7:5]);
      assign too_large = ~negative & (|scale[7:5]);

      // A negative scale s shifts right by -s, done as one fixed
      // position plus ~s[4:0] to avoid a negation.
      assign right = {1'b0, mantissa, 24'd0} >> (~scale[4:0]);
      assign quotient = negative ? right[48:25] : mantissa;
      assign guard = negative & right[24];
      assign sticky = negative & (|right[23:0]);
      assign left = negative ? 5'd0 : scale[4:0];

      // packed for stage 2: sign, left shift, guard, sticky, quotient
      assign zero = exponent_max | too_large | too_small;
      assign fixed_word = zero ? 32'd0 : {sign, left, guard, sticky, quotient};

      // total-order key for min and max
      assign key = word ^ {1'b0, {31{sign}}};
      assign order_word = lane_nan[k] ? order_identity : key;

      assign lane_special[k] = exponent_max;
      assign lane_nan[k] = exponent_max & (fraction != 23'd0);
      assign lane_overflow[k] = ~exponent_max & too_large;

      assign word_next[32*k +: 32] = in_fp_add ? fixed_word : (in_fp_order ? order_word : word);
    end
  endgenerate

  // flags of the whole head
  assign invalid_next = (in_fp_add & (|lane_special)) | (in_fp_order & (|lane_nan));
  assign overflow_next = in_fp_add & (|lane_overflow);

  // --------------------------------------------------------------------------
  // Stage 1 register
  // --------------------------------------------------------------------------

  wire         stage1_clk;
  reg          stage1_valid;
  reg  [5:0]   stage1_group;
  reg  [2:0]   stage1_op;
  reg  [1:0]   stage1_fmt;
  reg  [6:0]   stage1_bp;
  reg          stage1_invalid;
  reg          stage1_overflow;
  reg  [255:0] stage1_word;

  ctn_clock_gate u_stage1_gate (
    .clk     (clk),
    .en      (issue),
    .test_en (scan_en),
    .gclk    (stage1_clk)
  );

  // binary point kept for FP32 only
  always @(posedge stage1_clk) begin
    stage1_group <= in_group;
    stage1_op <= in_op;
    stage1_fmt <= in_fmt;
    stage1_bp <= in_fp ? in_bp : 7'd0;
    stage1_invalid <= invalid_next;
    stage1_overflow <= overflow_next;
    stage1_word <= word_next;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= issue;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: round, left shift, sign
  // --------------------------------------------------------------------------

  wire         fixed_mode;
  wire         wide_mode;
  wire [511:0] new_lanes;
  wire [7:0]   new_sign;
  wire [HEAD_WIDTH-1:0] new_head;

  assign fixed_mode = (stage1_fmt == FMT_FP32) & (stage1_op == OP_ADD);
  assign wide_mode = stage1_fmt == FMT_INT64;

  generate
    for (k = 0; k < 8; k = k + 1) begin : g_lane
      wire [31:0] word;
      wire [23:0] quotient;
      wire        sticky;
      wire        guard;
      wire [4:0]  left;
      wire        sign;
      wire        round_up;
      wire [24:0] rounded;
      wire [54:0] shifted;
      wire [54:0] magnitude;
      wire [63:0] fixed_lane;
      wire [63:0] wide_lane;
      wire [63:0] narrow_lane;

      assign word = stage1_word[32*k +: 32];
      assign quotient = word[23:0];
      assign sticky = word[24];
      assign guard = word[25];
      assign left = word[30:26];
      assign sign = word[31];

      // round half to even, never together with a left shift
      assign round_up = guard & (sticky | quotient[0]);
      assign rounded = {1'b0, quotient} + 25'd1;
      assign shifted = {31'd0, quotient} << left;
      assign magnitude = round_up ? {30'd0, rounded} : shifted;

      // one's complement, completed by the fold adder's carry in
      assign fixed_lane = {{9{sign}}, magnitude ^ {55{sign}}};

      // INT64 element in the even lane, its sign in the odd lane
      if (k % 2 == 0) begin : g_low
        assign wide_lane = {stage1_word[32*k+63 -: 32], word};
      end else begin : g_high
        assign wide_lane = {64{word[31]}};
      end

      assign narrow_lane = {{32{word[31]}}, word};

      assign new_lanes[64*k +: 64] = fixed_mode ? fixed_lane : (wide_mode ? wide_lane : narrow_lane);
      assign new_sign[k] = fixed_mode & sign;
    end
  endgenerate

  assign new_head = {stage1_group, stage1_op, stage1_fmt, stage1_bp, stage1_invalid, stage1_overflow, new_sign, new_lanes};

  // --------------------------------------------------------------------------
  // Converted-head queue
  // --------------------------------------------------------------------------

  // Two entries, head always in entry 0. Issue looks at this cycle's pop,
  // which is what lets two entries give one head per cycle.

  wire                  queue0_clk;
  wire                  queue1_clk;
  wire                  push;
  wire                  full;
  wire                  shift;
  wire                  empty_after_pop;
  wire                  load0;
  wire                  load1;
  reg                   queue0_valid;
  reg                   queue1_valid;
  reg  [HEAD_WIDTH-1:0] queue0;
  reg  [HEAD_WIDTH-1:0] queue1;

  assign push = stage1_valid;
  assign full = queue1_valid | (queue0_valid & stage1_valid);
  assign issue = queue_valid & (pop | ~full);

  assign shift = pop & queue1_valid;
  assign empty_after_pop = ~queue0_valid | (pop & ~queue1_valid);
  assign load0 = shift | (push & empty_after_pop);
  assign load1 = push & ~empty_after_pop;

  ctn_clock_gate u_queue0_gate (
    .clk     (clk),
    .en      (load0),
    .test_en (scan_en),
    .gclk    (queue0_clk)
  );

  ctn_clock_gate u_queue1_gate (
    .clk     (clk),
    .en      (load1),
    .test_en (scan_en),
    .gclk    (queue1_clk)
  );

  always @(posedge queue0_clk) begin
    queue0 <= shift ? queue1 : new_head;
  end

  always @(posedge queue1_clk) begin
    queue1 <= new_head;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      queue0_valid <= 1'b0;
      queue1_valid <= 1'b0;
    end else begin
      queue0_valid <= queue1_valid | (queue0_valid & ~pop) | push;
      queue1_valid <= (queue1_valid & ~pop) | load1;
    end
  end

  // head fields
  assign head_valid = queue0_valid;
  assign head_group = queue0[539:534];
  assign head_op = queue0[533:531];
  assign head_fmt = queue0[530:529];
  assign head_bp = queue0[528:522];
  assign head_invalid = queue0[521];
  assign head_overflow = queue0[520];
  assign head_sign = queue0[519:512];
  assign head_lanes = queue0[511:0];

  // oldest flit held here
  assign old_valid = queue0_valid | stage1_valid;
  assign old_group = queue0_valid ? queue0[539:534] : stage1_group;

endmodule
