// Metadata link, double metadata buffer and decoder into segment requests.
module ogu_meta (
  input              clk,
  input              core_rst,
  input              scan_en,

  input              smem_meta_valid,
  input  [63:0]      smem_meta_data,
  output reg         meta_ready,

  input              cfg_enable_next,
  input              cfg_format,
  input  [1:0]       cfg_swizzle,
  input  [6:0]       cfg_meta_rows_m1,

  input              retire_valid,
  input              retire_tile,
  input  [5:0]       queue_count,

  output reg         request_valid,
  output reg [2:0]   request_count,
  output reg [107:0] requests,

  output             meta_idle,
  output reg         count_meta_words
);

  // REQUEST FIELDS
  localparam WIDTH     = 27;
  localparam BANK      = 0;
  localparam NOBANK    = 2;
  localparam ROW       = 3;
  localparam SLOT      = 11;
  localparam MASK      = 13;
  localparam FIRST     = 21;
  localparam LAST      = 22;
  localparam TILE_LAST = 23;
  localparam TILE      = 24;
  localparam SWIZZLE   = 25;

  localparam QUEUE_DEPTH = 32;

  integer s;
  integer k;
  integer j;
  genvar b;

  // LINK INPUT
  wire       accept = smem_meta_valid & meta_ready;
  wire       input_gclk;
  reg        input_valid;
  reg [63:0] input_word;
  reg [6:0]  input_index;
  reg        input_tile;

  reg [6:0]  accept_index;
  reg        accept_tile;
  reg [1:0]  busy;
  reg [1:0]  tile_format;
  reg [3:0]  tile_swizzle;
  reg [13:0] tile_rows_m1;

  ogu_clock_gate u_input_gate (
    .clk     (clk),
    .enable  (accept),
    .reset   (core_rst),
    .scan_en (scan_en),
    .gclk    (input_gclk)
  );

  always @(posedge input_gclk) begin
    input_word <= smem_meta_data;
    input_index <= accept_index;
    input_tile <= accept_tile;
  end

  // Settings are taken with the first word of a tile
  wire       accept_first = accept_index == 7'd0;
  wire [6:0] accept_rows_m1 = accept_first ? cfg_meta_rows_m1 : tile_rows_m1[7*accept_tile +: 7];
  wire       accept_last = accept_index == accept_rows_m1;
  wire [6:0] accept_index_next = accept_last ? 7'd0 : accept_index + 7'd1;
  wire       accept_tile_next = accept_tile ^ accept_last;

  // Each tile's fields are written with constant selects. A variable part-select write is
  // read by Yosys as a shift with a negative offset, which Verilator evaluates wrongly.
  always @(posedge clk) begin
    if (accept && accept_first) begin
      if (accept_tile) begin
        tile_format[1] <= cfg_format;
        tile_swizzle[3:2] <= cfg_swizzle;
        tile_rows_m1[13:7] <= cfg_meta_rows_m1;
      end else begin
        tile_format[0] <= cfg_format;
        tile_swizzle[1:0] <= cfg_swizzle;
        tile_rows_m1[6:0] <= cfg_meta_rows_m1;
      end
    end
  end

  // INPUT BUFFER
  wire       fill;
  reg [1:0]  fifo_count;
  reg        fifo_read;
  reg        fifo_write;
  wire [143:0] fifo_flat;
  wire [71:0] input_entry = {input_tile, input_index, input_word};
  wire [71:0] fifo_head = fifo_read ? fifo_flat[143:72] : fifo_flat[71:0];
  wire [71:0] head_entry = (fifo_count != 2'd0) ? fifo_head : input_entry;
  wire        head_valid = (fifo_count != 2'd0) | input_valid;
  wire [63:0] head_word = head_entry[63:0];
  wire [6:0]  head_index = head_entry[70:64];
  wire        head_tile = head_entry[71];
  wire        push = input_valid & ~(fill & (fifo_count == 2'd0));
  wire        pop = fill & (fifo_count != 2'd0);

  generate
    for (b = 0; b < 2; b = b + 1) begin : gen_fifo
      wire       gclk;
      reg [71:0] entry;

      ogu_clock_gate u_gate (
        .clk     (clk),
        .enable  (push & (fifo_write == b)),
        .reset   (core_rst),
        .scan_en (scan_en),
        .gclk    (gclk)
      );

      always @(posedge gclk) begin
        entry <= input_entry;
      end

      assign fifo_flat[72*b +: 72] = entry;
    end
  endgenerate

  // Ready allows for one more word already on its way
  wire [2:0] held = {1'b0, fifo_count} + {2'b00, input_valid} + {2'b00, meta_ready} - {2'b00, fill};
  wire       room = held <= 3'd1;
  wire [1:0] busy_clear = {2{retire_valid}} & {retire_tile, ~retire_tile};
  // The link's valid arrives late, so both outcomes are formed from registers and valid only picks one
  wire [1:0] busy_idle = busy & ~busy_clear;
  wire [1:0] busy_taken = (busy | ({2{accept_first}} & {accept_tile, ~accept_tile})) & ~busy_clear;
  wire       blocked_idle = accept_first & busy_idle[accept_tile];
  wire       blocked_taken = (accept_index_next == 7'd0) & busy_taken[accept_tile_next];
  wire       blocked = accept ? blocked_taken : blocked_idle;
  wire [1:0] busy_next = accept ? busy_taken : busy_idle;

  always @(posedge clk) begin
    if (core_rst) begin
      meta_ready <= 1'b0;
      input_valid <= 1'b0;
      accept_index <= 7'd0;
      accept_tile <= 1'b0;
      busy <= 2'b00;
      fifo_count <= 2'd0;
      fifo_read <= 1'b0;
      fifo_write <= 1'b0;
      count_meta_words <= 1'b0;
    end else begin
      meta_ready <= room & ~blocked & cfg_enable_next;
      input_valid <= accept;
      count_meta_words <= input_valid;
      busy <= busy_next;
      if (accept) begin
        accept_index <= accept_index_next;
        accept_tile <= accept_tile_next;
      end
      fifo_count <= fifo_count + {1'b0, push} - {1'b0, pop};
      if (push) begin
        fifo_write <= ~fifo_write;
      end
      if (pop) begin
        fifo_read <= ~fifo_read;
      end
    end
  end

  // BUFFER WRITE DATA
  // The buffers take their write data from a register loaded with the next link head, so that nothing
  // but the hold buffers lies between a register and the macro data pins. The head kept or the head after
  // a fill comes from registers, and the word on the link replaces it only when it becomes the head. The
  // link's valid is the last select, because its input budget leaves the least time.
  wire [63:0] head_kept = head_valid ? head_word : input_word;
  wire [63:0] fifo_second = fifo_read ? fifo_flat[63:0] : fifo_flat[135:72];
  wire [63:0] head_after_fill = (fifo_count == 2'd2) ? fifo_second : input_word;
  wire        link_kept = ~head_valid;
  wire        link_after_fill = (fifo_count != 2'd2) & ~((fifo_count == 2'd1) & input_valid);
  wire [63:0] head_registered = fill ? head_after_fill : head_kept;
  wire        take_link = accept & (fill ? link_after_fill : link_kept);
  reg  [63:0] write_word;

  always @(posedge clk) begin
    write_word <= take_link ? smem_meta_data : head_registered;
  end

  // BUFFER ARBITRATION
  reg  [7:0] written [0:1];
  reg        decode_tile;
  reg  [6:0] decode_index;
  reg        stage1_valid;
  reg        stage2_valid;

  wire [6:0] decode_rows_m1 = tile_rows_m1[7*decode_tile +: 7];
  wire       decode_last = decode_index == decode_rows_m1;
  wire [7:0] inflight = {5'd0, stage1_valid, 2'b00} + {5'd0, stage2_valid, 2'b00} + (request_valid ? {5'd0, request_count} : 8'd0);
  wire       space = {2'b00, queue_count} + inflight + 8'd4 <= QUEUE_DEPTH;
  wire       stored = {1'b0, decode_index} < written[decode_tile];
  wire       read = stored & space;
  wire       same_buffer = head_valid & (head_tile == decode_tile);
  wire       bypass = ~stored & space & same_buffer & (head_index == decode_index);

  // A read wins the port, so the link waits while the decoder catches up
  assign fill = head_valid & ~(read & same_buffer);

  wire issue = read | bypass;

  always @(posedge clk) begin
    if (core_rst) begin
      written[0] <= 8'd0;
      written[1] <= 8'd0;
      decode_tile <= 1'b0;
      decode_index <= 7'd0;
    end else begin
      for (j = 0; j < 2; j = j + 1) begin
        if (issue && decode_last && decode_tile == j[0]) begin
          written[j] <= 8'd0;
        end else if (fill && head_tile == j[0]) begin
          written[j] <= written[j] + 8'd1;
        end
      end
      if (issue) begin
        decode_index <= decode_last ? 7'd0 : decode_index + 7'd1;
        decode_tile <= decode_tile ^ decode_last;
      end
    end
  end

  // METADATA BUFFERS
  wire [63:0] buffer_data [0:1];

  generate
    for (b = 0; b < 2; b = b + 1) begin : gen_buffer
      wire write = fill & (head_tile == b);
      wire enable = write | (read & (decode_tile == b));

      ogu_sram_128x64 u_buffer (
        .clk   (clk),
        .ce    (enable),
        .we    (write),
        .addr  (write ? head_index : decode_index),
        .wdata (write_word),
        .rdata (buffer_data[b])
      );
    end
  endgenerate

  // READ PIPELINE
  wire       stage1_gclk;
  wire       stage2_gclk;
  reg        stage1_load;                  // a word can be at the link head
  reg        stage1_bypass;
  reg        stage1_tile;
  reg        stage1_tile_last;
  reg [63:0] stage1_word;
  reg        stage2_tile;
  reg        stage2_tile_last;
  reg [63:0] word;

  // The stage 1 word is used only after a bypass, so its gate opens on a registered superset of bypass
  // rather than on bypass itself, which arrives too late for the gate.
  ogu_clock_gate u_stage1_gate (
    .clk     (clk),
    .enable  (stage1_load),
    .reset   (core_rst),
    .scan_en (scan_en),
    .gclk    (stage1_gclk)
  );

  always @(posedge stage1_gclk) begin
    stage1_word <= head_word;
  end

  ogu_clock_gate u_stage2_gate (
    .clk     (clk),
    .enable  (stage1_valid),
    .reset   (core_rst),
    .scan_en (scan_en),
    .gclk    (stage2_gclk)
  );

  always @(posedge stage2_gclk) begin
    word <= stage1_bypass ? stage1_word : buffer_data[stage1_tile];
  end

  always @(posedge clk) begin
    stage1_bypass <= bypass;
    stage1_tile <= decode_tile;
    stage1_tile_last <= decode_last;
    stage2_tile <= stage1_tile;
    stage2_tile_last <= stage1_tile_last;
  end

  always @(posedge clk) begin
    if (core_rst) begin
      stage1_load <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_load <= accept | head_valid;
      stage1_valid <= issue;
      stage2_valid <= stage1_valid;
    end
  end

  // DECODE
  wire        format = tile_format[stage2_tile];
  wire [1:0]  swizzle = tile_swizzle[2*stage2_tile +: 2];
  wire [31:0] bitmap = format ? {word[55:48], word[39:32], word[23:16], word[7:0]} :
                                {word[39:32], word[31:24], word[15:8], word[7:0]};
  wire [31:0] coordinate = format ? {word[63:56], word[47:40], word[31:24], word[15:8]} :
                                    {word[47:40], word[47:40], word[23:16], word[23:16]};

  reg [WIDTH-1:0] segment [0:3];
  reg [3:0]       present;
  reg [2:0]       rank [0:3];
  reg [2:0]       count;
  reg [WIDTH-1:0] packed_request [0:3];

  always @* begin
    count = 3'd0;
    for (s = 0; s < 4; s = s + 1) begin
      present[s] = |bitmap[8*s +: 8];
      rank[s] = count;
      count = count + {2'b00, present[s]};
      segment[s] = {WIDTH{1'b0}};
      segment[s][BANK +: 2] = s[1:0] + coordinate[8*s +: 2];
      segment[s][ROW +: 8] = coordinate[8*s +: 8];
      segment[s][SLOT +: 2] = s[1:0];
      segment[s][MASK +: 8] = bitmap[8*s +: 8];
      segment[s][FIRST] = rank[s] == 3'd0;
      segment[s][TILE] = stage2_tile;
      segment[s][SWIZZLE +: 2] = swizzle;
    end
    for (k = 0; k < 4; k = k + 1) begin
      packed_request[k] = {WIDTH{1'b0}};
      for (s = 0; s < 4; s = s + 1) begin
        if (present[s] && rank[s] == k[2:0]) begin
          packed_request[k] = packed_request[k] | segment[s];
        end
      end
      packed_request[k][LAST] = count == k[2:0] + 3'd1;
      packed_request[k][TILE_LAST] = (count == k[2:0] + 3'd1) & stage2_tile_last;
    end

    // An all-zero bitmap still makes one request, which writes the row as zeros
    if (count == 3'd0) begin
      packed_request[0][NOBANK] = 1'b1;
      packed_request[0][FIRST] = 1'b1;
      packed_request[0][LAST] = 1'b1;
      packed_request[0][TILE_LAST] = stage2_tile_last;
      packed_request[0][TILE] = stage2_tile;
      packed_request[0][SWIZZLE +: 2] = swizzle;
    end
  end

  // REQUEST REGISTER
  wire request_gclk;

  ogu_clock_gate u_request_gate (
    .clk     (clk),
    .enable  (stage2_valid),
    .reset   (core_rst),
    .scan_en (scan_en),
    .gclk    (request_gclk)
  );

  always @(posedge request_gclk) begin
    requests <= {packed_request[3], packed_request[2], packed_request[1], packed_request[0]};
    request_count <= (count == 3'd0) ? 3'd1 : count;
  end

  always @(posedge clk) begin
    if (core_rst) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= stage2_valid;
    end
  end

  assign meta_idle = (busy == 2'b00) & ~input_valid & (fifo_count == 2'd0) & ~stage1_valid & ~stage2_valid & ~request_valid;

endmodule
