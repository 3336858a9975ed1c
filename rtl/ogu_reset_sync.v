// Two-flop reset synchronizer, asserted asynchronously and released on clk.
module ogu_reset_sync (
  input  clk,
  input  rst_n_in,
  output rst_n_out
);

  reg stage1;
  reg stage2;

  always @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign rst_n_out = stage2;

endmodule
