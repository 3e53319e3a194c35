// ============================================================================
// tile_release.v
// Release register stage toward the child and outward
// ============================================================================

module tile_release (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          rel_in_early,
  input          rel_in_valid,
  input  [287:0] rel_in_data,
  output         rel_early,
  output         rel_valid,
  output [287:0] rel_data
);

  wire         data_clk;
  reg          early;
  reg          valid;
  reg  [287:0] data;

  always @(posedge clk) begin
    if (!rst_n) begin
      early <= 1'b0;
      valid <= 1'b0;
    end else begin
      early <= rel_in_early;
      valid <= rel_in_valid;
    end
  end

  ctn_clock_gate u_data_gate (
    .clk     (clk),
    .en      (early),
    .test_en (scan_en),
    .gclk    (data_clk)
  );

  always @(posedge data_clk) begin
    data <= rel_in_data;
  end

  assign rel_early = early;
  assign rel_valid = valid;
  assign rel_data = data;

endmodule
