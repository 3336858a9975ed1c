// Clock-gate cell for the shift simulation, which Liberty reading leaves out.
module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg enabled;

  // Latch open while CLK is low
  always @(*)
    if (!CLK)
      enabled = ENA | SE;

  assign GCLK = CLK & enabled;

endmodule
