// ============================================================================
// icg_model.v
// Simulation model of the kit's clock-gate cell for own runs
// ============================================================================

// Used only by the project's own simulations outside signoff, which supplies
// the kit's cells itself. Latch transparent while CLK is low.
module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
