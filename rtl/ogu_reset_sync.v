// Two-flop reset synchronizer that times both edges of its reset input to clk.
module ogu_reset_sync (
  input  clk,
  input  rst_n_in,
  output rst_n_out
);

  reg stage1;
  reg stage2;

  // Assertion is registered like release, so every flop of the domain enters reset at the same edge
  always @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  assign rst_n_out = stage2;

endmodule
