// Operand banks with their write transport registers and the tensor-core read port.
module ogu_opnd #(
  parameter LANES = 32
) (
  input              clk,
  input              core_rst,
  input              core_rst_n,
  input              scan_en,

  input              write_valid,
  input  [511:0]     write_data,
  input  [LANES-1:0] write_lanes,
  input  [5:0]       write_row,

  input              tc_rd_en,
  input  [5:0]       tc_rd_addr,
  output [511:0]     tc_rd_data
);

  localparam LANE_BITS = 512 / LANES;

  genvar b;
  genvar l;

  // TRANSPORT
  wire             transport_gclk;
  reg              transport_valid;
  reg  [511:0]     transport_data;
  reg  [LANES-1:0] transport_lanes;
  reg  [5:0]       transport_row;
  wire [511:0]     transport_mask;

  ogu_clock_gate u_transport_gate (
    .clk     (clk),
    .enable  (write_valid),
    .reset   (core_rst),
    .scan_en (scan_en),
    .gclk    (transport_gclk)
  );

  always @(posedge transport_gclk) begin
    transport_data <= write_data;
    transport_lanes <= write_lanes;
    transport_row <= write_row;
  end

  always @(posedge clk) begin
    if (core_rst) begin
      transport_valid <= 1'b0;
    end else begin
      transport_valid <= write_valid;
    end
  end

  generate
    for (l = 0; l < LANES; l = l + 1) begin : gen_lane
      assign transport_mask[LANE_BITS*l +: LANE_BITS] = {LANE_BITS{transport_lanes[l]}};
    end
  endgenerate

  // READ PORT
  // The address pins take tc_rd_addr directly, and tc_rd_en counts only outside reset.
  wire         read_enable = tc_rd_en & core_rst_n;
  wire [511:0] bank_data;
  wire         read_gclk;
  reg          read_valid;
  reg  [511:0] read_register;

  // OPERAND BANKS
  generate
    for (b = 0; b < 8; b = b + 1) begin : gen_bank
      ogu_rf_64x64 u_bank (
        .clk   (clk),
        .wen   (transport_valid & (|transport_lanes[b*LANES/8 +: LANES/8])),
        .waddr (transport_row),
        .wdata (transport_data[64*b +: 64]),
        .wmask (transport_mask[64*b +: 64]),
        .ren   (read_enable),
        .raddr (tc_rd_addr),
        .rdata (bank_data[64*b +: 64])
      );
    end
  endgenerate

  always @(posedge clk) begin
    if (core_rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_enable;
    end
  end

  ogu_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (read_valid),
    .reset   (core_rst),
    .scan_en (scan_en),
    .gclk    (read_gclk)
  );

  // The synchronous clear is what holds tc_rd_data at zero through a core reset
  always @(posedge read_gclk) begin
    if (core_rst) begin
      read_register <= 512'd0;
    end else begin
      read_register <= bank_data;
    end
  end

  assign tc_rd_data = read_register;

endmodule
