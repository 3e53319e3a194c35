// ============================================================================
// ctn_vec_capture.v
// Capture registers of both half-vectors
// ============================================================================

// The tile's path from its vector register to the pin, the wire into the top
// logic and stage A's 64-bit operation did not fit in one cycle, so both
// half-vectors and the look-ahead are delayed here by one cycle together.
// The lane operation of stage A is decoded here too, one cycle ahead, into
// one copy for each lane, with its subtract bit in one copy for each 16 bits
// of a lane. A single copy fanned out to all eight lanes, and
// its buffer tree and a late gated branch cost stage A 101.7 ps at SS
// (sign-off run signoff-node19p: 134 of 138 setup misses, all from it).
// The copies have a clock gate of their own, whose branch is left early.

module ctn_vec_capture (
  input          clk,
  input          rst_n,
  input          scan_en,
  // west half-vector (tile 7) at E+16
  input          west_early,
  input          west_valid,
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
  // east half-vector (tile 8) at E+16
  input          east_has,
  input  [1:0]   east_fmt,
  input  [6:0]   east_bp,
  input  [15:0]  east_mask,
  input  [2:0]   east_flags,
  input  [3:0]   east_carry,
  input  [511:0] east_data,
  // both half-vectors at E+17, with the look-ahead at E+16
  output         cap_early,
  output         cap_valid,
  output [5:0]   cap_group,
  output [2:0]   cap_op,
  output [5:0]   cap_pgroup,
  output [23:0]  cap_select,
  output [31:0]  cap_compare,
  output         cap_west_has,
  output [1:0]   cap_west_fmt,
  output [6:0]   cap_west_bp,
  output [15:0]  cap_west_mask,
  output [2:0]   cap_west_flags,
  output [3:0]   cap_west_carry,
  output [511:0] cap_west_data,
  output         cap_east_has,
  output [1:0]   cap_east_fmt,
  output [6:0]   cap_east_bp,
  output [15:0]  cap_east_mask,
  output [2:0]   cap_east_flags,
  output [3:0]   cap_east_carry,
  output [511:0] cap_east_data
);

  localparam OP_ADD = 3'd0;
  localparam OP_MIN = 3'd1;
  localparam OP_MAX = 3'd2;
  localparam OP_OR  = 3'd4;

  reg          early_q;
  reg          valid_q;
  reg  [5:0]   group_q;
  reg  [2:0]   op_q;
  reg  [5:0]   pgroup_q;
  reg          west_has_q;
  reg  [1:0]   west_fmt_q;
  reg  [6:0]   west_bp_q;
  reg  [15:0]  west_mask_q;
  reg  [2:0]   west_flags_q;
  reg  [3:0]   west_carry_q;
  reg  [511:0] west_data_q;
  reg          east_has_q;
  reg  [1:0]   east_fmt_q;
  reg  [6:0]   east_bp_q;
  reg  [15:0]  east_mask_q;
  reg  [2:0]   east_flags_q;
  reg  [3:0]   east_carry_q;
  reg  [511:0] east_data_q;
  wire         capture_clk;
  wire         select_clk;

  // An empty side holds zero, so OR passes the other side for every op but ADD.
  wire [2:0] select_next = (west_op == OP_ADD) ? OP_ADD : ((west_has & east_has) ? west_op : OP_OR);

  // MIN and MAX subtract: the lane inverts its east operand and adds one.
  wire       compare_next = (select_next == OP_MIN) | (select_next == OP_MAX);

  // look-ahead and valid
  always @(posedge clk) begin
    if (!rst_n) begin
      early_q <= 1'b0;
      valid_q <= 1'b0;
    end else begin
      early_q <= west_early;
      valid_q <= west_valid;
    end
  end

  // vectors, on the pins in the cycle after the look-ahead
  ctn_clock_gate u_cg_capture (
    .clk     (clk),
    .en      (early_q),
    .test_en (scan_en),
    .gclk    (capture_clk)
  );

  always @(posedge capture_clk) begin
    group_q      <= west_group;
    op_q         <= west_op;
    pgroup_q     <= west_pgroup;
    west_has_q   <= west_has;
    west_fmt_q   <= west_fmt;
    west_bp_q    <= west_bp;
    west_mask_q  <= west_mask;
    west_flags_q <= west_flags;
    west_carry_q <= west_carry;
    west_data_q  <= west_data;
    east_has_q   <= east_has;
    east_fmt_q   <= east_fmt;
    east_bp_q    <= east_bp;
    east_mask_q  <= east_mask;
    east_flags_q <= east_flags;
    east_carry_q <= east_carry;
    east_data_q  <= east_data;
  end

  // One copy of the lane operation for each lane. The copies are kept
  // apart in synthesis, which would otherwise merge equal registers.
  ctn_clock_gate u_cg_select (
    .clk     (clk),
    .en      (early_q),
    .test_en (scan_en),
    .gclk    (select_clk)
  );

  genvar k;
  genvar j;
  generate
    for (k = 0; k < 8; k = k + 1) begin : gen_select
      reg [2:0] select_q;

      (* keep *)
      always @(posedge select_clk) begin
        select_q <= select_next;
      end

      assign cap_select[3*k +: 3] = select_q;

      // The subtract bit, decoded here, in one copy for each 16 bits of the
      // lane's east operand
      for (j = 0; j < 4; j = j + 1) begin : gen_compare
        reg compare_q;

        (* keep *)
        always @(posedge select_clk) begin
          compare_q <= compare_next;
        end

        assign cap_compare[4*k + j] = compare_q;
      end
    end
  endgenerate

  assign cap_early      = early_q;
  assign cap_valid      = valid_q;
  assign cap_group      = group_q;
  assign cap_op         = op_q;
  assign cap_pgroup     = pgroup_q;
  assign cap_west_has   = west_has_q;
  assign cap_west_fmt   = west_fmt_q;
  assign cap_west_bp    = west_bp_q;
  assign cap_west_mask  = west_mask_q;
  assign cap_west_flags = west_flags_q;
  assign cap_west_carry = west_carry_q;
  assign cap_west_data  = west_data_q;
  assign cap_east_has   = east_has_q;
  assign cap_east_fmt   = east_fmt_q;
  assign cap_east_bp    = east_bp_q;
  assign cap_east_mask  = east_mask_q;
  assign cap_east_flags = east_flags_q;
  assign cap_east_carry = east_carry_q;
  assign cap_east_data  = east_data_q;

endmodule
