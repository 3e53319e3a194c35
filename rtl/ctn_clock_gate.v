// ============================================================================
// ctn_clock_gate.v
// Integrated clock gate wrapper
// ============================================================================

module ctn_clock_gate (
  input  clk,
  input  en,
  input  test_en,
  output gclk
);

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (en),
    .SE   (test_en),
    .GCLK (gclk)
  );

endmodule
