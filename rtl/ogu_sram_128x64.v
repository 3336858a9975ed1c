// Metadata buffer wrapper around the 128x64 single-port macro.
module ogu_sram_128x64 (
  input         clk,
  input         ce,
  input         we,
  input  [6:0]  addr,
  input  [63:0] wdata,
  output [63:0] rdata
);

  fakeram7_128x64 u_mem (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
