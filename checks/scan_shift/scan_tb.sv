// ============================================================================
// scan_tb.sv
// Scan shift testbench for traced gate-level chains
// ============================================================================

`timescale 1ns / 1ps

module scan_tb;

  // Chain count, cycles, lengths and polarities traced from the netlist
  `include "scan_chains.svh"

  localparam int WINDOW = 256;

  logic                shift_clock = 1'b0;
  logic [CHAINS-1:0]   scan_in     = '0;
  wire  [CHAINS-1:0]   scan_out;

  logic [CHAINS-1:0]   sent [CYCLES];
  logic [CHAINS-1:0]   seen [CYCLES];
  logic [31:0]         lfsr [CHAINS];

  // Device with scan_en high, resets released and every other input at 0
  `include "scan_dut.svh"

  always #1 shift_clock = ~shift_clock;

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Each chain gets its own pseudo-random sequence, so a chain that picks up
  // another chain's data fails as well. The output is sampled while the
  // clock is low, before the next bit is applied.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'hACE1_0001 + 32'h9E37_79B9 * chain;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      seen[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        scan_in[chain] = lfsr[chain][0];
      end
      sent[cycle] = scan_in;
      @(posedge shift_clock);
      @(negedge shift_clock);
    end

    check_chains();
    $finish;
  end

  // ==========================================================================
  // Check
  // ==========================================================================

  // Bit n at scan_out is bit n - LENGTH of scan_in, inverted when the chain
  // has an odd number of inversions.
  task automatic check_chains();
    int failed = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      int length  = LENGTHS[32*chain +: 32];
      int errors  = 0;
      int checked = 0;
      int first   = -1;

      if (length > 0) begin
        for (int cycle = length; cycle < CYCLES; cycle++) begin
          checked++;
          if (seen[cycle][chain] !== (sent[cycle - length][chain] ^ INVERTS[chain])) begin
            errors++;
            if (first < 0) first = cycle;
          end
        end
      end

      if (length > 0 && errors == 0 && checked >= length) begin
        $display("chain %0d: PASS, %0d flops, %s, %0d bits checked", chain, length,
                 INVERTS[chain] ? "inverted" : "true", checked);
      end else begin
        failed++;
        if (length == 0) begin
          $display("chain %0d: FAIL, no flops traced", chain);
        end else begin
          $display("chain %0d: FAIL, %0d flops, %0d of %0d bits wrong, first at cycle %0d", chain,
                   length, errors, checked, first);
        end
        explain(chain);
      end
    end

    if (failed == 0) begin
      $display("SCAN PASS: %0d chains, %0d cycles", CHAINS, CYCLES);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end
  endtask

  // Look for the input and the delay that the failing output follows
  task automatic explain(int chain);
    int found = 0;

    for (int source = 0; source < CHAINS; source++) begin
      for (int delay = 1; delay <= CYCLES - WINDOW; delay++) begin
        for (int invert = 0; invert < 2; invert++) begin
          int match = 1;
          for (int cycle = CYCLES - WINDOW; cycle < CYCLES && match; cycle++) begin
            if (seen[cycle][chain] !== (sent[cycle - delay][source] ^ invert[0])) match = 0;
          end
          if (match && found < 4) begin
            $display("chain %0d:   scan_out follows scan_in[%0d] after %0d cycles, %s", chain, source,
                     delay, invert ? "inverted" : "true");
            found++;
          end
        end
      end
    end
    if (found == 0) begin
      $display("chain %0d:   scan_out follows no scan_in over the last %0d cycles", chain, WINDOW);
    end
  endtask

endmodule
