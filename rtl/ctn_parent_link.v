// ============================================================================
// ctn_parent_link.v
// Parent link output register and reduction header
// ============================================================================

module ctn_parent_link (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          b_valid,
  input  [5:0]   b_pgroup,
  input  [2:0]   b_op,
  input          b_has,
  input  [1:0]   b_fmt,
  input  [6:0]   b_bp,
  input  [15:0]  b_mask,
  input          b_invalid,
  input          b_overflow,
  input          b_complete,
  input          b_mismatch,
  input          int_overflow,
  input  [511:0] c_next,
  output         c_send,
  output [2:0]   c_flags,
  output [1:0]   c_fmt,
  output [6:0]   c_bp,
  output [511:0] c_data,
  output         parent_flit_valid,
  output [543:0] parent_flit_data
);

  localparam FMT_FP32 = 2'd2;

  // Format and binary point are reported only when every contribution
  // agreed, so the header does not depend on the arrival order.
  wire       agreed       = b_has & ~b_mismatch;
  wire [1:0] header_fmt   = agreed ? b_fmt : 2'd0;
  wire [6:0] header_bp    = (agreed & (b_fmt == FMT_FP32)) ? b_bp : 7'd0;
  wire       overflow     = b_overflow | int_overflow;

  // contributing children, counted by a balanced tree
  wire [15:0] count_pairs;
  wire [11:0] count_quads;
  wire [7:0]  count_octets;
  wire [4:0]  count;

  genvar i;

  generate
    for (i = 0; i < 8; i = i + 1) begin : gen_count_pair
      assign count_pairs[2*i +: 2] = {1'b0, b_mask[2*i]} + {1'b0, b_mask[2*i+1]};
    end
    for (i = 0; i < 4; i = i + 1) begin : gen_count_quad
      assign count_quads[3*i +: 3] = {1'b0, count_pairs[4*i +: 2]} + {1'b0, count_pairs[4*i+2 +: 2]};
    end
    for (i = 0; i < 2; i = i + 1) begin : gen_count_octet
      assign count_octets[4*i +: 4] = {1'b0, count_quads[6*i +: 3]} + {1'b0, count_quads[6*i+3 +: 3]};
    end
  endgenerate

  assign count = {1'b0, count_octets[3:0]} + {1'b0, count_octets[7:4]};

  // output register
  reg          send_q;
  reg  [511:0] lanes_q;
  reg  [5:0]   pgroup_q;
  reg  [2:0]   op_q;
  reg  [1:0]   fmt_q;
  reg  [6:0]   bp_q;
  reg  [2:0]   flags_q;
  reg  [4:0]   count_q;
  wire         c_clk;

  always @(posedge clk) begin
    if (!rst_n) begin
      send_q <= 1'b0;
    end else begin
      send_q <= b_valid & b_complete;
    end
  end

  ctn_clock_gate u_cg_c (
    .clk     (clk),
    .en      (b_valid),
    .test_en (scan_en),
    .gclk    (c_clk)
  );

  always @(posedge c_clk) begin
    lanes_q  <= c_next;
    pgroup_q <= b_pgroup;
    op_q     <= b_op;
    fmt_q    <= header_fmt;
    bp_q     <= header_bp;
    flags_q  <= {b_mismatch, b_invalid, overflow};
    count_q  <= count;
  end

  assign c_send            = send_q;
  assign c_flags           = flags_q;
  assign c_fmt             = fmt_q;
  assign c_bp              = bp_q;
  assign c_data            = lanes_q;
  assign parent_flit_valid = send_q;
  assign parent_flit_data  = {6'd0, count_q, flags_q, bp_q, fmt_q, op_q, pgroup_q, lanes_q};

endmodule
