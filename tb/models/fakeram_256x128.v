// Simulation model of the kit's 256x128 single-port SRAM macro.
module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [127:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [127:0] mem [0:255];
  integer row;

  // An unknown control or address with ce_in possibly high makes the read data unknown,
  // and the whole array too when a write is possible. Two-state simulators never take this branch.
  always @(posedge clk) begin
    if (ce_in !== 1'b0) begin
      if ((^{ce_in, we_in, addr_in}) === 1'bx) begin
        rd_out <= {128{1'bx}};
        if (we_in !== 1'b0) begin
          for (row = 0; row < 256; row = row + 1) begin
            mem[row] <= {128{1'bx}};
          end
        end
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
