// ============================================================================
// four_state_tb.sv
// Unknown-value check of the node outputs after reset
// ============================================================================

`timescale 1ps / 1ps

module four_state_tb;

  localparam int NET_HIGH_PS      = 455;
  localparam int NET_LOW_PS       = 454;
  localparam int PCLK_HALF_PS     = 5000;
  localparam int PCLK_OFFSET_PS   = 1234;
  localparam int NET_RESET_CYCLES = 8;
  localparam int APB_RESET_CYCLES = 4;
  localparam int NET_CYCLES       = 700;
  localparam int NET_ALONE_AT     = 300;
  localparam int APB_ALONE_AT     = 500;
  localparam int TIME_OUT_PS      = 2_000_000;

  logic clk_net     = 1'b0;
  logic pclk        = 1'b0;
  logic rst_net_n   = 1'b0;
  logic apb_presetn = 1'b0;

  // Inputs held at 0, outputs, instance and the generated checks
  `include "four_state_ports.svh"

  int net_cycle  = 0;
  int pclk_cycle = 0;
  bit done       = 1'b0;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  always begin
    #NET_LOW_PS  clk_net = 1'b1;
    #NET_HIGH_PS clk_net = 1'b0;
  end

  initial begin
    #PCLK_OFFSET_PS;
    forever #PCLK_HALF_PS pclk = ~pclk;
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Both resets from time 0 for their minimum lengths, then rst_net_n alone
  // and apb_presetn alone while the other side runs on.
  initial begin
    repeat (NET_RESET_CYCLES) @(posedge clk_net);
    rst_net_n <= 1'b1;

    wait (net_cycle == NET_ALONE_AT);
    @(posedge clk_net);
    rst_net_n <= 1'b0;
    repeat (NET_RESET_CYCLES) @(posedge clk_net);
    rst_net_n <= 1'b1;
  end

  initial begin
    repeat (APB_RESET_CYCLES) @(posedge pclk);
    apb_presetn <= 1'b1;

    wait (net_cycle == APB_ALONE_AT);
    @(posedge pclk);
    apb_presetn <= 1'b0;
    repeat (APB_RESET_CYCLES) @(posedge pclk);
    apb_presetn <= 1'b1;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Cycle 1 follows the first edge at which the reset is sampled high. The
  // outputs are sampled in the middle of each cycle.
  initial begin
    wait (rst_net_n);
    @(posedge clk_net);
    for (net_cycle = 1; net_cycle <= NET_CYCLES; net_cycle++) begin
      @(negedge clk_net);
      check_clk_net(net_cycle);
      @(posedge clk_net);
    end
    done = 1'b1;
  end

  initial begin
    wait (apb_presetn);
    @(posedge pclk);
    forever begin
      pclk_cycle++;
      @(negedge pclk);
      check_pclk(pclk_cycle);
      @(posedge pclk);
    end
  end

  initial begin
    int failed;
    int control_count;

    fork
      wait (done);
      #TIME_OUT_PS;
    join_any

    if (!done) begin
      $display("FOUR-STATE FAIL: time-out at %0t ps in clk_net cycle %0d", $time, net_cycle);
    end else if (pclk_cycle < 2) begin
      $display("FOUR-STATE FAIL: pclk ran only %0d cycles", pclk_cycle);
    end else begin
      report_checks(failed, control_count);
      if (failed == 0) begin
        $display("FOUR-STATE PASS: %0d outputs checked, %0d of them control, over %0d clk_net and %0d pclk cycles",
                 CHECKED, control_count, NET_CYCLES, pclk_cycle);
      end else begin
        $display("FOUR-STATE FAIL: %0d of %0d outputs unknown after reset", failed, CHECKED);
      end
    end
    $finish;
  end

endmodule
