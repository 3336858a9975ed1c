// Four-state reset check of ogu from an all-unknown start.
`timescale 1ns/1ps
module ogu_fourstate_tb;

  // CLOCKS
  // Both clocks are driven from the testbench so that every axi_clk rising edge falls in the
  // same time step as a clk rising edge, as at the ports.
  reg clk;
  reg axi_clk;

  initial begin
    clk = 1'b0;
    forever begin
      #5 clk = ~clk;
    end
  end

  initial begin
    axi_clk = 1'b0;
    #5;
    forever begin
      axi_clk = 1'b1;
      #10 axi_clk = 1'b0;
      #10;
    end
  end

  // STIMULUS
  // Valid, enable and static inputs are driven low, every data and address input stays unknown.
  reg          rst_n;
  reg          axi_rst_n;
  reg          smem_tile_valid;
  reg  [7:0]   smem_tile_row;
  reg  [511:0] smem_tile_data;
  reg          smem_meta_valid;
  reg  [63:0]  smem_meta_data;
  reg          tc_release;
  reg          tc_rd_en;
  reg  [5:0]   tc_rd_addr;
  reg          s_axil_awvalid;
  reg  [11:0]  s_axil_awaddr;
  reg  [2:0]   s_axil_awprot;
  reg          s_axil_wvalid;
  reg  [31:0]  s_axil_wdata;
  reg  [3:0]   s_axil_wstrb;
  reg          s_axil_bready;
  reg          s_axil_arvalid;
  reg  [11:0]  s_axil_araddr;
  reg  [2:0]   s_axil_arprot;
  reg          s_axil_rready;
  reg          scan_en;
  reg          test_mode;
  reg  [15:0]  scan_in;

  wire         smem_tile_ready;
  wire         smem_meta_ready;
  wire         tc_issue_valid;
  wire [5:0]   tc_issue_row;
  wire         tc_online;
  wire [511:0] tc_rd_data;
  wire         s_axil_awready;
  wire         s_axil_wready;
  wire         s_axil_bvalid;
  wire [1:0]   s_axil_bresp;
  wire         s_axil_arready;
  wire         s_axil_rvalid;
  wire [31:0]  s_axil_rdata;
  wire [1:0]   s_axil_rresp;
  wire [15:0]  scan_out;

  ogu dut (
    .clk             (clk),
    .axi_clk         (axi_clk),
    .rst_n           (rst_n),
    .axi_rst_n       (axi_rst_n),
    .smem_tile_valid (smem_tile_valid),
    .smem_tile_row   (smem_tile_row),
    .smem_tile_data  (smem_tile_data),
    .smem_tile_ready (smem_tile_ready),
    .smem_meta_valid (smem_meta_valid),
    .smem_meta_data  (smem_meta_data),
    .smem_meta_ready (smem_meta_ready),
    .tc_issue_valid  (tc_issue_valid),
    .tc_issue_row    (tc_issue_row),
    .tc_release      (tc_release),
    .tc_online       (tc_online),
    .tc_rd_en        (tc_rd_en),
    .tc_rd_addr      (tc_rd_addr),
    .tc_rd_data      (tc_rd_data),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_awprot   (s_axil_awprot),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_arprot   (s_axil_arprot),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // CHECKS
  integer failures;
  integer checks;

  task check_known;
    input [8*16-1:0]  name;
    input [511:0]     value;
    input [8*24-1:0]  phase;
    begin
      checks = checks + 1;
      if ((^value) === 1'bx) begin
        failures = failures + 1;
        $display("FAIL %0s has unknown bits %0s (t=%0d ns)", name, phase, $time);
      end
    end
  endtask

  task check_outputs;
    input [8*24-1:0] phase;
    begin
      check_known("smem_tile_ready", smem_tile_ready, phase);
      check_known("smem_meta_ready", smem_meta_ready, phase);
      check_known("tc_issue_valid", tc_issue_valid, phase);
      check_known("tc_issue_row", tc_issue_row, phase);
      check_known("tc_online", tc_online, phase);
      check_known("tc_rd_data", tc_rd_data, phase);
      check_known("s_axil_awready", s_axil_awready, phase);
      check_known("s_axil_wready", s_axil_wready, phase);
      check_known("s_axil_bvalid", s_axil_bvalid, phase);
      check_known("s_axil_bresp", s_axil_bresp, phase);
      check_known("s_axil_arready", s_axil_arready, phase);
      check_known("s_axil_rvalid", s_axil_rvalid, phase);
      check_known("s_axil_rdata", s_axil_rdata, phase);
      check_known("s_axil_rresp", s_axil_rresp, phase);
      check_known("scan_out", scan_out, phase);
    end
  endtask

  // CONTROL.ENABLE written with the only known address and data of the run. The link readies are
  // ANDed with it, so they are checked with it set as well as clear.
  task enable_links;
    integer waited;
    begin
      @(posedge axi_clk);
      #2;
      s_axil_awaddr = 12'h014;
      s_axil_wdata = 32'h0000_0001;
      s_axil_wstrb = 4'h1;
      s_axil_awvalid = 1'b1;
      s_axil_wvalid = 1'b1;
      s_axil_bready = 1'b1;
      waited = 0;
      while (s_axil_awvalid | s_axil_wvalid) begin
        @(posedge axi_clk);
        if (s_axil_awready === 1'b1) begin
          s_axil_awvalid = 1'b0;
        end
        if (s_axil_wready === 1'b1) begin
          s_axil_wvalid = 1'b0;
        end
        #2;
        waited = waited + 1;
        if (waited > 20) begin
          failures = failures + 1;
          $display("FAIL write to CONTROL not taken (t=%0d ns)", $time);
          s_axil_awvalid = 1'b0;
          s_axil_wvalid = 1'b0;
        end
      end
      s_axil_awaddr = 12'hxxx;
      s_axil_wdata = 32'hxxxx_xxxx;
      s_axil_wstrb = 4'hx;
      waited = 0;
      while (s_axil_bvalid !== 1'b1 && waited <= 20) begin
        @(posedge axi_clk);
        #2;
        waited = waited + 1;
      end
      if (waited > 20) begin
        failures = failures + 1;
        $display("FAIL no response to the CONTROL write (t=%0d ns)", $time);
      end
      @(posedge axi_clk);
      #2;
      s_axil_bready = 1'b0;
      wait_cycles(2);
      if (smem_tile_ready !== 1'b1 || smem_meta_ready !== 1'b1) begin
        failures = failures + 1;
        $display("FAIL link readies %b %b after ENABLE was set (t=%0d ns)", smem_tile_ready, smem_meta_ready,
                 $time);
      end
    end
  endtask

  // Resets change half way through a clk cycle, away from both clock edges
  task wait_cycles;
    input integer count;
    begin
      repeat (count) begin
        @(posedge clk);
      end
      #2;
    end
  endtask

  // SEQUENCE
  initial begin
    failures = 0;
    checks = 0;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    smem_tile_valid = 1'b0;
    smem_meta_valid = 1'b0;
    tc_release = 1'b0;
    tc_rd_en = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;

    // both resets from the unknown start
    wait_cycles(8);
    check_outputs("in both resets");
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    wait_cycles(10);
    check_outputs("after both resets");
    enable_links;
    check_outputs("with the links enabled");
    wait_cycles(4);
    check_outputs("after 4 idle cycles");
    wait_cycles(16);
    check_outputs("after 20 idle cycles");

    // core reset alone
    rst_n = 1'b0;
    wait_cycles(8);
    check_outputs("in core reset");
    rst_n = 1'b1;
    wait_cycles(10);
    check_outputs("after core reset");
    enable_links;
    check_outputs("enabled after core reset");

    // AXI reset alone
    axi_rst_n = 1'b0;
    wait_cycles(8);
    check_outputs("in AXI reset");
    axi_rst_n = 1'b1;
    wait_cycles(10);
    check_outputs("after AXI reset");
    wait_cycles(20);
    check_outputs("after 20 more idle");

    if (failures == 0) begin
      $display("FOURSTATE PASS %0d checks", checks);
    end else begin
      $display("FOURSTATE FAIL %0d of %0d checks unknown", failures, checks);
    end
    $finish;
  end

endmodule
