// Tile link, input buffer, row swizzle and the four staging banks with their read registers.
module ogu_stage (
  input              clk,
  input              core_rst,
  input              scan_en,

  input              smem_tile_valid,
  input  [7:0]       smem_tile_row,
  input  [511:0]     smem_tile_data,
  output reg         tile_ready,

  input              cfg_enable_next,
  input  [7:0]       cfg_tile_rows_m1,
  input              retire_valid,

  output             beat_waiting,
  input              reserve_next,
  input              reserve,
  input              write_active,
  output [7:0]       write_row,

  input  [3:0]       bank_enable,
  input              bank_write,
  input  [31:0]      bank_address,

  output reg         stage_tile,
  output reg [8:0]   written_count,
  output [511:0]     read_data,

  output             stage_idle,
  output reg         count_beats_written,
  output reg         count_beats_dropped
);

  genvar b;

  // LINK INPUT
  wire        accept = smem_tile_valid & tile_ready;
  wire        input_gclk;
  reg         input_valid;
  reg [7:0]   input_row;
  reg [511:0] input_data;

  ogu_clock_gate u_input_gate (
    .clk     (clk),
    .enable  (accept),
    .reset   (core_rst),
    .scan_en (scan_en),
    .gclk    (input_gclk)
  );

  always @(posedge input_gclk) begin
    input_row <= smem_tile_row;
    input_data <= smem_tile_data;
  end

  // ROW CHECK
  reg  [7:0] expected_row;
  reg  [7:0] tile_rows_m1;
  wire       good = input_valid & (input_row == expected_row);
  wire       tile_end = input_row == ((expected_row == 8'd0) ? cfg_tile_rows_m1 : tile_rows_m1);

  always @(posedge clk) begin
    if (core_rst) begin
      expected_row <= 8'd0;
      tile_rows_m1 <= 8'd0;
    end else if (good) begin
      expected_row <= tile_end ? 8'd0 : input_row + 8'd1;
      if (expected_row == 8'd0) begin
        tile_rows_m1 <= cfg_tile_rows_m1;
      end
    end
  end

  // ROW SWIZZLE
  // Quarter q of row r goes to bank (q + r) mod 4
  reg [511:0] swizzled;

  always @* begin
    case (input_row[1:0])
      2'd1:    swizzled = {input_data[383:0], input_data[511:384]};
      2'd2:    swizzled = {input_data[255:0], input_data[511:256]};
      2'd3:    swizzled = {input_data[127:0], input_data[511:128]};
      default: swizzled = input_data;
    endcase
  end

  // INPUT BUFFER
  reg  [1:0]   count;
  wire         push = good;
  wire         pop = write_active;
  wire         load_first = (pop & (count == 2'd2)) | (push & ((count == 2'd0) | ((count == 2'd1) & pop)));
  wire         load_second = push & (((count == 2'd1) & ~pop) | ((count == 2'd2) & pop));
  wire         first_gclk;
  wire         second_gclk;
  reg  [511:0] first_data;
  reg  [511:0] second_data;
  reg  [7:0]   first_row;
  reg  [7:0]   second_row;
  reg          first_end;                // last row of its tile
  reg          second_end;

  ogu_clock_gate u_first_gate (
    .clk     (clk),
    .enable  (load_first),
    .reset   (core_rst),
    .scan_en (scan_en),
    .gclk    (first_gclk)
  );

  ogu_clock_gate u_second_gate (
    .clk     (clk),
    .enable  (load_second),
    .reset   (core_rst),
    .scan_en (scan_en),
    .gclk    (second_gclk)
  );

  always @(posedge first_gclk) begin
    first_data <= count[1] ? second_data : swizzled;
    first_row <= count[1] ? second_row : input_row;
    first_end <= count[1] ? second_end : tile_end;
  end

  always @(posedge second_gclk) begin
    second_data <= swizzled;
    second_row <= input_row;
    second_end <= tile_end;
  end

  // NEXT BEAT FOR THE BANKS
  // Beats already given the banks sit at the front of the buffer
  wire [1:0] committed = {1'b0, write_active} + {1'b0, reserve};
  wire       from_buffer = committed < count;
  wire       candidate_valid = from_buffer | ((committed == count) & good);
  wire [7:0] candidate_row = from_buffer ? (committed[0] ? second_row : first_row) : input_row;
  reg        pending_retire;

  // Row 0 of a tile waits until the previous tile has retired
  assign beat_waiting = candidate_valid & ~((candidate_row == 8'd0) & pending_retire);
  assign write_row = first_row;

  // READY
  wire [2:0] incoming = {1'b0, count} + {2'b00, good} + {2'b00, tile_ready};
  wire [2:0] leaving = {2'b00, write_active} + {2'b00, reserve} + {2'b00, reserve_next};
  wire       room = incoming <= leaving + 3'd1;

  always @(posedge clk) begin
    if (core_rst) begin
      tile_ready <= 1'b0;
      input_valid <= 1'b0;
      count <= 2'd0;
      pending_retire <= 1'b0;
      stage_tile <= 1'b1;
      written_count <= 9'd0;
      count_beats_written <= 1'b0;
      count_beats_dropped <= 1'b0;
    end else begin
      tile_ready <= room & cfg_enable_next;
      input_valid <= accept;
      count <= count + {1'b0, push} - {1'b0, pop};
      if (reserve_next && candidate_row == 8'd0) begin
        pending_retire <= 1'b1;
      end else if (retire_valid) begin
        pending_retire <= 1'b0;
      end
      // The last row of a tile sets the count to its maximum, so that a request for a row at or above
      // TILE_ROWS still enters the window
      if (write_active) begin
        written_count <= first_end ? 9'h100 : {1'b0, first_row} + 9'd1;
        if (first_row == 8'd0) begin
          stage_tile <= ~stage_tile;
        end
      end
      count_beats_written <= write_active;
      count_beats_dropped <= input_valid & ~good;
    end
  end

  // STAGING BANKS
  generate
    for (b = 0; b < 4; b = b + 1) begin : gen_bank
      wire [127:0] bank_data;
      wire         read_gclk;
      reg          read_pending;
      reg  [127:0] read_register;

      ogu_sram_256x128 u_bank (
        .clk   (clk),
        .ce    (bank_enable[b]),
        .we    (bank_write),
        .addr  (bank_address[8*b +: 8]),
        .wdata (first_data[128*b +: 128]),
        .rdata (bank_data)
      );

      always @(posedge clk) begin
        if (core_rst) begin
          read_pending <= 1'b0;
        end else begin
          read_pending <= bank_enable[b] & ~bank_write;
        end
      end

      ogu_clock_gate u_read_gate (
        .clk     (clk),
        .enable  (read_pending),
        .reset   (core_rst),
        .scan_en (scan_en),
        .gclk    (read_gclk)
      );

      always @(posedge read_gclk) begin
        read_register <= bank_data;
      end

      assign read_data[128*b +: 128] = read_register;
    end
  endgenerate

  assign stage_idle = ~input_valid & (count == 2'd0) & ~pending_retire & (expected_row == 8'd0);

endmodule
