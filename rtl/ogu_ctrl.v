// AXI4-Lite slave on axi_clk with the configuration registers and counters on clk.
module ogu_ctrl (
  input         clk,
  input         core_rst,
  input         axi_clk,
  input         axi_rst,
  input         axi_rst_n,                 // raw port, for the output gates only
  input         scan_en,

  input         s_axil_awvalid,
  output        s_axil_awready,
  input  [11:0] s_axil_awaddr,
  input  [2:0]  s_axil_awprot,
  input         s_axil_wvalid,
  output        s_axil_wready,
  input  [31:0] s_axil_wdata,
  input  [3:0]  s_axil_wstrb,
  output        s_axil_bvalid,
  input         s_axil_bready,
  output [1:0]  s_axil_bresp,
  input         s_axil_arvalid,
  output        s_axil_arready,
  input  [11:0] s_axil_araddr,
  input  [2:0]  s_axil_arprot,
  output        s_axil_rvalid,
  input         s_axil_rready,
  output [31:0] s_axil_rdata,
  output [1:0]  s_axil_rresp,

  output        cfg_enable_next,           // CONTROL.ENABLE after this edge
  output        cfg_format,
  output [1:0]  cfg_swizzle,
  output [7:0]  cfg_tile_rows_m1,
  output [6:0]  cfg_meta_rows_m1,

  input         status_online,
  input         status_idle,
  input  [6:0]  status_credits,

  input         count_rows_issued,
  input         count_beats_written,
  input         count_beats_dropped,
  input         count_conflict,
  input         count_window_full,
  input         count_credit_stall,
  input         count_meta_words
);

  // REGISTER MAP (word addresses)
  localparam [9:0] ADDR_ID            = 10'h000;
  localparam [9:0] ADDR_CONFIG        = 10'h001;
  localparam [9:0] ADDR_GEOMETRY      = 10'h002;
  localparam [9:0] ADDR_STATUS        = 10'h003;
  localparam [9:0] ADDR_COUNTER_CLEAR = 10'h004;
  localparam [9:0] ADDR_CONTROL       = 10'h005;
  localparam [9:0] ADDR_COUNTER_FIRST = 10'h008;
  localparam [9:0] ADDR_COUNTER_LAST  = 10'h00E;

  localparam [31:0] ID_VALUE = 32'h4F475501;
  localparam [1:0]  RESP_OKAY   = 2'b00;
  localparam [1:0]  RESP_SLVERR = 2'b10;
  localparam        COUNTERS = 7;

  function mapped;
    input [9:0] word;
    begin
      mapped = (word <= ADDR_CONTROL) | ((word >= ADDR_COUNTER_FIRST) & (word <= ADDR_COUNTER_LAST));
    end
  endfunction

  // AXI DOMAIN, WRITE CHANNEL
  reg        awready_q;
  reg        wready_q;
  reg        bvalid_q;
  reg [1:0]  bresp_q;
  reg        address_held;
  reg        data_held;
  reg        write_pending;                // write offered to the clk domain
  reg [9:0]  write_word;
  reg [31:0] write_data;
  reg [3:0]  write_strobe;
  reg        write_done;                   // clk domain copy of write_pending

  // Handshakes use the registered readies and valids, never the gated ports. The raw reset changes
  // between edges, so a gated port value could reach some flops of a handshake and not others.
  wire aw_fire = s_axil_awvalid & awready_q;
  wire w_fire  = s_axil_wvalid & wready_q;
  wire b_fire  = bvalid_q & s_axil_bready;

  wire write_launch = (address_held | aw_fire) & (data_held | w_fire) & ~write_pending & ~bvalid_q;
  wire write_finish = write_pending & write_done;

  wire address_held_next  = ~b_fire & (address_held | aw_fire);
  wire data_held_next     = ~b_fire & (data_held | w_fire);
  wire write_pending_next = write_launch | (write_pending & ~write_done);
  wire bvalid_next        = write_finish | (bvalid_q & ~b_fire);
  wire write_busy_next    = write_pending_next | bvalid_next;

  always @(posedge axi_clk) begin
    if (aw_fire) begin
      write_word <= s_axil_awaddr[11:2];
    end
    if (w_fire) begin
      write_data   <= s_axil_wdata;
      write_strobe <= s_axil_wstrb;
    end
  end

  always @(posedge axi_clk) begin
    if (axi_rst) begin
      awready_q     <= 1'b0;
      wready_q      <= 1'b0;
      bvalid_q      <= 1'b0;
      bresp_q       <= RESP_OKAY;
      address_held  <= 1'b0;
      data_held     <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      awready_q     <= ~address_held_next & ~write_busy_next & ~core_rst;
      wready_q      <= ~data_held_next & ~write_busy_next & ~core_rst;
      bvalid_q      <= bvalid_next;
      address_held  <= address_held_next;
      data_held     <= data_held_next;
      write_pending <= write_pending_next;
      if (write_finish) begin
        bresp_q <= mapped(write_word) ? RESP_OKAY : RESP_SLVERR;
      end
    end
  end

  // AXI DOMAIN, READ CHANNEL
  reg        arready_q;
  reg        rvalid_q;
  reg [1:0]  rresp_q;
  reg [31:0] rdata_q;
  reg        read_pending;
  reg [9:0]  read_word;
  reg [31:0] read_value;

  wire ar_fire = s_axil_arvalid & arready_q;
  wire r_fire  = rvalid_q & s_axil_rready;

  // A read taken before a core reset waits for the reset to end
  wire read_perform      = read_pending & ~core_rst;
  wire read_pending_next = ar_fire | (read_pending & core_rst);
  wire rvalid_next       = read_perform | (rvalid_q & ~r_fire);

  always @(posedge axi_clk) begin
    if (ar_fire) begin
      read_word <= s_axil_araddr[11:2];
    end
  end

  always @(posedge axi_clk) begin
    if (axi_rst) begin
      arready_q    <= 1'b0;
      rvalid_q     <= 1'b0;
      rresp_q      <= RESP_OKAY;
      rdata_q      <= 32'd0;
      read_pending <= 1'b0;
    end else begin
      arready_q    <= ~read_pending_next & ~rvalid_next & ~core_rst;
      rvalid_q     <= rvalid_next;
      read_pending <= read_pending_next;
      if (read_perform) begin
        rdata_q <= read_value;
        rresp_q <= mapped(read_word) ? RESP_OKAY : RESP_SLVERR;
      end
    end
  end

  // AXI OUTPUTS
  // The core's timed reset reaches the readies through their registers, a single-cycle path from clk to
  // axi_clk, so they fall and rise at the first axi_clk edge after it changes. The raw AXI reset drops the
  // ports at once, and the timed one keeps them low until the registers are cleared, because a reset of
  // two edges rises before that edge.
  assign s_axil_awready = awready_q & axi_rst_n & ~axi_rst;
  assign s_axil_wready  = wready_q & axi_rst_n & ~axi_rst;
  assign s_axil_arready = arready_q & axi_rst_n & ~axi_rst;
  assign s_axil_bvalid  = bvalid_q & axi_rst_n & ~axi_rst;
  assign s_axil_rvalid  = rvalid_q & axi_rst_n & ~axi_rst;
  assign s_axil_bresp   = bresp_q;
  assign s_axil_rresp   = rresp_q;
  assign s_axil_rdata   = rdata_q;

  // CLK DOMAIN, WRITE ACCEPT
  // write_done follows write_pending one clk edge later, so the register is written at exactly
  // one edge per write, and before the axi_clk edge that raises bvalid. It is held clear during a
  // core reset, so a pending write waits and is performed at the first edge after the reset ends.
  always @(posedge clk) begin
    if (core_rst) begin
      write_done <= 1'b0;
    end else begin
      write_done <= write_pending;
    end
  end

  wire write_accept  = write_pending & ~write_done;
  wire counter_clear = write_accept & (write_word == ADDR_COUNTER_CLEAR) & write_strobe[0] & write_data[0];
  wire control_write = write_accept & (write_word == ADDR_CONTROL) & write_strobe[0];

  // CONFIGURATION REGISTERS
  reg       enable_q;
  reg       format_q;
  reg [1:0] swizzle_q;
  reg [7:0] tile_rows_m1_q;
  reg [6:0] meta_rows_m1_q;

  always @(posedge clk) begin
    if (core_rst) begin
      enable_q       <= 1'b0;
      format_q       <= 1'b0;
      swizzle_q      <= 2'd0;
      tile_rows_m1_q <= 8'hFF;
      meta_rows_m1_q <= 7'h7F;
    end else if (write_accept) begin
      if ((write_word == ADDR_CONFIG) & write_strobe[0]) begin
        format_q  <= write_data[0];
        swizzle_q <= write_data[5:4];
      end
      if ((write_word == ADDR_GEOMETRY) & write_strobe[0]) begin
        tile_rows_m1_q <= write_data[7:0];
      end
      if ((write_word == ADDR_GEOMETRY) & write_strobe[2]) begin
        meta_rows_m1_q <= write_data[22:16];
      end
      if ((write_word == ADDR_CONTROL) & write_strobe[0]) begin
        enable_q <= write_data[0];
      end
    end
  end

  // The link readies are registered from the value that ENABLE takes at this edge, so that they
  // open and close in the cycle after the write
  assign cfg_enable_next = control_write ? write_data[0] : enable_q;

  assign cfg_format       = format_q;
  assign cfg_swizzle      = swizzle_q;
  assign cfg_tile_rows_m1 = tile_rows_m1_q;
  assign cfg_meta_rows_m1 = meta_rows_m1_q;

  // COUNTERS
  // Order follows the register map from ROWS_ISSUED upwards. Each counter is two 16-bit halves, and the
  // upper half steps on a registered flag that the lower half is all ones, so the 32-bit value is exact
  // at every edge without a 32-bit carry in one cycle.
  wire [COUNTERS-1:0] count_event = {count_meta_words, count_credit_stall, count_window_full, count_conflict,
                                     count_beats_dropped, count_beats_written, count_rows_issued};
  wire [31:0] counter_value [0:COUNTERS-1];

  genvar index;
  generate
    for (index = 0; index < COUNTERS; index = index + 1) begin : gen_counter
      reg [31:0] count_q;
      reg        low_full;                 // count_q[15:0] is all ones

      always @(posedge clk) begin
        if (core_rst | counter_clear) begin
          count_q <= 32'd0;
          low_full <= 1'b0;
        end else if (count_event[index]) begin
          count_q[15:0] <= count_q[15:0] + 16'd1;
          low_full <= count_q[15:0] == 16'hFFFE;
          if (low_full) begin
            count_q[31:16] <= count_q[31:16] + 16'd1;
          end
        end
      end

      assign counter_value[index] = count_q;
    end
  endgenerate

  // READ MUX
  // The clk registers are sampled by the axi_clk edge after read_word is held, a single-cycle path
  // between the related clocks, so a read made after bvalid sees the new value.
  wire [31:0] status_value = {17'd0, status_credits, 6'd0, status_idle, status_online};
  wire [31:0] config_value = {26'd0, swizzle_q, 3'd0, format_q};
  wire [31:0] geometry_value = {9'd0, meta_rows_m1_q, 8'd0, tile_rows_m1_q};
  wire [31:0] control_value = {31'd0, enable_q};
  wire [2:0]  counter_index = read_word[2:0];

  always @(*) begin
    case (read_word)
      ADDR_ID:       read_value = ID_VALUE;
      ADDR_CONFIG:   read_value = config_value;
      ADDR_GEOMETRY: read_value = geometry_value;
      ADDR_STATUS:   read_value = status_value;
      ADDR_CONTROL:  read_value = control_value;
      10'h008, 10'h009, 10'h00A, 10'h00B, 10'h00C, 10'h00D, 10'h00E: read_value = counter_value[counter_index];
      default:       read_value = 32'd0;
    endcase
  end

endmodule
