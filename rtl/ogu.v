// Sparse tensor-core operand gather unit.
module ogu #(
  parameter LANES = 32
) (
  input          clk,
  input          axi_clk,
  input          rst_n,
  input          axi_rst_n,

  input          smem_tile_valid,
  input  [7:0]   smem_tile_row,
  input  [511:0] smem_tile_data,
  output         smem_tile_ready,

  input          smem_meta_valid,
  input  [63:0]  smem_meta_data,
  output         smem_meta_ready,

  output         tc_issue_valid,
  output [5:0]   tc_issue_row,
  input          tc_release,
  output         tc_online,
  input          tc_rd_en,
  input  [5:0]   tc_rd_addr,
  output [511:0] tc_rd_data,

  input          s_axil_awvalid,
  output         s_axil_awready,
  input  [11:0]  s_axil_awaddr,
  input  [2:0]   s_axil_awprot,
  input          s_axil_wvalid,
  output         s_axil_wready,
  input  [31:0]  s_axil_wdata,
  input  [3:0]   s_axil_wstrb,
  output         s_axil_bvalid,
  input          s_axil_bready,
  output [1:0]   s_axil_bresp,
  input          s_axil_arvalid,
  output         s_axil_arready,
  input  [11:0]  s_axil_araddr,
  input  [2:0]   s_axil_arprot,
  output         s_axil_rvalid,
  input          s_axil_rready,
  output [31:0]  s_axil_rdata,
  output [1:0]   s_axil_rresp,

  input          scan_en,
  input          test_mode,
  input  [15:0]  scan_in,
  output [15:0]  scan_out
);

  // RESETS
  // Only the synchronizer outputs are used inside the block. The raw ports reach nothing but the first
  // stages and the gates on the handshake outputs, because a reset that changes between edges could
  // leave the other domain acting on a half-reset transfer.
  wire core_rst_n;
  wire axi_rst_n_sync;
  wire core_rst = ~core_rst_n;
  wire axi_rst = ~axi_rst_n_sync;

  ogu_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  ogu_reset_sync u_axi_reset_sync (
    .clk       (axi_clk),
    .rst_n_in  (axi_rst_n),
    .rst_n_out (axi_rst_n_sync)
  );

  // INTERNAL SIGNALS
  wire         cfg_enable_next;
  wire         cfg_format;
  wire [1:0]   cfg_swizzle;
  wire [7:0]   cfg_tile_rows_m1;
  wire [6:0]   cfg_meta_rows_m1;

  wire         meta_ready;
  wire         request_valid;
  wire [2:0]   request_count;
  wire [107:0] requests;
  wire [5:0]   queue_count;
  wire         meta_idle;
  wire         count_meta_words;

  wire         tile_ready;
  wire         beat_waiting;
  wire [7:0]   write_row;
  wire         stage_tile;
  wire [8:0]   written_count;
  wire [511:0] read_data;
  wire         stage_idle;
  wire         count_beats_written;
  wire         count_beats_dropped;

  wire         reserve_next;
  wire         reserve;
  wire         write_active;
  wire [3:0]   bank_enable;
  wire         bank_write;
  wire [31:0]  bank_address;

  wire [3:0]   read_enable;
  wire [31:0]  read_address;
  wire         pick_valid;
  wire         pick_first;
  wire [3:0]   pick_slots;
  wire [7:0]   pick_slot_bank;
  wire [31:0]  pick_bitmap;
  wire [1:0]   pick_swizzle;
  wire [5:0]   pick_row;
  wire         issue_valid;
  wire         retire_valid;
  wire         retire_tile;
  wire         online;
  wire         window_full;
  wire         count_conflict;
  wire         count_credit_stall;
  wire [6:0]   status_credits;
  wire         sched_idle;

  wire             gather_valid;
  wire [511:0]     gather_data;
  wire [LANES-1:0] gather_lanes;
  wire [5:0]       gather_row;

  // CONTROL
  ogu_ctrl u_ctrl (
    .clk                 (clk),
    .core_rst            (core_rst),
    .axi_clk             (axi_clk),
    .axi_rst             (axi_rst),
    .axi_rst_n           (axi_rst_n),
    .scan_en             (scan_en),
    .s_axil_awvalid      (s_axil_awvalid),
    .s_axil_awready      (s_axil_awready),
    .s_axil_awaddr       (s_axil_awaddr),
    .s_axil_awprot       (s_axil_awprot),
    .s_axil_wvalid       (s_axil_wvalid),
    .s_axil_wready       (s_axil_wready),
    .s_axil_wdata        (s_axil_wdata),
    .s_axil_wstrb        (s_axil_wstrb),
    .s_axil_bvalid       (s_axil_bvalid),
    .s_axil_bready       (s_axil_bready),
    .s_axil_bresp        (s_axil_bresp),
    .s_axil_arvalid      (s_axil_arvalid),
    .s_axil_arready      (s_axil_arready),
    .s_axil_araddr       (s_axil_araddr),
    .s_axil_arprot       (s_axil_arprot),
    .s_axil_rvalid       (s_axil_rvalid),
    .s_axil_rready       (s_axil_rready),
    .s_axil_rdata        (s_axil_rdata),
    .s_axil_rresp        (s_axil_rresp),
    .cfg_enable_next     (cfg_enable_next),
    .cfg_format          (cfg_format),
    .cfg_swizzle         (cfg_swizzle),
    .cfg_tile_rows_m1    (cfg_tile_rows_m1),
    .cfg_meta_rows_m1    (cfg_meta_rows_m1),
    .status_online       (online),
    .status_idle         (meta_idle & stage_idle & sched_idle),
    .status_credits      (status_credits),
    .count_rows_issued   (issue_valid),
    .count_beats_written (count_beats_written),
    .count_beats_dropped (count_beats_dropped),
    .count_conflict      (count_conflict),
    .count_window_full   (window_full),
    .count_credit_stall  (count_credit_stall),
    .count_meta_words    (count_meta_words)
  );

  // METADATA
  ogu_meta u_meta (
    .clk              (clk),
    .core_rst         (core_rst),
    .scan_en          (scan_en),
    .smem_meta_valid  (smem_meta_valid),
    .smem_meta_data   (smem_meta_data),
    .meta_ready       (meta_ready),
    .cfg_enable_next  (cfg_enable_next),
    .cfg_format       (cfg_format),
    .cfg_swizzle      (cfg_swizzle),
    .cfg_meta_rows_m1 (cfg_meta_rows_m1),
    .retire_valid     (retire_valid),
    .retire_tile      (retire_tile),
    .queue_count      (queue_count),
    .request_valid    (request_valid),
    .request_count    (request_count),
    .requests         (requests),
    .meta_idle        (meta_idle),
    .count_meta_words (count_meta_words)
  );

  // STAGING
  ogu_stage u_stage (
    .clk                 (clk),
    .core_rst            (core_rst),
    .scan_en             (scan_en),
    .smem_tile_valid     (smem_tile_valid),
    .smem_tile_row       (smem_tile_row),
    .smem_tile_data      (smem_tile_data),
    .tile_ready          (tile_ready),
    .cfg_enable_next     (cfg_enable_next),
    .cfg_tile_rows_m1    (cfg_tile_rows_m1),
    .retire_valid        (retire_valid),
    .beat_waiting        (beat_waiting),
    .reserve_next        (reserve_next),
    .reserve             (reserve),
    .write_active        (write_active),
    .write_row           (write_row),
    .bank_enable         (bank_enable),
    .bank_write          (bank_write),
    .bank_address        (bank_address),
    .stage_tile          (stage_tile),
    .written_count       (written_count),
    .read_data           (read_data),
    .stage_idle          (stage_idle),
    .count_beats_written (count_beats_written),
    .count_beats_dropped (count_beats_dropped)
  );

  ogu_bank_select u_bank_select (
    .clk          (clk),
    .core_rst     (core_rst),
    .beat_waiting (beat_waiting),
    .window_full  (window_full),
    .write_row    (write_row),
    .read_enable  (read_enable),
    .read_address (read_address),
    .reserve_next (reserve_next),
    .reserve      (reserve),
    .write_active (write_active),
    .bank_enable  (bank_enable),
    .bank_write   (bank_write),
    .bank_address (bank_address)
  );

  // SCHEDULE
  ogu_sched u_sched (
    .clk                (clk),
    .core_rst           (core_rst),
    .scan_en            (scan_en),
    .request_valid      (request_valid),
    .request_count      (request_count),
    .requests           (requests),
    .queue_count        (queue_count),
    .stage_tile         (stage_tile),
    .written_count      (written_count),
    .reserve            (reserve),
    .tc_release         (tc_release),
    .read_enable        (read_enable),
    .read_address       (read_address),
    .pick_valid         (pick_valid),
    .pick_first         (pick_first),
    .pick_slots         (pick_slots),
    .pick_slot_bank     (pick_slot_bank),
    .pick_bitmap        (pick_bitmap),
    .pick_swizzle       (pick_swizzle),
    .pick_row           (pick_row),
    .issue_valid        (issue_valid),
    .issue_row          (tc_issue_row),
    .retire_valid       (retire_valid),
    .retire_tile        (retire_tile),
    .online             (online),
    .window_full        (window_full),
    .count_conflict     (count_conflict),
    .count_credit_stall (count_credit_stall),
    .status_credits     (status_credits),
    .sched_idle         (sched_idle)
  );

  // CROSSBAR
  ogu_xbar #(
    .LANES (LANES)
  ) u_xbar (
    .clk            (clk),
    .core_rst       (core_rst),
    .scan_en        (scan_en),
    .pick_valid     (pick_valid),
    .pick_first     (pick_first),
    .pick_slots     (pick_slots),
    .pick_slot_bank (pick_slot_bank),
    .pick_bitmap    (pick_bitmap),
    .pick_swizzle   (pick_swizzle),
    .pick_row       (pick_row),
    .read_data      (read_data),
    .out_valid      (gather_valid),
    .out_data       (gather_data),
    .out_lanes      (gather_lanes),
    .out_row        (gather_row)
  );

  // OPERAND BANKS
  ogu_opnd #(
    .LANES (LANES)
  ) u_opnd (
    .clk         (clk),
    .core_rst    (core_rst),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .write_valid (gather_valid),
    .write_data  (gather_data),
    .write_lanes (gather_lanes),
    .write_row   (gather_row),
    .tc_rd_en    (tc_rd_en),
    .tc_rd_addr  (tc_rd_addr),
    .tc_rd_data  (tc_rd_data)
  );

  // PORT GATING
  // The raw reset drops these at once. The timed reset keeps them low until the registers behind them are
  // cleared, because a reset of two edges rises before that edge. The logic inside reads the registers alone.
  assign smem_tile_ready = tile_ready & rst_n & core_rst_n;
  assign smem_meta_ready = meta_ready & rst_n & core_rst_n;
  assign tc_issue_valid = issue_valid & rst_n & core_rst_n;
  assign tc_online = online & rst_n & core_rst_n;

  // Scan chains are stitched by the flow
  assign scan_out = 16'h0000;

endmodule
