// ============================================================================
// ctn_ram_1r1w_64x64.v
// Wrapper for the 64x64 register-file macro
// ============================================================================

module ctn_ram_1r1w_64x64 (
  input         clk,
  input         ren,
  input  [5:0]  raddr,
  output [63:0] rdata,
  input         wen,
  input  [5:0]  waddr,
  input  [63:0] wdata
);

  // write mask tied high: every write replaces the whole word
  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}})
  );

endmodule
