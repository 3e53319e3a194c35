// ============================================================================
// ctn_node.v
// Level-1 combining node top level
// ============================================================================

module ctn_node (
  input          clk_net,
  input          pclk,
  input          rst_net_n,
  input          apb_presetn,
  input          child00_flit_valid,
  input  [287:0] child00_flit_data,
  output         child00_flit_credit,
  output         child00_rel_valid,
  output [287:0] child00_rel_data,
  input          child01_flit_valid,
  input  [287:0] child01_flit_data,
  output         child01_flit_credit,
  output         child01_rel_valid,
  output [287:0] child01_rel_data,
  input          child02_flit_valid,
  input  [287:0] child02_flit_data,
  output         child02_flit_credit,
  output         child02_rel_valid,
  output [287:0] child02_rel_data,
  input          child03_flit_valid,
  input  [287:0] child03_flit_data,
  output         child03_flit_credit,
  output         child03_rel_valid,
  output [287:0] child03_rel_data,
  input          child04_flit_valid,
  input  [287:0] child04_flit_data,
  output         child04_flit_credit,
  output         child04_rel_valid,
  output [287:0] child04_rel_data,
  input          child05_flit_valid,
  input  [287:0] child05_flit_data,
  output         child05_flit_credit,
  output         child05_rel_valid,
  output [287:0] child05_rel_data,
  input          child06_flit_valid,
  input  [287:0] child06_flit_data,
  output         child06_flit_credit,
  output         child06_rel_valid,
  output [287:0] child06_rel_data,
  input          child07_flit_valid,
  input  [287:0] child07_flit_data,
  output         child07_flit_credit,
  output         child07_rel_valid,
  output [287:0] child07_rel_data,
  input          child08_flit_valid,
  input  [287:0] child08_flit_data,
  output         child08_flit_credit,
  output         child08_rel_valid,
  output [287:0] child08_rel_data,
  input          child09_flit_valid,
  input  [287:0] child09_flit_data,
  output         child09_flit_credit,
  output         child09_rel_valid,
  output [287:0] child09_rel_data,
  input          child10_flit_valid,
  input  [287:0] child10_flit_data,
  output         child10_flit_credit,
  output         child10_rel_valid,
  output [287:0] child10_rel_data,
  input          child11_flit_valid,
  input  [287:0] child11_flit_data,
  output         child11_flit_credit,
  output         child11_rel_valid,
  output [287:0] child11_rel_data,
  input          child12_flit_valid,
  input  [287:0] child12_flit_data,
  output         child12_flit_credit,
  output         child12_rel_valid,
  output [287:0] child12_rel_data,
  input          child13_flit_valid,
  input  [287:0] child13_flit_data,
  output         child13_flit_credit,
  output         child13_rel_valid,
  output [287:0] child13_rel_data,
  input          child14_flit_valid,
  input  [287:0] child14_flit_data,
  output         child14_flit_credit,
  output         child14_rel_valid,
  output [287:0] child14_rel_data,
  input          child15_flit_valid,
  input  [287:0] child15_flit_data,
  output         child15_flit_credit,
  output         child15_rel_valid,
  output [287:0] child15_rel_data,
  output         parent_flit_valid,
  output [543:0] parent_flit_data,
  input          parent_flit_credit,
  input          parent_rel_valid,
  input  [287:0] parent_rel_data,
  output         parent_rel_credit,
  input  [11:0]  apb_paddr,
  input          apb_psel,
  input          apb_penable,
  input          apb_pwrite,
  input  [31:0]  apb_pwdata,
  output [31:0]  apb_prdata,
  output         apb_pready,
  output         apb_pslverr,
  output         apb_irq,
  input          scan_en,
  input  [16:0]  scan_in,
  output [16:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Top signals
  // --------------------------------------------------------------------------

  // reset
  wire         rst_n;
  wire         init_active;
  wire [5:0]   init_index;
  wire         init_done;
  wire         tile_rst_n;
  wire         node_ready;
  wire         credit_open;
  wire         event_tick;

  // tile requests, tile k at bit k
  wire [15:0]  tile_req_valid;
  wire [95:0]  tile_req_group;
  wire [15:0]  tile_req_old_valid;
  wire [95:0]  tile_req_old_group;
  wire [15:0]  tile_req_blocked;
  wire [15:0]  tile_req_dup;

  // sweep to tiles 0 and 15
  wire         sweep_early;
  wire         sweep_valid;
  wire [5:0]   sweep_group;
  wire [2:0]   sweep_op;
  wire [5:0]   sweep_pgroup;

  // release and completion notice to tiles 7 and 8
  wire         top_rel_early;
  wire         top_rel_valid;
  wire [287:0] top_rel_data;
  wire         note_valid;
  wire [5:0]   note_group;

  // APB side of the context command
  wire         presetn;
  wire         command_start;
  wire [5:0]   command_group;
  wire [25:0]  command_data;
  wire         command_done;
  wire         command_refused;
  wire [5:0]   command_last_group;
  wire         command_busy;
  wire [15:0]  dup_toggle;
  wire         unmapped_toggle;

  // command engine
  wire         hold;
  wire         withhold;
  wire         context_access;
  wire         context_write;
  wire [5:0]   context_group;
  wire [27:0]  context_wdata;
  wire [5:0]   context_pgroup;
  wire         map_access;
  wire         map_write;
  wire [5:0]   map_address;
  wire [6:0]   map_wdata;
  wire         map_free;
  wire [6:0]   map_rdata;
  wire         load;
  wire [5:0]   load_group;
  wire [15:0]  load_expected;
  wire         load_enable;

  // per-group state and issue
  wire [63:0]  group_enable;
  wire [63:0]  group_full;
  wire [63:0]  group_partial;
  wire [63:0]  busy;
  wire         chosen_valid;
  wire [5:0]   chosen_group;

  // half-vectors of tiles 7 and 8 after the capture registers (E+17)
  wire         cap_early;
  wire         cap_valid;
  wire [5:0]   cap_group;
  wire [2:0]   cap_op;
  wire [5:0]   cap_pgroup;
  wire [23:0]  cap_select;
  wire [31:0]  cap_compare;
  wire         cap_west_has;
  wire [1:0]   cap_west_fmt;
  wire [6:0]   cap_west_bp;
  wire [15:0]  cap_west_mask;
  wire [2:0]   cap_west_flags;
  wire [3:0]   cap_west_carry;
  wire [511:0] cap_west_data;
  wire         cap_east_has;
  wire [1:0]   cap_east_fmt;
  wire [6:0]   cap_east_bp;
  wire [15:0]  cap_east_mask;
  wire [2:0]   cap_east_flags;
  wire [3:0]   cap_east_carry;
  wire [511:0] cap_east_data;

  // combine, arrival and parent link
  wire [5:0]   lookup_group;
  wire [15:0]  lookup_expected;
  wire [511:0] stored_data;
  wire         stored_use;
  wire         a_valid;
  wire         a_has;
  wire [1:0]   a_fmt;
  wire [6:0]   a_bp;
  wire [15:0]  a_mask;
  wire [2:0]   a_flags;
  wire [2:0]   a_op;
  wire         b_valid;
  wire [5:0]   b_group;
  wire [2:0]   b_op;
  wire [5:0]   b_pgroup;
  wire         b_has;
  wire [1:0]   b_fmt;
  wire [6:0]   b_bp;
  wire [15:0]  b_mask;
  wire         b_invalid;
  wire         b_overflow;
  wire [1:0]   merge_fmt;
  wire         merge_complete;
  wire         merge_mismatch;
  wire         b_complete;
  wire         b_mismatch;
  wire         finish_valid;
  wire         int_overflow;
  wire [511:0] c_next;
  wire         c_send;
  wire [2:0]   c_flags;
  wire [1:0]   c_fmt;
  wire [6:0]   c_bp;
  wire [511:0] c_data;
  wire         done_valid;
  wire [5:0]   done_group;
  wire [15:0]  done_mask;

  // --------------------------------------------------------------------------
  // Tile outputs
  // --------------------------------------------------------------------------

  // tile 00
  wire         vec_00_early;
  wire         vec_00_valid;
  wire [5:0]   vec_00_group;
  wire [2:0]   vec_00_op;
  wire [5:0]   vec_00_pgroup;
  wire         vec_00_has;
  wire [1:0]   vec_00_fmt;
  wire [6:0]   vec_00_bp;
  wire [15:0]  vec_00_mask;
  wire [2:0]   vec_00_flags;
  wire [3:0]   vec_00_carry;
  wire [511:0] vec_00_data;
  wire         unused_rel_00_early;
  wire         unused_rel_00_valid;
  wire [287:0] unused_rel_00_data;
  wire         unused_note_00_valid;
  wire [5:0]   unused_note_00_group;
  wire         scan_00_link;
  wire         unused_scan_00;

  // tile 01
  wire         vec_01_early;
  wire         vec_01_valid;
  wire [5:0]   vec_01_group;
  wire [2:0]   vec_01_op;
  wire [5:0]   vec_01_pgroup;
  wire         vec_01_has;
  wire [1:0]   vec_01_fmt;
  wire [6:0]   vec_01_bp;
  wire [15:0]  vec_01_mask;
  wire [2:0]   vec_01_flags;
  wire [3:0]   vec_01_carry;
  wire [511:0] vec_01_data;
  wire         rel_01_early;
  wire         rel_01_valid;
  wire [287:0] rel_01_data;
  wire         note_01_valid;
  wire [5:0]   note_01_group;
  wire         scan_01_link;
  wire         unused_scan_01;

  // tile 02
  wire         vec_02_early;
  wire         vec_02_valid;
  wire [5:0]   vec_02_group;
  wire [2:0]   vec_02_op;
  wire [5:0]   vec_02_pgroup;
  wire         vec_02_has;
  wire [1:0]   vec_02_fmt;
  wire [6:0]   vec_02_bp;
  wire [15:0]  vec_02_mask;
  wire [2:0]   vec_02_flags;
  wire [3:0]   vec_02_carry;
  wire [511:0] vec_02_data;
  wire         rel_02_early;
  wire         rel_02_valid;
  wire [287:0] rel_02_data;
  wire         note_02_valid;
  wire [5:0]   note_02_group;
  wire         scan_02_link;
  wire         unused_scan_02;

  // tile 03
  wire         vec_03_early;
  wire         vec_03_valid;
  wire [5:0]   vec_03_group;
  wire [2:0]   vec_03_op;
  wire [5:0]   vec_03_pgroup;
  wire         vec_03_has;
  wire [1:0]   vec_03_fmt;
  wire [6:0]   vec_03_bp;
  wire [15:0]  vec_03_mask;
  wire [2:0]   vec_03_flags;
  wire [3:0]   vec_03_carry;
  wire [511:0] vec_03_data;
  wire         rel_03_early;
  wire         rel_03_valid;
  wire [287:0] rel_03_data;
  wire         note_03_valid;
  wire [5:0]   note_03_group;
  wire         scan_03_link;
  wire         unused_scan_03;

  // tile 04
  wire         vec_04_early;
  wire         vec_04_valid;
  wire [5:0]   vec_04_group;
  wire [2:0]   vec_04_op;
  wire [5:0]   vec_04_pgroup;
  wire         vec_04_has;
  wire [1:0]   vec_04_fmt;
  wire [6:0]   vec_04_bp;
  wire [15:0]  vec_04_mask;
  wire [2:0]   vec_04_flags;
  wire [3:0]   vec_04_carry;
  wire [511:0] vec_04_data;
  wire         rel_04_early;
  wire         rel_04_valid;
  wire [287:0] rel_04_data;
  wire         note_04_valid;
  wire [5:0]   note_04_group;
  wire         scan_04_link;
  wire         unused_scan_04;

  // tile 05
  wire         vec_05_early;
  wire         vec_05_valid;
  wire [5:0]   vec_05_group;
  wire [2:0]   vec_05_op;
  wire [5:0]   vec_05_pgroup;
  wire         vec_05_has;
  wire [1:0]   vec_05_fmt;
  wire [6:0]   vec_05_bp;
  wire [15:0]  vec_05_mask;
  wire [2:0]   vec_05_flags;
  wire [3:0]   vec_05_carry;
  wire [511:0] vec_05_data;
  wire         rel_05_early;
  wire         rel_05_valid;
  wire [287:0] rel_05_data;
  wire         note_05_valid;
  wire [5:0]   note_05_group;
  wire         scan_05_link;
  wire         unused_scan_05;

  // tile 06
  wire         vec_06_early;
  wire         vec_06_valid;
  wire [5:0]   vec_06_group;
  wire [2:0]   vec_06_op;
  wire [5:0]   vec_06_pgroup;
  wire         vec_06_has;
  wire [1:0]   vec_06_fmt;
  wire [6:0]   vec_06_bp;
  wire [15:0]  vec_06_mask;
  wire [2:0]   vec_06_flags;
  wire [3:0]   vec_06_carry;
  wire [511:0] vec_06_data;
  wire         rel_06_early;
  wire         rel_06_valid;
  wire [287:0] rel_06_data;
  wire         note_06_valid;
  wire [5:0]   note_06_group;
  wire         scan_06_link;
  wire         unused_scan_06;

  // tile 07
  wire         vec_07_early;
  wire         vec_07_valid;
  wire [5:0]   vec_07_group;
  wire [2:0]   vec_07_op;
  wire [5:0]   vec_07_pgroup;
  wire         vec_07_has;
  wire [1:0]   vec_07_fmt;
  wire [6:0]   vec_07_bp;
  wire [15:0]  vec_07_mask;
  wire [2:0]   vec_07_flags;
  wire [3:0]   vec_07_carry;
  wire [511:0] vec_07_data;
  wire         rel_07_early;
  wire         rel_07_valid;
  wire [287:0] rel_07_data;
  wire         note_07_valid;
  wire [5:0]   note_07_group;
  wire         scan_07_link;
  wire         unused_scan_07;

  // tile 08
  wire         unused_vec_08_early;
  wire         unused_vec_08_valid;
  wire [5:0]   unused_vec_08_group;
  wire [2:0]   unused_vec_08_op;
  wire [5:0]   unused_vec_08_pgroup;
  wire         vec_08_has;
  wire [1:0]   vec_08_fmt;
  wire [6:0]   vec_08_bp;
  wire [15:0]  vec_08_mask;
  wire [2:0]   vec_08_flags;
  wire [3:0]   vec_08_carry;
  wire [511:0] vec_08_data;
  wire         rel_08_early;
  wire         rel_08_valid;
  wire [287:0] rel_08_data;
  wire         note_08_valid;
  wire [5:0]   note_08_group;
  wire         scan_08_link;
  wire         unused_scan_08;

  // tile 09
  wire         vec_09_early;
  wire         vec_09_valid;
  wire [5:0]   vec_09_group;
  wire [2:0]   vec_09_op;
  wire [5:0]   vec_09_pgroup;
  wire         vec_09_has;
  wire [1:0]   vec_09_fmt;
  wire [6:0]   vec_09_bp;
  wire [15:0]  vec_09_mask;
  wire [2:0]   vec_09_flags;
  wire [3:0]   vec_09_carry;
  wire [511:0] vec_09_data;
  wire         rel_09_early;
  wire         rel_09_valid;
  wire [287:0] rel_09_data;
  wire         note_09_valid;
  wire [5:0]   note_09_group;
  wire         scan_09_link;
  wire         unused_scan_09;

  // tile 10
  wire         vec_10_early;
  wire         vec_10_valid;
  wire [5:0]   vec_10_group;
  wire [2:0]   vec_10_op;
  wire [5:0]   vec_10_pgroup;
  wire         vec_10_has;
  wire [1:0]   vec_10_fmt;
  wire [6:0]   vec_10_bp;
  wire [15:0]  vec_10_mask;
  wire [2:0]   vec_10_flags;
  wire [3:0]   vec_10_carry;
  wire [511:0] vec_10_data;
  wire         rel_10_early;
  wire         rel_10_valid;
  wire [287:0] rel_10_data;
  wire         note_10_valid;
  wire [5:0]   note_10_group;
  wire         scan_10_link;
  wire         unused_scan_10;

  // tile 11
  wire         vec_11_early;
  wire         vec_11_valid;
  wire [5:0]   vec_11_group;
  wire [2:0]   vec_11_op;
  wire [5:0]   vec_11_pgroup;
  wire         vec_11_has;
  wire [1:0]   vec_11_fmt;
  wire [6:0]   vec_11_bp;
  wire [15:0]  vec_11_mask;
  wire [2:0]   vec_11_flags;
  wire [3:0]   vec_11_carry;
  wire [511:0] vec_11_data;
  wire         rel_11_early;
  wire         rel_11_valid;
  wire [287:0] rel_11_data;
  wire         note_11_valid;
  wire [5:0]   note_11_group;
  wire         scan_11_link;
  wire         unused_scan_11;

  // tile 12
  wire         vec_12_early;
  wire         vec_12_valid;
  wire [5:0]   vec_12_group;
  wire [2:0]   vec_12_op;
  wire [5:0]   vec_12_pgroup;
  wire         vec_12_has;
  wire [1:0]   vec_12_fmt;
  wire [6:0]   vec_12_bp;
  wire [15:0]  vec_12_mask;
  wire [2:0]   vec_12_flags;
  wire [3:0]   vec_12_carry;
  wire [511:0] vec_12_data;
  wire         rel_12_early;
  wire         rel_12_valid;
  wire [287:0] rel_12_data;
  wire         note_12_valid;
  wire [5:0]   note_12_group;
  wire         scan_12_link;
  wire         unused_scan_12;

  // tile 13
  wire         vec_13_early;
  wire         vec_13_valid;
  wire [5:0]   vec_13_group;
  wire [2:0]   vec_13_op;
  wire [5:0]   vec_13_pgroup;
  wire         vec_13_has;
  wire [1:0]   vec_13_fmt;
  wire [6:0]   vec_13_bp;
  wire [15:0]  vec_13_mask;
  wire [2:0]   vec_13_flags;
  wire [3:0]   vec_13_carry;
  wire [511:0] vec_13_data;
  wire         rel_13_early;
  wire         rel_13_valid;
  wire [287:0] rel_13_data;
  wire         note_13_valid;
  wire [5:0]   note_13_group;
  wire         scan_13_link;
  wire         unused_scan_13;

  // tile 14
  wire         vec_14_early;
  wire         vec_14_valid;
  wire [5:0]   vec_14_group;
  wire [2:0]   vec_14_op;
  wire [5:0]   vec_14_pgroup;
  wire         vec_14_has;
  wire [1:0]   vec_14_fmt;
  wire [6:0]   vec_14_bp;
  wire [15:0]  vec_14_mask;
  wire [2:0]   vec_14_flags;
  wire [3:0]   vec_14_carry;
  wire [511:0] vec_14_data;
  wire         rel_14_early;
  wire         rel_14_valid;
  wire [287:0] rel_14_data;
  wire         note_14_valid;
  wire [5:0]   note_14_group;
  wire         scan_14_link;
  wire         unused_scan_14;

  // tile 15
  wire         vec_15_early;
  wire         vec_15_valid;
  wire [5:0]   vec_15_group;
  wire [2:0]   vec_15_op;
  wire [5:0]   vec_15_pgroup;
  wire         vec_15_has;
  wire [1:0]   vec_15_fmt;
  wire [6:0]   vec_15_bp;
  wire [15:0]  vec_15_mask;
  wire [2:0]   vec_15_flags;
  wire [3:0]   vec_15_carry;
  wire [511:0] vec_15_data;
  wire         unused_rel_15_early;
  wire         unused_rel_15_valid;
  wire [287:0] unused_rel_15_data;
  wire         unused_note_15_valid;
  wire [5:0]   unused_note_15_group;
  wire         scan_15_link;
  wire         unused_scan_15;

  // --------------------------------------------------------------------------
  // Reset and APB
  // --------------------------------------------------------------------------

  ctn_reset u_reset (
    .clk         (clk_net),
    .rst_net_n   (rst_net_n),
    .scan_en     (scan_en),
    .rst_n       (rst_n),
    .init_active (init_active),
    .init_index  (init_index),
    .init_done   (init_done),
    .tile_rst_n  (tile_rst_n),
    .node_ready  (node_ready),
    .credit_open (credit_open),
    .event_tick  (event_tick)
  );

  ctn_apb u_apb (
    .pclk               (pclk),
    .apb_presetn        (apb_presetn),
    .apb_paddr          (apb_paddr),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .apb_irq            (apb_irq),
    .scan_en            (scan_en),
    .presetn            (presetn),
    .command_start      (command_start),
    .command_group      (command_group),
    .command_data       (command_data),
    .command_done       (command_done),
    .command_refused    (command_refused),
    .command_last_group (command_last_group),
    .command_busy       (command_busy),
    .dup_toggle         (dup_toggle),
    .unmapped_toggle    (unmapped_toggle),
    .node_ready         (node_ready)
  );

  ctn_cfg_sync u_cfg_sync (
    .pclk               (pclk),
    .presetn            (presetn),
    .command_start      (command_start),
    .command_group      (command_group),
    .command_data       (command_data),
    .command_done       (command_done),
    .command_refused    (command_refused),
    .command_last_group (command_last_group),
    .command_busy       (command_busy),
    .clk                (clk_net),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .init_done          (init_done),
    .busy               (busy),
    .group_enable       (group_enable),
    .map_free           (map_free),
    .map_rdata          (map_rdata),
    .context_pgroup     (context_pgroup),
    .hold               (hold),
    .withhold           (withhold),
    .context_access     (context_access),
    .context_write      (context_write),
    .context_group      (context_group),
    .context_wdata      (context_wdata),
    .map_access         (map_access),
    .map_write          (map_write),
    .map_address        (map_address),
    .map_wdata          (map_wdata),
    .load               (load),
    .load_group         (load_group),
    .load_expected      (load_expected),
    .load_enable        (load_enable)
  );

  // --------------------------------------------------------------------------
  // Requests and sweep issue
  // --------------------------------------------------------------------------

  ctn_request u_request (
    .clk             (clk_net),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .req_valid       (tile_req_valid),
    .req_group       (tile_req_group),
    .req_old_valid   (tile_req_old_valid),
    .req_old_group   (tile_req_old_group),
    .req_blocked     (tile_req_blocked),
    .req_dup         (tile_req_dup),
    .load            (load),
    .load_group      (load_group),
    .load_expected   (load_expected),
    .load_enable     (load_enable),
    .busy            (busy),
    .chosen_valid    (chosen_valid),
    .chosen_group    (chosen_group),
    .finish_valid    (finish_valid),
    .finish_group    (b_group),
    .done_valid      (c_send),
    .done_mask       (done_mask),
    .event_tick      (event_tick),
    .lookup_group    (lookup_group),
    .lookup_expected (lookup_expected),
    .group_enable    (group_enable),
    .group_full      (group_full),
    .group_partial   (group_partial),
    .dup_toggle      (dup_toggle)
  );

  ctn_sweep u_sweep (
    .clk                (clk_net),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .group_enable       (group_enable),
    .group_full         (group_full),
    .group_partial      (group_partial),
    .hold               (hold),
    .parent_flit_credit (parent_flit_credit),
    .credit_open        (credit_open),
    .done_valid         (done_valid),
    .done_send          (c_send),
    .done_group         (done_group),
    .context_access     (context_access),
    .context_write      (context_write),
    .context_group      (context_group),
    .context_wdata      (context_wdata),
    .context_pgroup     (context_pgroup),
    .busy               (busy),
    .chosen_valid       (chosen_valid),
    .chosen_group       (chosen_group),
    .sweep_early        (sweep_early),
    .sweep_valid        (sweep_valid),
    .sweep_group        (sweep_group),
    .sweep_op           (sweep_op),
    .sweep_pgroup       (sweep_pgroup)
  );

  // --------------------------------------------------------------------------
  // Combine, arrival state and parent link
  // --------------------------------------------------------------------------

  ctn_vec_capture u_vec_capture (
    .clk            (clk_net),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .west_early     (vec_07_early),
    .west_valid     (vec_07_valid),
    .west_group     (vec_07_group),
    .west_op        (vec_07_op),
    .west_pgroup    (vec_07_pgroup),
    .west_has       (vec_07_has),
    .west_fmt       (vec_07_fmt),
    .west_bp        (vec_07_bp),
    .west_mask      (vec_07_mask),
    .west_flags     (vec_07_flags),
    .west_carry     (vec_07_carry),
    .west_data      (vec_07_data),
    .east_has       (vec_08_has),
    .east_fmt       (vec_08_fmt),
    .east_bp        (vec_08_bp),
    .east_mask      (vec_08_mask),
    .east_flags     (vec_08_flags),
    .east_carry     (vec_08_carry),
    .east_data      (vec_08_data),
    .cap_early      (cap_early),
    .cap_valid      (cap_valid),
    .cap_group      (cap_group),
    .cap_op         (cap_op),
    .cap_pgroup     (cap_pgroup),
    .cap_select     (cap_select),
    .cap_compare    (cap_compare),
    .cap_west_has   (cap_west_has),
    .cap_west_fmt   (cap_west_fmt),
    .cap_west_bp    (cap_west_bp),
    .cap_west_mask  (cap_west_mask),
    .cap_west_flags (cap_west_flags),
    .cap_west_carry (cap_west_carry),
    .cap_west_data  (cap_west_data),
    .cap_east_has   (cap_east_has),
    .cap_east_fmt   (cap_east_fmt),
    .cap_east_bp    (cap_east_bp),
    .cap_east_mask  (cap_east_mask),
    .cap_east_flags (cap_east_flags),
    .cap_east_carry (cap_east_carry),
    .cap_east_data  (cap_east_data)
  );

  ctn_combine u_combine (
    .clk            (clk_net),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .west_valid     (cap_valid),
    .west_early     (cap_early),
    .west_group     (cap_group),
    .west_op        (cap_op),
    .west_pgroup    (cap_pgroup),
    .west_select    (cap_select),
    .west_compare   (cap_compare),
    .west_has       (cap_west_has),
    .west_fmt       (cap_west_fmt),
    .west_bp        (cap_west_bp),
    .west_mask      (cap_west_mask),
    .west_flags     (cap_west_flags),
    .west_carry     (cap_west_carry),
    .west_data      (cap_west_data),
    .east_has       (cap_east_has),
    .east_fmt       (cap_east_fmt),
    .east_bp        (cap_east_bp),
    .east_mask      (cap_east_mask),
    .east_flags     (cap_east_flags),
    .east_carry     (cap_east_carry),
    .east_data      (cap_east_data),
    .stored_data    (stored_data),
    .stored_use     (stored_use),
    .merge_fmt      (merge_fmt),
    .merge_complete (merge_complete),
    .merge_mismatch (merge_mismatch),
    .a_valid        (a_valid),
    .a_has          (a_has),
    .a_fmt          (a_fmt),
    .a_bp           (a_bp),
    .a_mask         (a_mask),
    .a_flags        (a_flags),
    .a_op           (a_op),
    .b_valid        (b_valid),
    .b_group        (b_group),
    .b_op           (b_op),
    .b_pgroup       (b_pgroup),
    .c_data         (c_next),
    .int_overflow   (int_overflow)
  );

  // a completing sweep clears its request bits at E+20
  assign finish_valid = b_valid & b_complete;

  ctn_arrival u_arrival (
    .clk             (clk_net),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .init_active     (init_active),
    .init_index      (init_index),
    .sweep_valid     (sweep_valid),
    .sweep_group     (sweep_group),
    .lookup_group    (lookup_group),
    .lookup_expected (lookup_expected),
    .stored_data     (stored_data),
    .stored_use      (stored_use),
    .a_valid         (a_valid),
    .a_has           (a_has),
    .a_fmt           (a_fmt),
    .a_bp            (a_bp),
    .a_mask          (a_mask),
    .a_flags         (a_flags),
    .a_op            (a_op),
    .merge_fmt       (merge_fmt),
    .merge_complete  (merge_complete),
    .merge_mismatch  (merge_mismatch),
    .b_valid         (b_valid),
    .b_group         (b_group),
    .b_has           (b_has),
    .b_fmt           (b_fmt),
    .b_bp            (b_bp),
    .b_mask          (b_mask),
    .b_invalid       (b_invalid),
    .b_overflow      (b_overflow),
    .b_complete      (b_complete),
    .b_mismatch      (b_mismatch),
    .b_op            (b_op),
    .c_send          (c_send),
    .c_flags         (c_flags),
    .c_fmt           (c_fmt),
    .c_bp            (c_bp),
    .c_data          (c_data),
    .done_valid      (done_valid),
    .done_group      (done_group),
    .done_mask       (done_mask),
    .note_valid      (note_valid),
    .note_group      (note_group)
  );

  ctn_parent_link u_parent_link (
    .clk               (clk_net),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .b_valid           (b_valid),
    .b_pgroup          (b_pgroup),
    .b_op              (b_op),
    .b_has             (b_has),
    .b_fmt             (b_fmt),
    .b_bp              (b_bp),
    .b_mask            (b_mask),
    .b_invalid         (b_invalid),
    .b_overflow        (b_overflow),
    .b_complete        (b_complete),
    .b_mismatch        (b_mismatch),
    .int_overflow      (int_overflow),
    .c_next            (c_next),
    .c_send            (c_send),
    .c_flags           (c_flags),
    .c_fmt             (c_fmt),
    .c_bp              (c_bp),
    .c_data            (c_data),
    .parent_flit_valid (parent_flit_valid),
    .parent_flit_data  (parent_flit_data)
  );

  // --------------------------------------------------------------------------
  // Parent releases
  // --------------------------------------------------------------------------

  ctn_release u_release (
    .clk               (clk_net),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .init_active       (init_active),
    .init_index        (init_index),
    .init_done         (init_done),
    .event_tick        (event_tick),
    .parent_rel_valid  (parent_rel_valid),
    .parent_rel_data   (parent_rel_data),
    .parent_rel_credit (parent_rel_credit),
    .withhold          (withhold),
    .map_access        (map_access),
    .map_write         (map_write),
    .map_address       (map_address),
    .map_wdata         (map_wdata),
    .map_free          (map_free),
    .map_rdata         (map_rdata),
    .rel_early         (top_rel_early),
    .rel_valid         (top_rel_valid),
    .rel_data          (top_rel_data),
    .unmapped_toggle   (unmapped_toggle)
  );

  // --------------------------------------------------------------------------
  // Port tiles: 0 to 7 west (0 outermost), 8 to 15 east (15 outermost)
  // --------------------------------------------------------------------------

  port_tile u_tile_00 (
    .clk_net           (clk_net),
    .rst_in_n          (tile_rst_n),
    .tile_index        (4'd0),
    .scan_en           (scan_en),
    .scan_in           ({scan_00_link, scan_in[0]}),
    .scan_out          ({unused_scan_00, scan_00_link}),
    .child_flit_valid  (child00_flit_valid),
    .child_flit_data   (child00_flit_data),
    .child_flit_credit (child00_flit_credit),
    .child_rel_valid   (child00_rel_valid),
    .child_rel_data    (child00_rel_data),
    .req_valid         (tile_req_valid[0]),
    .req_group         (tile_req_group[5:0]),
    .req_old_valid     (tile_req_old_valid[0]),
    .req_old_group     (tile_req_old_group[5:0]),
    .req_blocked       (tile_req_blocked[0]),
    .req_dup           (tile_req_dup[0]),
    .sweep_early       (sweep_early),
    .sweep_valid       (sweep_valid),
    .sweep_group       (sweep_group),
    .sweep_op          (sweep_op),
    .sweep_pgroup      (sweep_pgroup),
    .vec_in_early      (1'b0),
    .vec_in_valid      (1'b0),
    .vec_in_group      (6'd0),
    .vec_in_op         (3'd0),
    .vec_in_pgroup     (6'd0),
    .vec_in_has        (1'b0),
    .vec_in_fmt        (2'd0),
    .vec_in_bp         (7'd0),
    .vec_in_mask       (16'd0),
    .vec_in_flags      (3'd0),
    .vec_in_carry      (4'd0),
    .vec_in_data       (512'd0),
    .vec_out_early     (vec_00_early),
    .vec_out_valid     (vec_00_valid),
    .vec_out_group     (vec_00_group),
    .vec_out_op        (vec_00_op),
    .vec_out_pgroup    (vec_00_pgroup),
    .vec_out_has       (vec_00_has),
    .vec_out_fmt       (vec_00_fmt),
    .vec_out_bp        (vec_00_bp),
    .vec_out_mask      (vec_00_mask),
    .vec_out_flags     (vec_00_flags),
    .vec_out_carry     (vec_00_carry),
    .vec_out_data      (vec_00_data),
    .rel_in_early      (rel_01_early),
    .rel_in_valid      (rel_01_valid),
    .rel_in_data       (rel_01_data),
    .rel_out_early     (unused_rel_00_early),
    .rel_out_valid     (unused_rel_00_valid),
    .rel_out_data      (unused_rel_00_data),
    .note_in_valid     (note_01_valid),
    .note_in_group     (note_01_group),
    .note_out_valid    (unused_note_00_valid),
    .note_out_group    (unused_note_00_group)
  );

  port_tile u_tile_01 (
    .clk_net           (clk_net),
    .rst_in_n          (tile_rst_n),
    .tile_index        (4'd1),
    .scan_en           (scan_en),
    .scan_in           ({scan_01_link, scan_in[1]}),
    .scan_out          ({unused_scan_01, scan_01_link}),
    .child_flit_valid  (child01_flit_valid),
    .child_flit_data   (child01_flit_data),
    .child_flit_credit (child01_flit_credit),
    .child_rel_valid   (child01_rel_valid),
    .child_rel_data    (child01_rel_data),
    .req_valid         (tile_req_valid[1]),
    .req_group         (tile_req_group[11:6]),
    .req_old_valid     (tile_req_old_valid[1]),
    .req_old_group     (tile_req_old_group[11:6]),
    .req_blocked       (tile_req_blocked[1]),
    .req_dup           (tile_req_dup[1]),
    .sweep_early       (1'b0),
    .sweep_valid       (1'b0),
    .sweep_group       (6'd0),
    .sweep_op          (3'd0),
    .sweep_pgroup      (6'd0),
    .vec_in_early      (vec_00_early),
    .vec_in_valid      (vec_00_valid),
    .vec_in_group      (vec_00_group),
    .vec_in_op         (vec_00_op),
    .vec_in_pgroup     (vec_00_pgroup),
    .vec_in_has        (vec_00_has),
    .vec_in_fmt        (vec_00_fmt),
    .vec_in_bp         (vec_00_bp),
    .vec_in_mask       (vec_00_mask),
    .vec_in_flags      (vec_00_flags),
    .vec_in_carry      (vec_00_carry),
    .vec_in_data       (vec_00_data),
    .vec_out_early     (vec_01_early),
    .vec_out_valid     (vec_01_valid),
    .vec_out_group     (vec_01_group),
    .vec_out_op        (vec_01_op),
    .vec_out_pgroup    (vec_01_pgroup),
    .vec_out_has       (vec_01_has),
    .vec_out_fmt       (vec_01_fmt),
    .vec_out_bp        (vec_01_bp),
    .vec_out_mask      (vec_01_mask),
    .vec_out_flags     (vec_01_flags),
    .vec_out_carry     (vec_01_carry),
    .vec_out_data      (vec_01_data),
    .rel_in_early      (rel_02_early),
    .rel_in_valid      (rel_02_valid),
    .rel_in_data       (rel_02_data),
    .rel_out_early     (rel_01_early),
    .rel_out_valid     (rel_01_valid),
    .rel_out_data      (rel_01_data),
    .note_in_valid     (note_02_valid),
    .note_in_group     (note_02_group),
    .note_out_valid    (note_01_valid),
    .note_out_group    (note_01_group)
  );

  port_tile u_tile_02 (
    .clk_net           (clk_net),
    .rst_in_n          (tile_rst_n),
    .tile_index        (4'd2),
    .scan_en           (scan_en),
    .scan_in           ({scan_02_link, scan_in[2]}),
    .scan_out          ({unused_scan_02, scan_02_link}),
    .child_flit_valid  (child02_flit_valid),
    .child_flit_data   (child02_flit_data),
    .child_flit_credit (child02_flit_credit),
    .child_rel_valid   (child02_rel_valid),
    .child_rel_data    (child02_rel_data),
    .req_valid         (tile_req_valid[2]),
    .req_group         (tile_req_group[17:12]),
    .req_old_valid     (tile_req_old_valid[2]),
    .req_old_group     (tile_req_old_group[17:12]),
    .req_blocked       (tile_req_blocked[2]),
    .req_dup           (tile_req_dup[2]),
    .sweep_early       (1'b0),
    .sweep_valid       (1'b0),
    .sweep_group       (6'd0),
    .sweep_op          (3'd0),
    .sweep_pgroup      (6'd0),
    .vec_in_early      (vec_01_early),
    .vec_in_valid      (vec_01_valid),
    .vec_in_group      (vec_01_group),
    .vec_in_op         (vec_01_op),
    .vec_in_pgroup     (vec_01_pgroup),
    .vec_in_has        (vec_01_has),
    .vec_in_fmt        (vec_01_fmt),
    .vec_in_bp         (vec_01_bp),
    .vec_in_mask       (vec_01_mask),
    .vec_in_flags      (vec_01_flags),
    .vec_in_carry      (vec_01_carry),
    .vec_in_data       (vec_01_data),
    .vec_out_early     (vec_02_early),
    .vec_out_valid     (vec_02_valid),
    .vec_out_group     (vec_02_group),
    .vec_out_op        (vec_02_op),
    .vec_out_pgroup    (vec_02_pgroup),
    .vec_out_has       (vec_02_has),
    .vec_out_fmt       (vec_02_fmt),
    .vec_out_bp        (vec_02_bp),
    .vec_out_mask      (vec_02_mask),
    .vec_out_flags     (vec_02_flags),
    .vec_out_carry     (vec_02_carry),
    .vec_out_data      (vec_02_data),
    .rel_in_early      (rel_03_early),
    .rel_in_valid      (rel_03_valid),
    .rel_in_data       (rel_03_data),
    .rel_out_early     (rel_02_early),
    .rel_out_valid     (rel_02_valid),
    .rel_out_data      (rel_02_data),
    .note_in_valid     (note_03_valid),
    .note_in_group     (note_03_group),
    .note_out_valid    (note_02_valid),
    .note_out_group    (note_02_group)
  );

  port_tile u_tile_03 (
    .clk_net           (clk_net),
    .rst_in_n          (tile_rst_n),
    .tile_index        (4'd3),
    .scan_en           (scan_en),
    .scan_in           ({scan_03_link, scan_in[3]}),
    .scan_out          ({unused_scan_03, scan_03_link}),
    .child_flit_valid  (child03_flit_valid),
    .child_flit_data   (child03_flit_data),
    .child_flit_credit (child03_flit_credit),
    .child_rel_valid   (child03_rel_valid),
    .child_rel_data    (child03_rel_data),
    .req_valid         (tile_req_valid[3]),
    .req_group         (tile_req_group[23:18]),
    .req_old_valid     (tile_req_old_valid[3]),
    .req_old_group     (tile_req_old_group[23:18]),
    .req_blocked       (tile_req_blocked[3]),
    .req_dup           (tile_req_dup[3]),
    .sweep_early       (1'b0),
    .sweep_valid       (1'b0),
    .sweep_group       (6'd0),
    .sweep_op          (3'd0),
    .sweep_pgroup      (6'd0),
    .vec_in_early      (vec_02_early),
    .vec_in_valid      (vec_02_valid),
    .vec_in_group      (vec_02_group),
    .vec_in_op         (vec_02_op),
    .vec_in_pgroup     (vec_02_pgroup),
    .vec_in_has        (vec_02_has),
    .vec_in_fmt        (vec_02_fmt),
    .vec_in_bp         (vec_02_bp),
    .vec_in_mask       (vec_02_mask),
    .vec_in_flags      (vec_02_flags),
    .vec_in_carry      (vec_02_carry),
    .vec_in_data       (vec_02_data),
    .vec_out_early     (vec_03_early),
    .vec_out_valid     (vec_03_valid),
    .vec_out_group     (vec_03_group),
    .vec_out_op        (vec_03_op),
    .vec_out_pgroup    (vec_03_pgroup),
    .vec_out_has       (vec_03_has),
    .vec_out_fmt       (vec_03_fmt),
    .vec_out_bp        (vec_03_bp),
    .vec_out_mask      (vec_03_mask),
    .vec_out_flags     (vec_03_flags),
    .vec_out_carry     (vec_03_carry),
    .vec_out_data      (vec_03_data),
    .rel_in_early      (rel_04_early),
    .rel_in_valid      (rel_04_valid),
    .rel_in_data       (rel_04_data),
    .rel_out_early     (rel_03_early),
    .rel_out_valid     (rel_03_valid),
    .rel_out_data      (rel_03_data),
    .note_in_valid     (note_04_valid),
    .note_in_group     (note_04_group),
    .note_out_valid    (note_03_valid),
    .note_out_group    (note_03_group)
  );

  port_tile u_tile_04 (
    .clk_net           (clk_net),
    .rst_in_n          (tile_rst_n),
    .tile_index        (4'd4),
    .scan_en           (scan_en),
    .scan_in           ({scan_04_link, scan_in[4]}),
    .scan_out          ({unused_scan_04, scan_04_link}),
    .child_flit_valid  (child04_flit_valid),
    .child_flit_data   (child04_flit_data),
    .child_flit_credit (child04_flit_credit),
    .child_rel_valid   (child04_rel_valid),
    .child_rel_data    (child04_rel_data),
    .req_valid         (tile_req_valid[4]),
    .req_group         (tile_req_group[29:24]),
    .req_old_valid     (tile_req_old_valid[4]),
    .req_old_group     (tile_req_old_group[29:24]),
    .req_blocked       (tile_req_blocked[4]),
    .req_dup           (tile_req_dup[4]),
    .sweep_early       (1'b0),
    .sweep_valid       (1'b0),
    .sweep_group       (6'd0),
    .sweep_op          (3'd0),
    .sweep_pgroup      (6'd0),
    .vec_in_early      (vec_03_early),
    .vec_in_valid      (vec_03_valid),
    .vec_in_group      (vec_03_group),
    .vec_in_op         (vec_03_op),
    .vec_in_pgroup     (vec_03_pgroup),
    .vec_in_has        (vec_03_has),
    .vec_in_fmt        (vec_03_fmt),
    .vec_in_bp         (vec_03_bp),
    .vec_in_mask       (vec_03_mask),
    .vec_in_flags      (vec_03_flags),
    .vec_in_carry      (vec_03_carry),
    .vec_in_data       (vec_03_data),
    .vec_out_early     (vec_04_early),
    .vec_out_valid     (vec_04_valid),
    .vec_out_group     (vec_04_group),
    .vec_out_op        (vec_04_op),
    .vec_out_pgroup    (vec_04_pgroup),
    .vec_out_has       (vec_04_has),
    .vec_out_fmt       (vec_04_fmt),
    .vec_out_bp        (vec_04_bp),
    .vec_out_mask      (vec_04_mask),
    .vec_out_flags     (vec_04_flags),
    .vec_out_carry     (vec_04_carry),
    .vec_out_data      (vec_04_data),
    .rel_in_early      (rel_05_early),
    .rel_in_valid      (rel_05_valid),
    .rel_in_data       (rel_05_data),
    .rel_out_early     (rel_04_early),
    .rel_out_valid     (rel_04_valid),
    .rel_out_data      (rel_04_data),
    .note_in_valid     (note_05_valid),
    .note_in_group     (note_05_group),
    .note_out_valid    (note_04_valid),
    .note_out_group    (note_04_group)
  );

  port_tile u_tile_05 (
    .clk_net           (clk_net),
    .rst_in_n          (tile_rst_n),
    .tile_index        (4'd5),
    .scan_en           (scan_en),
    .scan_in           ({scan_05_link, scan_in[5]}),
    .scan_out          ({unused_scan_05, scan_05_link}),
    .child_flit_valid  (child05_flit_valid),
    .child_flit_data   (child05_flit_data),
    .child_flit_credit (child05_flit_credit),
    .child_rel_valid   (child05_rel_valid),
    .child_rel_data    (child05_rel_data),
    .req_valid         (tile_req_valid[5]),
    .req_group         (tile_req_group[35:30]),
    .req_old_valid     (tile_req_old_valid[5]),
    .req_old_group     (tile_req_old_group[35:30]),
    .req_blocked       (tile_req_blocked[5]),
    .req_dup           (tile_req_dup[5]),
    .sweep_early       (1'b0),
    .sweep_valid       (1'b0),
    .sweep_group       (6'd0),
    .sweep_op          (3'd0),
    .sweep_pgroup      (6'd0),
    .vec_in_early      (vec_04_early),
    .vec_in_valid      (vec_04_valid),
    .vec_in_group      (vec_04_group),
    .vec_in_op         (vec_04_op),
    .vec_in_pgroup     (vec_04_pgroup),
    .vec_in_has        (vec_04_has),
    .vec_in_fmt        (vec_04_fmt),
    .vec_in_bp         (vec_04_bp),
    .vec_in_mask       (vec_04_mask),
    .vec_in_flags      (vec_04_flags),
    .vec_in_carry      (vec_04_carry),
    .vec_in_data       (vec_04_data),
    .vec_out_early     (vec_05_early),
    .vec_out_valid     (vec_05_valid),
    .vec_out_group     (vec_05_group),
    .vec_out_op        (vec_05_op),
    .vec_out_pgroup    (vec_05_pgroup),
    .vec_out_has       (vec_05_has),
    .vec_out_fmt       (vec_05_fmt),
    .vec_out_bp        (vec_05_bp),
    .vec_out_mask      (vec_05_mask),
    .vec_out_flags     (vec_05_flags),
    .vec_out_carry     (vec_05_carry),
    .vec_out_data      (vec_05_data),
    .rel_in_early      (rel_06_early),
    .rel_in_valid      (rel_06_valid),
    .rel_in_data       (rel_06_data),
    .rel_out_early     (rel_05_early),
    .rel_out_valid     (rel_05_valid),
    .rel_out_data      (rel_05_data),
    .note_in_valid     (note_06_valid),
    .note_in_group     (note_06_group),
    .note_out_valid    (note_05_valid),
    .note_out_group    (note_05_group)
  );

  port_tile u_tile_06 (
    .clk_net           (clk_net),
    .rst_in_n          (tile_rst_n),
    .tile_index        (4'd6),
    .scan_en           (scan_en),
    .scan_in           ({scan_06_link, scan_in[6]}),
    .scan_out          ({unused_scan_06, scan_06_link}),
    .child_flit_valid  (child06_flit_valid),
    .child_flit_data   (child06_flit_data),
    .child_flit_credit (child06_flit_credit),
    .child_rel_valid   (child06_rel_valid),
    .child_rel_data    (child06_rel_data),
    .req_valid         (tile_req_valid[6]),
    .req_group         (tile_req_group[41:36]),
    .req_old_valid     (tile_req_old_valid[6]),
    .req_old_group     (tile_req_old_group[41:36]),
    .req_blocked       (tile_req_blocked[6]),
    .req_dup           (tile_req_dup[6]),
    .sweep_early       (1'b0),
    .sweep_valid       (1'b0),
    .sweep_group       (6'd0),
    .sweep_op          (3'd0),
    .sweep_pgroup      (6'd0),
    .vec_in_early      (vec_05_early),
    .vec_in_valid      (vec_05_valid),
    .vec_in_group      (vec_05_group),
    .vec_in_op         (vec_05_op),
    .vec_in_pgroup     (vec_05_pgroup),
    .vec_in_has        (vec_05_has),
    .vec_in_fmt        (vec_05_fmt),
    .vec_in_bp         (vec_05_bp),
    .vec_in_mask       (vec_05_mask),
    .vec_in_flags      (vec_05_flags),
    .vec_in_carry      (vec_05_carry),
    .vec_in_data       (vec_05_data),
    .vec_out_early     (vec_06_early),
    .vec_out_valid     (vec_06_valid),
    .vec_out_group     (vec_06_group),
    .vec_out_op        (vec_06_op),
    .vec_out_pgroup    (vec_06_pgroup),
    .vec_out_has       (vec_06_has),
    .vec_out_fmt       (vec_06_fmt),
    .vec_out_bp        (vec_06_bp),
    .vec_out_mask      (vec_06_mask),
    .vec_out_flags     (vec_06_flags),
    .vec_out_carry     (vec_06_carry),
    .vec_out_data      (vec_06_data),
    .rel_in_early      (rel_07_early),
    .rel_in_valid      (rel_07_valid),
    .rel_in_data       (rel_07_data),
    .rel_out_early     (rel_06_early),
    .rel_out_valid     (rel_06_valid),
    .rel_out_data      (rel_06_data),
    .note_in_valid     (note_07_valid),
    .note_in_group     (note_07_group),
    .note_out_valid    (note_06_valid),
    .note_out_group    (note_06_group)
  );

  port_tile u_tile_07 (
    .clk_net           (clk_net),
    .rst_in_n          (tile_rst_n),
    .tile_index        (4'd7),
    .scan_en           (scan_en),
    .scan_in           ({scan_07_link, scan_in[7]}),
    .scan_out          ({unused_scan_07, scan_07_link}),
    .child_flit_valid  (child07_flit_valid),
    .child_flit_data   (child07_flit_data),
    .child_flit_credit (child07_flit_credit),
    .child_rel_valid   (child07_rel_valid),
    .child_rel_data    (child07_rel_data),
    .req_valid         (tile_req_valid[7]),
    .req_group         (tile_req_group[47:42]),
    .req_old_valid     (tile_req_old_valid[7]),
    .req_old_group     (tile_req_old_group[47:42]),
    .req_blocked       (tile_req_blocked[7]),
    .req_dup           (tile_req_dup[7]),
    .sweep_early       (1'b0),
    .sweep_valid       (1'b0),
    .sweep_group       (6'd0),
    .sweep_op          (3'd0),
    .sweep_pgroup      (6'd0),
    .vec_in_early      (vec_06_early),
    .vec_in_valid      (vec_06_valid),
    .vec_in_group      (vec_06_group),
    .vec_in_op         (vec_06_op),
    .vec_in_pgroup     (vec_06_pgroup),
    .vec_in_has        (vec_06_has),
    .vec_in_fmt        (vec_06_fmt),
    .vec_in_bp         (vec_06_bp),
    .vec_in_mask       (vec_06_mask),
    .vec_in_flags      (vec_06_flags),
    .vec_in_carry      (vec_06_carry),
    .vec_in_data       (vec_06_data),
    .vec_out_early     (vec_07_early),
    .vec_out_valid     (vec_07_valid),
    .vec_out_group     (vec_07_group),
    .vec_out_op        (vec_07_op),
    .vec_out_pgroup    (vec_07_pgroup),
    .vec_out_has       (vec_07_has),
    .vec_out_fmt       (vec_07_fmt),
    .vec_out_bp        (vec_07_bp),
    .vec_out_mask      (vec_07_mask),
    .vec_out_flags     (vec_07_flags),
    .vec_out_carry     (vec_07_carry),
    .vec_out_data      (vec_07_data),
    .rel_in_early      (top_rel_early),
    .rel_in_valid      (top_rel_valid),
    .rel_in_data       (top_rel_data),
    .rel_out_early     (rel_07_early),
    .rel_out_valid     (rel_07_valid),
    .rel_out_data      (rel_07_data),
    .note_in_valid     (note_valid),
    .note_in_group     (note_group),
    .note_out_valid    (note_07_valid),
    .note_out_group    (note_07_group)
  );

  port_tile u_tile_08 (
    .clk_net           (clk_net),
    .rst_in_n          (tile_rst_n),
    .tile_index        (4'd8),
    .scan_en           (scan_en),
    .scan_in           ({scan_08_link, scan_in[8]}),
    .scan_out          ({unused_scan_08, scan_08_link}),
    .child_flit_valid  (child08_flit_valid),
    .child_flit_data   (child08_flit_data),
    .child_flit_credit (child08_flit_credit),
    .child_rel_valid   (child08_rel_valid),
    .child_rel_data    (child08_rel_data),
    .req_valid         (tile_req_valid[8]),
    .req_group         (tile_req_group[53:48]),
    .req_old_valid     (tile_req_old_valid[8]),
    .req_old_group     (tile_req_old_group[53:48]),
    .req_blocked       (tile_req_blocked[8]),
    .req_dup           (tile_req_dup[8]),
    .sweep_early       (1'b0),
    .sweep_valid       (1'b0),
    .sweep_group       (6'd0),
    .sweep_op          (3'd0),
    .sweep_pgroup      (6'd0),
    .vec_in_early      (vec_09_early),
    .vec_in_valid      (vec_09_valid),
    .vec_in_group      (vec_09_group),
    .vec_in_op         (vec_09_op),
    .vec_in_pgroup     (vec_09_pgroup),
    .vec_in_has        (vec_09_has),
    .vec_in_fmt        (vec_09_fmt),
    .vec_in_bp         (vec_09_bp),
    .vec_in_mask       (vec_09_mask),
    .vec_in_flags      (vec_09_flags),
    .vec_in_carry      (vec_09_carry),
    .vec_in_data       (vec_09_data),
    .vec_out_early     (unused_vec_08_early),
    .vec_out_valid     (unused_vec_08_valid),
    .vec_out_group     (unused_vec_08_group),
    .vec_out_op        (unused_vec_08_op),
    .vec_out_pgroup    (unused_vec_08_pgroup),
    .vec_out_has       (vec_08_has),
    .vec_out_fmt       (vec_08_fmt),
    .vec_out_bp        (vec_08_bp),
    .vec_out_mask      (vec_08_mask),
    .vec_out_flags     (vec_08_flags),
    .vec_out_carry     (vec_08_carry),
    .vec_out_data      (vec_08_data),
    .rel_in_early      (top_rel_early),
    .rel_in_valid      (top_rel_valid),
    .rel_in_data       (top_rel_data),
    .rel_out_early     (rel_08_early),
    .rel_out_valid     (rel_08_valid),
    .rel_out_data      (rel_08_data),
    .note_in_valid     (note_valid),
    .note_in_group     (note_group),
    .note_out_valid    (note_08_valid),
    .note_out_group    (note_08_group)
  );

  port_tile u_tile_09 (
    .clk_net           (clk_net),
    .rst_in_n          (tile_rst_n),
    .tile_index        (4'd9),
    .scan_en           (scan_en),
    .scan_in           ({scan_09_link, scan_in[9]}),
    .scan_out          ({unused_scan_09, scan_09_link}),
    .child_flit_valid  (child09_flit_valid),
    .child_flit_data   (child09_flit_data),
    .child_flit_credit (child09_flit_credit),
    .child_rel_valid   (child09_rel_valid),
    .child_rel_data    (child09_rel_data),
    .req_valid         (tile_req_valid[9]),
    .req_group         (tile_req_group[59:54]),
    .req_old_valid     (tile_req_old_valid[9]),
    .req_old_group     (tile_req_old_group[59:54]),
    .req_blocked       (tile_req_blocked[9]),
    .req_dup           (tile_req_dup[9]),
    .sweep_early       (1'b0),
    .sweep_valid       (1'b0),
    .sweep_group       (6'd0),
    .sweep_op          (3'd0),
    .sweep_pgroup      (6'd0),
    .vec_in_early      (vec_10_early),
    .vec_in_valid      (vec_10_valid),
    .vec_in_group      (vec_10_group),
    .vec_in_op         (vec_10_op),
    .vec_in_pgroup     (vec_10_pgroup),
    .vec_in_has        (vec_10_has),
    .vec_in_fmt        (vec_10_fmt),
    .vec_in_bp         (vec_10_bp),
    .vec_in_mask       (vec_10_mask),
    .vec_in_flags      (vec_10_flags),
    .vec_in_carry      (vec_10_carry),
    .vec_in_data       (vec_10_data),
    .vec_out_early     (vec_09_early),
    .vec_out_valid     (vec_09_valid),
    .vec_out_group     (vec_09_group),
    .vec_out_op        (vec_09_op),
    .vec_out_pgroup    (vec_09_pgroup),
    .vec_out_has       (vec_09_has),
    .vec_out_fmt       (vec_09_fmt),
    .vec_out_bp        (vec_09_bp),
    .vec_out_mask      (vec_09_mask),
    .vec_out_flags     (vec_09_flags),
    .vec_out_carry     (vec_09_carry),
    .vec_out_data      (vec_09_data),
    .rel_in_early      (rel_08_early),
    .rel_in_valid      (rel_08_valid),
    .rel_in_data       (rel_08_data),
    .rel_out_early     (rel_09_early),
    .rel_out_valid     (rel_09_valid),
    .rel_out_data      (rel_09_data),
    .note_in_valid     (note_08_valid),
    .note_in_group     (note_08_group),
    .note_out_valid    (note_09_valid),
    .note_out_group    (note_09_group)
  );

  port_tile u_tile_10 (
    .clk_net           (clk_net),
    .rst_in_n          (tile_rst_n),
    .tile_index        (4'd10),
    .scan_en           (scan_en),
    .scan_in           ({scan_10_link, scan_in[10]}),
    .scan_out          ({unused_scan_10, scan_10_link}),
    .child_flit_valid  (child10_flit_valid),
    .child_flit_data   (child10_flit_data),
    .child_flit_credit (child10_flit_credit),
    .child_rel_valid   (child10_rel_valid),
    .child_rel_data    (child10_rel_data),
    .req_valid         (tile_req_valid[10]),
    .req_group         (tile_req_group[65:60]),
    .req_old_valid     (tile_req_old_valid[10]),
    .req_old_group     (tile_req_old_group[65:60]),
    .req_blocked       (tile_req_blocked[10]),
    .req_dup           (tile_req_dup[10]),
    .sweep_early       (1'b0),
    .sweep_valid       (1'b0),
    .sweep_group       (6'd0),
    .sweep_op          (3'd0),
    .sweep_pgroup      (6'd0),
    .vec_in_early      (vec_11_early),
    .vec_in_valid      (vec_11_valid),
    .vec_in_group      (vec_11_group),
    .vec_in_op         (vec_11_op),
    .vec_in_pgroup     (vec_11_pgroup),
    .vec_in_has        (vec_11_has),
    .vec_in_fmt        (vec_11_fmt),
    .vec_in_bp         (vec_11_bp),
    .vec_in_mask       (vec_11_mask),
    .vec_in_flags      (vec_11_flags),
    .vec_in_carry      (vec_11_carry),
    .vec_in_data       (vec_11_data),
    .vec_out_early     (vec_10_early),
    .vec_out_valid     (vec_10_valid),
    .vec_out_group     (vec_10_group),
    .vec_out_op        (vec_10_op),
    .vec_out_pgroup    (vec_10_pgroup),
    .vec_out_has       (vec_10_has),
    .vec_out_fmt       (vec_10_fmt),
    .vec_out_bp        (vec_10_bp),
    .vec_out_mask      (vec_10_mask),
    .vec_out_flags     (vec_10_flags),
    .vec_out_carry     (vec_10_carry),
    .vec_out_data      (vec_10_data),
    .rel_in_early      (rel_09_early),
    .rel_in_valid      (rel_09_valid),
    .rel_in_data       (rel_09_data),
    .rel_out_early     (rel_10_early),
    .rel_out_valid     (rel_10_valid),
    .rel_out_data      (rel_10_data),
    .note_in_valid     (note_09_valid),
    .note_in_group     (note_09_group),
    .note_out_valid    (note_10_valid),
    .note_out_group    (note_10_group)
  );

  port_tile u_tile_11 (
    .clk_net           (clk_net),
    .rst_in_n          (tile_rst_n),
    .tile_index        (4'd11),
    .scan_en           (scan_en),
    .scan_in           ({scan_11_link, scan_in[11]}),
    .scan_out          ({unused_scan_11, scan_11_link}),
    .child_flit_valid  (child11_flit_valid),
    .child_flit_data   (child11_flit_data),
    .child_flit_credit (child11_flit_credit),
    .child_rel_valid   (child11_rel_valid),
    .child_rel_data    (child11_rel_data),
    .req_valid         (tile_req_valid[11]),
    .req_group         (tile_req_group[71:66]),
    .req_old_valid     (tile_req_old_valid[11]),
    .req_old_group     (tile_req_old_group[71:66]),
    .req_blocked       (tile_req_blocked[11]),
    .req_dup           (tile_req_dup[11]),
    .sweep_early       (1'b0),
    .sweep_valid       (1'b0),
    .sweep_group       (6'd0),
    .sweep_op          (3'd0),
    .sweep_pgroup      (6'd0),
    .vec_in_early      (vec_12_early),
    .vec_in_valid      (vec_12_valid),
    .vec_in_group      (vec_12_group),
    .vec_in_op         (vec_12_op),
    .vec_in_pgroup     (vec_12_pgroup),
    .vec_in_has        (vec_12_has),
    .vec_in_fmt        (vec_12_fmt),
    .vec_in_bp         (vec_12_bp),
    .vec_in_mask       (vec_12_mask),
    .vec_in_flags      (vec_12_flags),
    .vec_in_carry      (vec_12_carry),
    .vec_in_data       (vec_12_data),
    .vec_out_early     (vec_11_early),
    .vec_out_valid     (vec_11_valid),
    .vec_out_group     (vec_11_group),
    .vec_out_op        (vec_11_op),
    .vec_out_pgroup    (vec_11_pgroup),
    .vec_out_has       (vec_11_has),
    .vec_out_fmt       (vec_11_fmt),
    .vec_out_bp        (vec_11_bp),
    .vec_out_mask      (vec_11_mask),
    .vec_out_flags     (vec_11_flags),
    .vec_out_carry     (vec_11_carry),
    .vec_out_data      (vec_11_data),
    .rel_in_early      (rel_10_early),
    .rel_in_valid      (rel_10_valid),
    .rel_in_data       (rel_10_data),
    .rel_out_early     (rel_11_early),
    .rel_out_valid     (rel_11_valid),
    .rel_out_data      (rel_11_data),
    .note_in_valid     (note_10_valid),
    .note_in_group     (note_10_group),
    .note_out_valid    (note_11_valid),
    .note_out_group    (note_11_group)
  );

  port_tile u_tile_12 (
    .clk_net           (clk_net),
    .rst_in_n          (tile_rst_n),
    .tile_index        (4'd12),
    .scan_en           (scan_en),
    .scan_in           ({scan_12_link, scan_in[12]}),
    .scan_out          ({unused_scan_12, scan_12_link}),
    .child_flit_valid  (child12_flit_valid),
    .child_flit_data   (child12_flit_data),
    .child_flit_credit (child12_flit_credit),
    .child_rel_valid   (child12_rel_valid),
    .child_rel_data    (child12_rel_data),
    .req_valid         (tile_req_valid[12]),
    .req_group         (tile_req_group[77:72]),
    .req_old_valid     (tile_req_old_valid[12]),
    .req_old_group     (tile_req_old_group[77:72]),
    .req_blocked       (tile_req_blocked[12]),
    .req_dup           (tile_req_dup[12]),
    .sweep_early       (1'b0),
    .sweep_valid       (1'b0),
    .sweep_group       (6'd0),
    .sweep_op          (3'd0),
    .sweep_pgroup      (6'd0),
    .vec_in_early      (vec_13_early),
    .vec_in_valid      (vec_13_valid),
    .vec_in_group      (vec_13_group),
    .vec_in_op         (vec_13_op),
    .vec_in_pgroup     (vec_13_pgroup),
    .vec_in_has        (vec_13_has),
    .vec_in_fmt        (vec_13_fmt),
    .vec_in_bp         (vec_13_bp),
    .vec_in_mask       (vec_13_mask),
    .vec_in_flags      (vec_13_flags),
    .vec_in_carry      (vec_13_carry),
    .vec_in_data       (vec_13_data),
    .vec_out_early     (vec_12_early),
    .vec_out_valid     (vec_12_valid),
    .vec_out_group     (vec_12_group),
    .vec_out_op        (vec_12_op),
    .vec_out_pgroup    (vec_12_pgroup),
    .vec_out_has       (vec_12_has),
    .vec_out_fmt       (vec_12_fmt),
    .vec_out_bp        (vec_12_bp),
    .vec_out_mask      (vec_12_mask),
    .vec_out_flags     (vec_12_flags),
    .vec_out_carry     (vec_12_carry),
    .vec_out_data      (vec_12_data),
    .rel_in_early      (rel_11_early),
    .rel_in_valid      (rel_11_valid),
    .rel_in_data       (rel_11_data),
    .rel_out_early     (rel_12_early),
    .rel_out_valid     (rel_12_valid),
    .rel_out_data      (rel_12_data),
    .note_in_valid     (note_11_valid),
    .note_in_group     (note_11_group),
    .note_out_valid    (note_12_valid),
    .note_out_group    (note_12_group)
  );

  port_tile u_tile_13 (
    .clk_net           (clk_net),
    .rst_in_n          (tile_rst_n),
    .tile_index        (4'd13),
    .scan_en           (scan_en),
    .scan_in           ({scan_13_link, scan_in[13]}),
    .scan_out          ({unused_scan_13, scan_13_link}),
    .child_flit_valid  (child13_flit_valid),
    .child_flit_data   (child13_flit_data),
    .child_flit_credit (child13_flit_credit),
    .child_rel_valid   (child13_rel_valid),
    .child_rel_data    (child13_rel_data),
    .req_valid         (tile_req_valid[13]),
    .req_group         (tile_req_group[83:78]),
    .req_old_valid     (tile_req_old_valid[13]),
    .req_old_group     (tile_req_old_group[83:78]),
    .req_blocked       (tile_req_blocked[13]),
    .req_dup           (tile_req_dup[13]),
    .sweep_early       (1'b0),
    .sweep_valid       (1'b0),
    .sweep_group       (6'd0),
    .sweep_op          (3'd0),
    .sweep_pgroup      (6'd0),
    .vec_in_early      (vec_14_early),
    .vec_in_valid      (vec_14_valid),
    .vec_in_group      (vec_14_group),
    .vec_in_op         (vec_14_op),
    .vec_in_pgroup     (vec_14_pgroup),
    .vec_in_has        (vec_14_has),
    .vec_in_fmt        (vec_14_fmt),
    .vec_in_bp         (vec_14_bp),
    .vec_in_mask       (vec_14_mask),
    .vec_in_flags      (vec_14_flags),
    .vec_in_carry      (vec_14_carry),
    .vec_in_data       (vec_14_data),
    .vec_out_early     (vec_13_early),
    .vec_out_valid     (vec_13_valid),
    .vec_out_group     (vec_13_group),
    .vec_out_op        (vec_13_op),
    .vec_out_pgroup    (vec_13_pgroup),
    .vec_out_has       (vec_13_has),
    .vec_out_fmt       (vec_13_fmt),
    .vec_out_bp        (vec_13_bp),
    .vec_out_mask      (vec_13_mask),
    .vec_out_flags     (vec_13_flags),
    .vec_out_carry     (vec_13_carry),
    .vec_out_data      (vec_13_data),
    .rel_in_early      (rel_12_early),
    .rel_in_valid      (rel_12_valid),
    .rel_in_data       (rel_12_data),
    .rel_out_early     (rel_13_early),
    .rel_out_valid     (rel_13_valid),
    .rel_out_data      (rel_13_data),
    .note_in_valid     (note_12_valid),
    .note_in_group     (note_12_group),
    .note_out_valid    (note_13_valid),
    .note_out_group    (note_13_group)
  );

  port_tile u_tile_14 (
    .clk_net           (clk_net),
    .rst_in_n          (tile_rst_n),
    .tile_index        (4'd14),
    .scan_en           (scan_en),
    .scan_in           ({scan_14_link, scan_in[14]}),
    .scan_out          ({unused_scan_14, scan_14_link}),
    .child_flit_valid  (child14_flit_valid),
    .child_flit_data   (child14_flit_data),
    .child_flit_credit (child14_flit_credit),
    .child_rel_valid   (child14_rel_valid),
    .child_rel_data    (child14_rel_data),
    .req_valid         (tile_req_valid[14]),
    .req_group         (tile_req_group[89:84]),
    .req_old_valid     (tile_req_old_valid[14]),
    .req_old_group     (tile_req_old_group[89:84]),
    .req_blocked       (tile_req_blocked[14]),
    .req_dup           (tile_req_dup[14]),
    .sweep_early       (1'b0),
    .sweep_valid       (1'b0),
    .sweep_group       (6'd0),
    .sweep_op          (3'd0),
    .sweep_pgroup      (6'd0),
    .vec_in_early      (vec_15_early),
    .vec_in_valid      (vec_15_valid),
    .vec_in_group      (vec_15_group),
    .vec_in_op         (vec_15_op),
    .vec_in_pgroup     (vec_15_pgroup),
    .vec_in_has        (vec_15_has),
    .vec_in_fmt        (vec_15_fmt),
    .vec_in_bp         (vec_15_bp),
    .vec_in_mask       (vec_15_mask),
    .vec_in_flags      (vec_15_flags),
    .vec_in_carry      (vec_15_carry),
    .vec_in_data       (vec_15_data),
    .vec_out_early     (vec_14_early),
    .vec_out_valid     (vec_14_valid),
    .vec_out_group     (vec_14_group),
    .vec_out_op        (vec_14_op),
    .vec_out_pgroup    (vec_14_pgroup),
    .vec_out_has       (vec_14_has),
    .vec_out_fmt       (vec_14_fmt),
    .vec_out_bp        (vec_14_bp),
    .vec_out_mask      (vec_14_mask),
    .vec_out_flags     (vec_14_flags),
    .vec_out_carry     (vec_14_carry),
    .vec_out_data      (vec_14_data),
    .rel_in_early      (rel_13_early),
    .rel_in_valid      (rel_13_valid),
    .rel_in_data       (rel_13_data),
    .rel_out_early     (rel_14_early),
    .rel_out_valid     (rel_14_valid),
    .rel_out_data      (rel_14_data),
    .note_in_valid     (note_13_valid),
    .note_in_group     (note_13_group),
    .note_out_valid    (note_14_valid),
    .note_out_group    (note_14_group)
  );

  port_tile u_tile_15 (
    .clk_net           (clk_net),
    .rst_in_n          (tile_rst_n),
    .tile_index        (4'd15),
    .scan_en           (scan_en),
    .scan_in           ({scan_15_link, scan_in[15]}),
    .scan_out          ({unused_scan_15, scan_15_link}),
    .child_flit_valid  (child15_flit_valid),
    .child_flit_data   (child15_flit_data),
    .child_flit_credit (child15_flit_credit),
    .child_rel_valid   (child15_rel_valid),
    .child_rel_data    (child15_rel_data),
    .req_valid         (tile_req_valid[15]),
    .req_group         (tile_req_group[95:90]),
    .req_old_valid     (tile_req_old_valid[15]),
    .req_old_group     (tile_req_old_group[95:90]),
    .req_blocked       (tile_req_blocked[15]),
    .req_dup           (tile_req_dup[15]),
    .sweep_early       (sweep_early),
    .sweep_valid       (sweep_valid),
    .sweep_group       (sweep_group),
    .sweep_op          (sweep_op),
    .sweep_pgroup      (sweep_pgroup),
    .vec_in_early      (1'b0),
    .vec_in_valid      (1'b0),
    .vec_in_group      (6'd0),
    .vec_in_op         (3'd0),
    .vec_in_pgroup     (6'd0),
    .vec_in_has        (1'b0),
    .vec_in_fmt        (2'd0),
    .vec_in_bp         (7'd0),
    .vec_in_mask       (16'd0),
    .vec_in_flags      (3'd0),
    .vec_in_carry      (4'd0),
    .vec_in_data       (512'd0),
    .vec_out_early     (vec_15_early),
    .vec_out_valid     (vec_15_valid),
    .vec_out_group     (vec_15_group),
    .vec_out_op        (vec_15_op),
    .vec_out_pgroup    (vec_15_pgroup),
    .vec_out_has       (vec_15_has),
    .vec_out_fmt       (vec_15_fmt),
    .vec_out_bp        (vec_15_bp),
    .vec_out_mask      (vec_15_mask),
    .vec_out_flags     (vec_15_flags),
    .vec_out_carry     (vec_15_carry),
    .vec_out_data      (vec_15_data),
    .rel_in_early      (rel_14_early),
    .rel_in_valid      (rel_14_valid),
    .rel_in_data       (rel_14_data),
    .rel_out_early     (unused_rel_15_early),
    .rel_out_valid     (unused_rel_15_valid),
    .rel_out_data      (unused_rel_15_data),
    .note_in_valid     (note_14_valid),
    .note_in_group     (note_14_group),
    .note_out_valid    (unused_note_15_valid),
    .note_out_group    (unused_note_15_group)
  );

  // The flow stitches the top segments of chains 0 to 15 after each tile's
  // two chains and builds chain 16 from the pclk registers.
  wire unused_scan_in = scan_in[16];

  assign scan_out = 17'd0;

endmodule
