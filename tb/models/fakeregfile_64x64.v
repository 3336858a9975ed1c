// Simulation model of the kit's 64x64 register file with one read and one bit-masked write port.
module fakeregfile_64x64 (
  output reg [63:0] rdata_out,
  input      [5:0]  raddr_in,
  input             ren_in,
  input             rclk,
  input      [63:0] wdata_in,
  input      [5:0]  waddr_in,
  input             wen_in,
  input             wclk,
  input      [63:0] wmask_in
);

  reg [63:0] mem [0:63];
  integer row;

  // WRITE PORT
  // An unknown enable or address with wen_in possibly high makes the whole array unknown.
  // Two-state simulators never take this branch.
  always @(posedge wclk) begin
    if (wen_in !== 1'b0) begin
      if ((^{wen_in, waddr_in}) === 1'bx) begin
        for (row = 0; row < 64; row = row + 1) begin
          mem[row] <= {64{1'bx}};
        end
      end else begin
        mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      end
    end
  end

  // READ PORT
  // A read of the row written at the same edge returns the old content.
  always @(posedge rclk) begin
    if (ren_in !== 1'b0) begin
      if ((^{ren_in, raddr_in}) === 1'bx) begin
        rdata_out <= {64{1'bx}};
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end
  end

endmodule
