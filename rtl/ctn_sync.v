// ============================================================================
// ctn_sync.v
// Two-stage synchronizer for a single bit
// ============================================================================

module ctn_sync (
  input      clk,
  input      rst_n,
  input      d,
  output     q
);

  reg stage1;
  reg stage2;

  always @(posedge clk) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= d;
      stage2 <= stage1;
    end
  end

  assign q = stage2;

endmodule
