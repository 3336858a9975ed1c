// Clock gate around the kit ICG cell, held open during its domain's reset.
module ogu_clock_gate (
  input  clk,
  input  enable,
  input  reset,
  input  scan_en,
  output gclk
);

  // Open during reset so gated registers take their synchronous reset
  wire open = enable | reset;

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (open),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
