// ============================================================================
// ctn_arrival.v
// Arrival state, partial-sum SRAMs, completion and notices
// ============================================================================

module ctn_arrival (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          init_active,
  input  [5:0]   init_index,
  // read at the vector's arrival
  input          west_valid,
  input  [5:0]   west_group,
  output [511:0] stored_data,
  output         stored_use,
  // stage A state from the combine
  input          a_valid,
  input          a_has,
  input  [1:0]   a_fmt,
  input  [6:0]   a_bp,
  input  [15:0]  a_mask,
  input  [2:0]   a_flags,
  // stage B merged state
  input          b_valid,
  input  [5:0]   b_group,
  input  [15:0]  expected,
  output         b_has,
  output [1:0]   b_fmt,
  output [6:0]   b_bp,
  output [15:0]  b_mask,
  output         b_invalid,
  output         b_overflow,
  output         complete,
  output         mismatch,
  // stage C write-back, using the parent link register
  input          c_send,
  input  [2:0]   c_flags,
  input  [1:0]   c_fmt,
  input  [6:0]   c_bp,
  input  [511:0] c_data,
  output         done_valid,
  output [5:0]   done_group,
  output [15:0]  done_mask,
  output         note_valid,
  output [5:0]   note_group
);

  localparam FMT_FP32 = 2'd2;

  // --------------------------------------------------------------------------
  // SRAMs, read at E+16 and written back at E+19
  // --------------------------------------------------------------------------

  wire [63:0]  stored_word;
  reg          c_valid_q;
  reg  [5:0]   c_group_q;
  reg  [15:0]  c_mask_q;
  reg          c_has_q;

  wire         arrival_write = c_valid_q | init_active;
  wire [5:0]   arrival_address = init_active ? init_index : c_group_q;
  wire         arrival_clear = init_active | c_send;
  wire [28:0]  arrival_word = {c_bp, c_fmt, c_has_q, c_flags, c_mask_q} & {29{~arrival_clear}};

  ctn_ram_1r1w_64x64 u_arrival (
    .clk   (clk),
    .ren   (west_valid),
    .raddr (west_group),
    .rdata (stored_word),
    .wen   (arrival_write),
    .waddr (arrival_address),
    .wdata ({35'd0, arrival_word})
  );

  // a completed group keeps no partial sum, its arrived mask is cleared
  wire psum_write = c_valid_q & ~c_send;

  ctn_ram_1r1w_64x64 u_psum_0 (
    .clk   (clk),
    .ren   (west_valid),
    .raddr (west_group),
    .rdata (stored_data[63:0]),
    .wen   (psum_write),
    .waddr (c_group_q),
    .wdata (c_data[63:0])
  );

  ctn_ram_1r1w_64x64 u_psum_1 (
    .clk   (clk),
    .ren   (west_valid),
    .raddr (west_group),
    .rdata (stored_data[127:64]),
    .wen   (psum_write),
    .waddr (c_group_q),
    .wdata (c_data[127:64])
  );

  ctn_ram_1r1w_64x64 u_psum_2 (
    .clk   (clk),
    .ren   (west_valid),
    .raddr (west_group),
    .rdata (stored_data[191:128]),
    .wen   (psum_write),
    .waddr (c_group_q),
    .wdata (c_data[191:128])
  );

  ctn_ram_1r1w_64x64 u_psum_3 (
    .clk   (clk),
    .ren   (west_valid),
    .raddr (west_group),
    .rdata (stored_data[255:192]),
    .wen   (psum_write),
    .waddr (c_group_q),
    .wdata (c_data[255:192])
  );

  ctn_ram_1r1w_64x64 u_psum_4 (
    .clk   (clk),
    .ren   (west_valid),
    .raddr (west_group),
    .rdata (stored_data[319:256]),
    .wen   (psum_write),
    .waddr (c_group_q),
    .wdata (c_data[319:256])
  );

  ctn_ram_1r1w_64x64 u_psum_5 (
    .clk   (clk),
    .ren   (west_valid),
    .raddr (west_group),
    .rdata (stored_data[383:320]),
    .wen   (psum_write),
    .waddr (c_group_q),
    .wdata (c_data[383:320])
  );

  ctn_ram_1r1w_64x64 u_psum_6 (
    .clk   (clk),
    .ren   (west_valid),
    .raddr (west_group),
    .rdata (stored_data[447:384]),
    .wen   (psum_write),
    .waddr (c_group_q),
    .wdata (c_data[447:384])
  );

  ctn_ram_1r1w_64x64 u_psum_7 (
    .clk   (clk),
    .ren   (west_valid),
    .raddr (west_group),
    .rdata (stored_data[511:448]),
    .wen   (psum_write),
    .waddr (c_group_q),
    .wdata (c_data[511:448])
  );

  // --------------------------------------------------------------------------
  // Stage B, merge with the stored arrival word
  // --------------------------------------------------------------------------

  wire [15:0] stored_mask  = stored_word[15:0];
  wire [2:0]  stored_flags = stored_word[18:16];
  wire        stored_has   = stored_word[19];
  wire [1:0]  stored_fmt   = stored_word[21:20];
  wire [6:0]  stored_bp    = stored_word[28:22];
  wire [34:0] unused_stored_bits = stored_word[63:29];

  // The stored has bit is set only together with a stored mask bit, so it
  // also covers the rule that an empty stored mask means no partial sum.
  wire        merge_mismatch = a_has & stored_has & ((a_fmt != stored_fmt) | ((a_fmt == FMT_FP32) & (a_bp != stored_bp)));

  reg         b_has_q;
  reg  [1:0]  b_fmt_q;
  reg  [6:0]  b_bp_q;
  reg  [15:0] b_mask_q;
  reg  [2:0]  b_flags_q;
  wire        b_clk;

  ctn_clock_gate u_cg_b (
    .clk     (clk),
    .en      (a_valid),
    .test_en (scan_en),
    .gclk    (b_clk)
  );

  always @(posedge b_clk) begin
    b_has_q   <= a_has | stored_has;
    b_fmt_q   <= a_has ? a_fmt : stored_fmt;
    b_bp_q    <= a_has ? a_bp : stored_bp;
    b_mask_q  <= a_mask | stored_mask;
    b_flags_q <= a_flags | stored_flags | {merge_mismatch, 2'b00};
  end

  // --------------------------------------------------------------------------
  // Stage C, completion against the expected mask
  // --------------------------------------------------------------------------

  wire outsider = |(b_mask_q & ~expected);

  assign complete = &(b_mask_q | ~expected);
  assign mismatch = b_flags_q[2] | outsider;

  wire c_clk;

  always @(posedge clk) begin
    if (!rst_n) begin
      c_valid_q <= 1'b0;
    end else begin
      c_valid_q <= b_valid;
    end
  end

  ctn_clock_gate u_cg_c (
    .clk     (clk),
    .en      (b_valid),
    .test_en (scan_en),
    .gclk    (c_clk)
  );

  always @(posedge c_clk) begin
    c_group_q <= b_group;
    c_mask_q  <= b_mask_q;
    c_has_q   <= b_has_q;
  end

  assign stored_use = stored_has;
  assign b_has      = b_has_q;
  assign b_fmt      = b_fmt_q;
  assign b_bp       = b_bp_q;
  assign b_mask     = b_mask_q;
  assign b_invalid  = b_flags_q[1];
  assign b_overflow = b_flags_q[0];
  assign done_valid = c_valid_q;
  assign done_group = c_group_q;
  assign done_mask  = c_mask_q;
  assign note_valid = c_send;
  assign note_group = c_group_q;

endmodule
