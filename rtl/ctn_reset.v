// ============================================================================
// ctn_reset.v
// Reset stages, initialisation pass and tile reset
// ============================================================================

module ctn_reset (
  input        clk,
  input        rst_net_n,
  input        scan_en,
  output       rst_n,
  output       init_active,
  output [5:0] init_index,
  output       init_done,
  output       tile_rst_n,
  output       node_ready,
  output       credit_open,
  output       event_tick
);

  reg       stage1_n;
  reg       stage2_n;
  reg [5:0] init_count;
  reg       init_done_q;
  reg       ready_q;
  reg [3:0] tick_count;
  wire      init_clk;

  // reset stages
  always @(posedge clk) begin
    stage1_n <= rst_net_n;
    stage2_n <= stage1_n;
  end

  // initialisation pass, one group per cycle
  ctn_clock_gate u_cg_init (
    .clk     (clk),
    .en      (~init_done_q | ~stage2_n),
    .test_en (scan_en),
    .gclk    (init_clk)
  );

  always @(posedge init_clk) begin
    if (!stage2_n) begin
      init_count  <= 6'd0;
      init_done_q <= 1'b0;
    end else begin
      init_count <= init_count + 6'd1;
      if (init_count == 6'd63) begin
        init_done_q <= 1'b1;
      end
    end
  end

  // The ready flag is cleared from stage 1, one cycle ahead of the event
  // toggles, so that the APB side masks the toggle changes made by reset.
  always @(posedge clk) begin
    if (!stage1_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= init_done_q;
    end
  end

  // Event toggles may change only on this tick, once in 16 cycles, so that
  // each change lasts longer than a pclk period and is never undone before
  // the APB side has sampled it.
  always @(posedge clk) begin
    if (!stage2_n) begin
      tick_count <= 4'd0;
    end else begin
      tick_count <= tick_count + 4'd1;
    end
  end

  assign rst_n       = stage2_n;
  assign init_active = stage2_n & ~init_done_q;
  assign init_index  = init_count;
  assign init_done   = init_done_q;
  assign tile_rst_n  = stage2_n & init_done_q;
  assign node_ready  = ready_q;
  assign event_tick  = (tick_count == 4'd15);

  // Parent credits count from the fourth cycle after the pin is sampled high,
  // when the pass counter reaches 2.
  assign credit_open = init_done_q | (|init_count[5:1]);

endmodule
