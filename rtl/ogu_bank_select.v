// Staging bank reservation for tile writes and per-bank address and enable selection.
module ogu_bank_select (
  input         clk,
  input         core_rst,

  input         beat_waiting,
  input         window_full,
  input  [7:0]  write_row,
  input  [3:0]  read_enable,
  input  [31:0] read_address,

  output        reserve_next,
  output reg    reserve,
  output reg    write_active,

  output [3:0]  bank_enable,
  output        bank_write,
  output [31:0] bank_address
);

  genvar b;

  // DECISION
  // In this revision a waiting beat always takes the banks, and window_full is not used.
  assign reserve_next = beat_waiting;

  always @(posedge clk) begin
    if (core_rst) begin
      reserve <= 1'b0;
      write_active <= 1'b0;
    end else begin
      reserve <= reserve_next;
      write_active <= reserve;
    end
  end

  // BANK PINS
  assign bank_write = write_active;

  generate
    for (b = 0; b < 4; b = b + 1) begin : gen_bank
      assign bank_enable[b] = write_active | read_enable[b];
      assign bank_address[8*b +: 8] = write_active ? write_row : read_address[8*b +: 8];
    end
  endgenerate

endmodule
