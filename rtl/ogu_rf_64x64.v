// Operand bank wrapper around the 64x64 masked 1R1W register file.
module ogu_rf_64x64 (
  input         clk,
  input         wen,
  input  [5:0]  waddr,
  input  [63:0] wdata,
  input  [63:0] wmask,
  input         ren,
  input  [5:0]  raddr,
  output [63:0] rdata
);

  fakeregfile_64x64 u_mem (
    .wclk      (clk),
    .rclk      (clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
