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
  // sweep register, start of the group delay line
  input          sweep_valid,
  input  [5:0]   sweep_group,
  output [5:0]   lookup_group,
  input  [15:0]  lookup_expected,
  // stored partial, read at E+16 and out at E+17
  output [511:0] stored_data,
  output         stored_use,
  // stage A state from the combine
  input          a_valid,
  input          a_has,
  input  [1:0]   a_fmt,
  input  [6:0]   a_bp,
  input  [15:0]  a_mask,
  input  [2:0]   a_flags,
  input  [2:0]   a_op,
  // stage B merge decisions for the combine
  output [1:0]   merge_fmt,
  output         merge_complete,
  output         merge_mismatch,
  // stage B merged state
  input          b_valid,
  input  [5:0]   b_group,
  output         b_has,
  output [1:0]   b_fmt,
  output [6:0]   b_bp,
  output [15:0]  b_mask,
  output         b_invalid,
  output         b_overflow,
  output         b_complete,
  output         b_mismatch,
  input  [2:0]   b_op,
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

  genvar s;

  // --------------------------------------------------------------------------
  // Group delay line from the sweep register, E+1 to E+17
  // --------------------------------------------------------------------------

  localparam STAGES = 17;

  reg  [STAGES:1]   line_valid;
  wire [STAGES-1:0] line_enable = {line_valid[STAGES-1:1], sweep_valid};
  wire [5:0]        line_group [1:STAGES];

  always @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= {STAGES{1'b0}};
    end else begin
      line_valid <= {line_valid[STAGES-1:1], sweep_valid};
    end
  end

  generate
    for (s = 1; s <= STAGES; s = s + 1) begin : gen_line
      wire       line_clk;
      reg  [5:0] group_q;

      ctn_clock_gate u_cg_line (
        .clk     (clk),
        .en      (line_enable[s-1]),
        .test_en (scan_en),
        .gclk    (line_clk)
      );

      if (s == 1) begin : gen_first
        always @(posedge line_clk) begin
          group_q <= sweep_group;
        end
      end else begin : gen_next
        always @(posedge line_clk) begin
          group_q <= line_group[s-1];
        end
      end

      assign line_group[s] = group_q;
    end
  endgenerate

  // The reads are issued at E+16, one cycle ahead of the captured vectors.
  // A group is chosen again only after its write-back at E+20, so a read never
  // meets a write of its own address and always sees the last write-back.
  wire       read_valid = line_valid[16];
  wire [5:0] read_group = line_group[16];
  wire       p_valid    = line_valid[17];

  // --------------------------------------------------------------------------
  // SRAMs, read at E+16 and written back at E+20
  // --------------------------------------------------------------------------

  wire [63:0]  stored_word;
  reg          c_valid_q;
  reg  [5:0]   c_group_q;
  reg  [15:0]  c_mask_q;
  reg          c_has_q;
  reg  [2:0]   c_op_q;

  // The op of the sweep that folded the stored partial is kept with it, so
  // that a later sweep under another op sets MISMATCH.
  wire         arrival_write = c_valid_q | init_active;
  wire [5:0]   arrival_address = init_active ? init_index : c_group_q;
  wire         arrival_clear = init_active | c_send;
  wire [31:0]  arrival_word = {c_op_q, c_bp, c_fmt, c_has_q, c_flags, c_mask_q} & {32{~arrival_clear}};

  ctn_ram_1r1w_64x64 u_arrival (
    .clk   (clk),
    .ren   (read_valid),
    .raddr (read_group),
    .rdata (stored_word),
    .wen   (arrival_write),
    .waddr (arrival_address),
    .wdata ({32'd0, arrival_word})
  );

  // a completed group keeps no partial sum, its arrived mask is cleared
  wire psum_write = c_valid_q & ~c_send;

  ctn_ram_1r1w_64x64 u_psum_0 (
    .clk   (clk),
    .ren   (read_valid),
    .raddr (read_group),
    .rdata (stored_data[63:0]),
    .wen   (psum_write),
    .waddr (c_group_q),
    .wdata (c_data[63:0])
  );

  ctn_ram_1r1w_64x64 u_psum_1 (
    .clk   (clk),
    .ren   (read_valid),
    .raddr (read_group),
    .rdata (stored_data[127:64]),
    .wen   (psum_write),
    .waddr (c_group_q),
    .wdata (c_data[127:64])
  );

  ctn_ram_1r1w_64x64 u_psum_2 (
    .clk   (clk),
    .ren   (read_valid),
    .raddr (read_group),
    .rdata (stored_data[191:128]),
    .wen   (psum_write),
    .waddr (c_group_q),
    .wdata (c_data[191:128])
  );

  ctn_ram_1r1w_64x64 u_psum_3 (
    .clk   (clk),
    .ren   (read_valid),
    .raddr (read_group),
    .rdata (stored_data[255:192]),
    .wen   (psum_write),
    .waddr (c_group_q),
    .wdata (c_data[255:192])
  );

  ctn_ram_1r1w_64x64 u_psum_4 (
    .clk   (clk),
    .ren   (read_valid),
    .raddr (read_group),
    .rdata (stored_data[319:256]),
    .wen   (psum_write),
    .waddr (c_group_q),
    .wdata (c_data[319:256])
  );

  ctn_ram_1r1w_64x64 u_psum_5 (
    .clk   (clk),
    .ren   (read_valid),
    .raddr (read_group),
    .rdata (stored_data[383:320]),
    .wen   (psum_write),
    .waddr (c_group_q),
    .wdata (c_data[383:320])
  );

  ctn_ram_1r1w_64x64 u_psum_6 (
    .clk   (clk),
    .ren   (read_valid),
    .raddr (read_group),
    .rdata (stored_data[447:384]),
    .wen   (psum_write),
    .waddr (c_group_q),
    .wdata (c_data[447:384])
  );

  ctn_ram_1r1w_64x64 u_psum_7 (
    .clk   (clk),
    .ren   (read_valid),
    .raddr (read_group),
    .rdata (stored_data[511:448]),
    .wen   (psum_write),
    .waddr (c_group_q),
    .wdata (c_data[511:448])
  );

  // --------------------------------------------------------------------------
  // P register, stored arrival word and expected mask at E+17
  // --------------------------------------------------------------------------

  reg  [31:0] p_word;
  reg  [15:0] p_expected;
  wire        p_clk;
  wire [31:0] unused_stored_bits = stored_word[63:32];

  ctn_clock_gate u_cg_p (
    .clk     (clk),
    .en      (p_valid),
    .test_en (scan_en),
    .gclk    (p_clk)
  );

  always @(posedge p_clk) begin
    p_word     <= stored_word[31:0];
    p_expected <= lookup_expected;
  end

  // --------------------------------------------------------------------------
  // Stage B, merge with the stored arrival word and completion
  // --------------------------------------------------------------------------

  wire [15:0] p_mask  = p_word[15:0];
  wire [2:0]  p_flags = p_word[18:16];
  wire        p_has   = p_word[19];
  wire [1:0]  p_fmt   = p_word[21:20];
  wire [6:0]  p_bp    = p_word[28:22];
  wire [2:0]  p_op    = p_word[31:29];

  // The stored has bit is set only together with a stored mask bit, so it
  // also covers the rule that an empty stored mask means no partial sum. A
  // stored partial folded under another op than the sweep's is a
  // contribution whose op differs from the context op.
  wire        fmt_mismatch = a_has & p_has & ((a_fmt != p_fmt) | ((a_fmt == FMT_FP32) & (a_bp != p_bp)));
  wire        op_mismatch  = p_has & (a_op != p_op);
  wire [15:0] mask_next    = a_mask | p_mask;
  wire [2:0]  flags_next   = a_flags | p_flags | {fmt_mismatch | op_mismatch, 2'b00};
  wire [1:0]  fmt_next     = a_has ? a_fmt : p_fmt;
  wire        outsider     = |(mask_next & ~p_expected);
  wire        complete     = &(mask_next | ~p_expected);
  wire        mismatch     = flags_next[2] | outsider;

  reg         b_has_q;
  reg  [1:0]  b_fmt_q;
  reg  [6:0]  b_bp_q;
  reg  [15:0] b_mask_q;
  reg         b_invalid_q;
  reg         b_overflow_q;
  reg         b_complete_q;
  reg         b_mismatch_q;
  wire        b_clk;

  ctn_clock_gate u_cg_b (
    .clk     (clk),
    .en      (a_valid),
    .test_en (scan_en),
    .gclk    (b_clk)
  );

  always @(posedge b_clk) begin
    b_has_q      <= a_has | p_has;
    b_fmt_q      <= fmt_next;
    b_bp_q       <= a_has ? a_bp : p_bp;
    b_mask_q     <= mask_next;
    b_invalid_q  <= flags_next[1];
    b_overflow_q <= flags_next[0];
    b_complete_q <= complete;
    b_mismatch_q <= mismatch;
  end

  // --------------------------------------------------------------------------
  // Stage C, write-back state
  // --------------------------------------------------------------------------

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
    c_op_q    <= b_op;
  end

  assign lookup_group   = line_group[17];
  assign stored_use     = stored_word[19];
  assign merge_fmt      = fmt_next;
  assign merge_complete = complete;
  assign merge_mismatch = mismatch;
  assign b_has          = b_has_q;
  assign b_fmt          = b_fmt_q;
  assign b_bp           = b_bp_q;
  assign b_mask         = b_mask_q;
  assign b_invalid      = b_invalid_q;
  assign b_overflow     = b_overflow_q;
  assign b_complete     = b_complete_q;
  assign b_mismatch     = b_mismatch_q;
  assign done_valid     = c_valid_q;
  assign done_group     = c_group_q;
  assign done_mask      = c_mask_q;
  assign note_valid     = c_send;
  assign note_group     = c_group_q;

endmodule
