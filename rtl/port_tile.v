// ============================================================================
// port_tile.v
// Hardened port tile of the combining node
// ============================================================================

module port_tile #(
  parameter INGRESS_DEPTH = 2,
  parameter FOLD_DEPTH    = 23
) (
  input          clk_net,
  input          rst_in_n,
  input  [3:0]   tile_index,
  input          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output [1:0]   scan_out,
  input          child_flit_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [287:0] child_flit_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output         child_flit_credit,
  output         child_rel_valid,
  output [287:0] child_rel_data,
  output         req_valid,
  output [5:0]   req_group,
  output         req_old_valid,
  output [5:0]   req_old_group,
  output         req_blocked,
  output         req_dup,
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
  output [511:0] vec_out_data,
  input          rel_in_early,
  input          rel_in_valid,
  input  [287:0] rel_in_data,
  output         rel_out_early,
  output         rel_out_valid,
  output [287:0] rel_out_data,
  input          note_in_valid,
  input  [5:0]   note_in_group,
  output         note_out_valid,
  output [5:0]   note_out_group
);

  // --------------------------------------------------------------------------
  // Reset stages
  // --------------------------------------------------------------------------

  reg reset_input_n;
  reg reset_n;

  always @(posedge clk_net) begin
    reset_input_n <= rst_in_n;
    reset_n <= reset_input_n;
  end

  // chains are stitched by the flow
  assign scan_out = 2'b00;

  // --------------------------------------------------------------------------
  // Units
  // --------------------------------------------------------------------------

  wire         note_valid;
  wire [5:0]   note_group;
  wire         queue_room;
  wire         queue_push;
  wire [273:0] queue_push_data;
  wire         queue_head_valid;
  wire [273:0] queue_head_data;
  wire         queue_old_valid;
  wire [5:0]   queue_old_group;
  wire         issue;
  wire         pop;
  wire         convert_old_valid;
  wire [5:0]   convert_old_group;
  wire         head_valid;
  wire [5:0]   head_group;
  wire [2:0]   head_op;
  wire [1:0]   head_fmt;
  wire [6:0]   head_bp;
  wire         head_invalid;
  wire         head_overflow;
  wire [7:0]   head_sign;
  wire [511:0] head_lanes;
  wire         rel_early;
  wire         rel_valid;
  wire [287:0] rel_data;

  // reserved header bits [287:274] are not stored
  tile_ingress #(
    .INGRESS_DEPTH (INGRESS_DEPTH),
    .FOLD_DEPTH    (FOLD_DEPTH)
  ) u_ingress (
    .clk               (clk_net),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .flit_valid        (child_flit_valid),
    .flit_data         (child_flit_data[273:0]),
    .flit_credit       (child_flit_credit),
    .req_valid         (req_valid),
    .req_group         (req_group),
    .req_old_valid     (req_old_valid),
    .req_old_group     (req_old_group),
    .req_blocked       (req_blocked),
    .req_dup           (req_dup),
    .note_valid        (note_valid),
    .note_group        (note_group),
    .queue_room        (queue_room),
    .queue_push        (queue_push),
    .queue_data        (queue_push_data),
    .issue             (issue),
    .fold_pop          (pop),
    .queue_old_valid   (queue_old_valid),
    .queue_old_group   (queue_old_group),
    .convert_old_valid (convert_old_valid),
    .convert_old_group (convert_old_group)
  );

  tile_fold_queue #(
    .FOLD_DEPTH (FOLD_DEPTH)
  ) u_fold_queue (
    .clk        (clk_net),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .push       (queue_push),
    .push_data  (queue_push_data),
    .room       (queue_room),
    .issue      (issue),
    .head_valid (queue_head_valid),
    .head_data  (queue_head_data),
    .old_valid  (queue_old_valid),
    .old_group  (queue_old_group)
  );

  tile_convert u_convert (
    .clk           (clk_net),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .queue_valid   (queue_head_valid),
    .queue_data    (queue_head_data),
    .issue         (issue),
    .pop           (pop),
    .head_valid    (head_valid),
    .head_group    (head_group),
    .head_op       (head_op),
    .head_fmt      (head_fmt),
    .head_bp       (head_bp),
    .head_invalid  (head_invalid),
    .head_overflow (head_overflow),
    .head_sign     (head_sign),
    .head_lanes    (head_lanes),
    .old_valid     (convert_old_valid),
    .old_group     (convert_old_group)
  );

  tile_fold u_fold (
    .clk            (clk_net),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .tile_index     (tile_index),
    .sweep_early    (sweep_early),
    .sweep_valid    (sweep_valid),
    .sweep_group    (sweep_group),
    .sweep_op       (sweep_op),
    .sweep_pgroup   (sweep_pgroup),
    .vec_in_early   (vec_in_early),
    .vec_in_valid   (vec_in_valid),
    .vec_in_group   (vec_in_group),
    .vec_in_op      (vec_in_op),
    .vec_in_pgroup  (vec_in_pgroup),
    .vec_in_has     (vec_in_has),
    .vec_in_fmt     (vec_in_fmt),
    .vec_in_bp      (vec_in_bp),
    .vec_in_mask    (vec_in_mask),
    .vec_in_flags   (vec_in_flags),
    .vec_in_carry   (vec_in_carry),
    .vec_in_data    (vec_in_data),
    .head_valid     (head_valid),
    .head_group     (head_group),
    .head_op        (head_op),
    .head_fmt       (head_fmt),
    .head_bp        (head_bp),
    .head_invalid   (head_invalid),
    .head_overflow  (head_overflow),
    .head_sign      (head_sign),
    .head_lanes     (head_lanes),
    .pop            (pop),
    .vec_out_early  (vec_out_early),
    .vec_out_valid  (vec_out_valid),
    .vec_out_group  (vec_out_group),
    .vec_out_op     (vec_out_op),
    .vec_out_pgroup (vec_out_pgroup),
    .vec_out_has    (vec_out_has),
    .vec_out_fmt    (vec_out_fmt),
    .vec_out_bp     (vec_out_bp),
    .vec_out_mask   (vec_out_mask),
    .vec_out_flags  (vec_out_flags),
    .vec_out_carry  (vec_out_carry),
    .vec_out_data   (vec_out_data)
  );

  tile_release u_release (
    .clk          (clk_net),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .rel_in_early (rel_in_early),
    .rel_in_valid (rel_in_valid),
    .rel_in_data  (rel_in_data),
    .rel_early    (rel_early),
    .rel_valid    (rel_valid),
    .rel_data     (rel_data)
  );

  // one register drives the child port and the next tile outward
  assign child_rel_valid = rel_valid;
  assign child_rel_data = rel_data;
  assign rel_out_early = rel_early;
  assign rel_out_valid = rel_valid;
  assign rel_out_data = rel_data;

  tile_notice u_notice (
    .clk           (clk_net),
    .rst_n         (reset_n),
    .note_in_valid (note_in_valid),
    .note_in_group (note_in_group),
    .note_valid    (note_valid),
    .note_group    (note_group)
  );

  assign note_out_valid = note_valid;
  assign note_out_group = note_group;

endmodule
