// Four-state model of the LVT clock-gate cell used by ogu_clock_gate.
// The kit's behavioural library holds only the RVT cell ICGx1_ASAP7_75t_R, and the LVT cell has the
// same Liberty function (GCLK = CLK and a latch of ENA or SE that is open while CLK is low), so the
// LVT name is mapped onto the kit's RVT model, which is read in place.
module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  wire cell_gclk;

  ICGx1_ASAP7_75t_R u_cell (
    .GCLK (cell_gclk),
    .ENA  (ENA),
    .SE   (SE),
    .CLK  (CLK)
  );

  // An unknown gated clock is driven low. An RTL flop takes a 0-to-X change of its clock as a rising
  // edge, so an unknown enable in reset would clock in the reset and hide a gate that is closed in
  // silicon. Driven low, the register keeps its unknown content unless the enable is known high.
  assign GCLK = (cell_gclk === 1'bx) ? 1'b0 : cell_gclk;

endmodule
