// ============================================================================
// tile_notice.v
// Completion notice register on the outward chain
// ============================================================================

module tile_notice (
  input        clk,
  input        rst_n,
  input        note_in_valid,
  input  [5:0] note_in_group,
  output       note_valid,
  output [5:0] note_group
);

  reg       valid;
  reg [5:0] group;

  always @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= note_in_valid;
    end
  end

  // captured every cycle, used only with the valid
  always @(posedge clk) begin
    group <= note_in_group;
  end

  assign note_valid = valid;
  assign note_group = group;

endmodule
