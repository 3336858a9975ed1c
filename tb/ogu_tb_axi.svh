  // AXI STATE
  bit axi_ever_up = 0;
  bit axi_reset_asserted = 0;
  int axi_reset_serial = 0;
  bit aw_fire = 0;
  bit w_fire = 0;
  bit b_fire = 0;
  bit ar_fire = 0;
  bit r_fire = 0;
  bit address_taken = 0;
  bit data_taken = 0;
  bit read_taken = 0;
  logic [1:0] last_bresp = '0;
  logic [1:0] last_rresp = '0;
  logic [31:0] last_rdata = '0;
  bit b_waiting = 0;
  bit r_waiting = 0;
  logic [1:0] held_bresp = '0;
  logic [33:0] held_read = '0;
  bit write_busy = 0;
  bit read_busy = 0;
  int ar_cycle = 0;
  int beats_at_ar = 0;
  int rows_at_aw = 0;
  int rows_at_b = 0;
  logic [11:0] write_address = '0;
  logic [31:0] write_data = '0;
  logic [3:0] write_strobe = '0;
  int write_accepts = 0;       // writes with both address and data taken
  int write_responses = 0;
  bit response_seen = 0;

  // AXI MONITOR
  always @(posedge axi_clk) begin : axi_monitor
    aw_fire = s_axil_awvalid && s_axil_awready;
    w_fire = s_axil_wvalid && s_axil_wready;
    b_fire = s_axil_bvalid && s_axil_bready;
    ar_fire = s_axil_arvalid && s_axil_arready;
    r_fire = s_axil_rvalid && s_axil_rready;

    if (axi_ever_up && $isunknown({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp,
                                   s_axil_arready, s_axil_rvalid, s_axil_rdata, s_axil_rresp}))
      fail("unknown value on an AXI output");

    if (axi_reset_asserted) begin
      if (!axi_rst_n && (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid))
        fail("an AXI ready or valid is high during AXI reset");
      if (!axi_rst_n) begin
        aw_fire = 0;
        w_fire = 0;
        b_fire = 0;
        ar_fire = 0;
        r_fire = 0;
      end
      address_taken = 0;
      data_taken = 0;
      read_taken = 0;
      response_seen = 0;
      b_waiting = 0;
      r_waiting = 0;
    end else begin
      if (b_waiting && (!s_axil_bvalid || s_axil_bresp !== held_bresp))
        fail("bvalid or bresp changed before bready");
      if (r_waiting && (!s_axil_rvalid || {s_axil_rresp, s_axil_rdata} !== held_read))
        fail("rvalid or read data changed before rready");
      if (s_axil_bvalid && !(address_taken && data_taken))
        fail("bvalid before both write address and data were taken");
      if (s_axil_rvalid && !read_taken) fail("rvalid without a read address");
      if (aw_fire) begin
        if (address_taken) fail("second write address taken before the response");
        address_taken = 1;
        rows_at_aw = count_rows;
        write_address = s_axil_awaddr;
      end
      if (w_fire) begin
        if (data_taken) fail("second write data taken before the response");
        data_taken = 1;
        write_data = s_axil_wdata;
        write_strobe = s_axil_wstrb;
      end
      if ((aw_fire || w_fire) && address_taken && data_taken) begin
        write_accepts++;
        if (write_address[11:2] == CONTROL_ADDR[11:2] && write_strobe[0]) begin
          if (enable_off && write_data[0]) begin
            enable_tile_held = smem_tile_valid;
            enable_meta_held = smem_meta_valid;
          end
          enable_off = 0;
          enable_on = 0;
          enable_off_cycle = FOREVER;
        end
      end
      if (ar_fire) begin
        if (read_taken) fail("second read address taken before the data");
        read_taken = 1;
        ar_cycle = cycle;
        beats_at_ar = count_written;
      end
      // bvalid rises only once the register holds the value. Both readies are registered, so they may
      // follow a write of 0 one cycle later.
      if (s_axil_bvalid && address_taken && data_taken && !response_seen) begin
        response_seen = 1;
        if (write_address[11:2] == CONTROL_ADDR[11:2] && write_strobe[0] && s_axil_bresp === OKAY) begin
          if (write_data[0]) begin
            enable_on = 1;
            enable_on_cycle = cycle;
          end else begin
            enable_off_cycle = cycle + 2;
          end
        end
      end
      if (b_fire) begin
        last_bresp = s_axil_bresp;
        address_taken = 0;
        data_taken = 0;
        rows_at_b = count_rows;
        write_responses++;
        response_seen = 0;
      end
      if (r_fire) begin
        last_rresp = s_axil_rresp;
        last_rdata = s_axil_rdata;
        read_taken = 0;
      end
      b_waiting = s_axil_bvalid && !s_axil_bready;
      held_bresp = s_axil_bresp;
      r_waiting = s_axil_rvalid && !s_axil_rready;
      held_read = {s_axil_rresp, s_axil_rdata};
    end
  end

  initial begin : axi_defaults
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = '0;
    s_axil_awprot = '0;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_bready = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = '0;
    s_axil_arprot = '0;
    s_axil_rready = 1'b0;
  end

  // AXI TRANSFERS
  task automatic axi_step();
    @(posedge axi_clk);
    #(drive_ns);
  endtask

  // order 0 sends AW and W together, 1 sends AW first, 2 sends W first
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int order, output logic [1:0] response);
    int gap;
    int waited;
    int serial;
    bit address_done;
    bit data_done;
    while (write_busy) axi_step();
    write_busy = 1;
    serial = axi_reset_serial;
    gap = (order == 0) ? 0 : 1 + below(3);
    response = 2'bxx;
    axi_step();
    s_axil_awaddr = address;
    s_axil_awprot = random32();
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_awvalid = (order != 2);
    s_axil_wvalid = (order != 1);
    address_done = 0;
    data_done = 0;
    waited = 0;
    while (!(address_done && data_done)) begin
      axi_step();
      if (serial != axi_reset_serial) begin
        write_busy = 0;
        return;
      end
      if (aw_fire) begin
        address_done = 1;
        s_axil_awvalid = 1'b0;
      end
      if (w_fire) begin
        data_done = 1;
        s_axil_wvalid = 1'b0;
      end
      if (gap > 0) begin
        gap--;
      end else begin
        s_axil_awvalid = !address_done;
        s_axil_wvalid = !data_done;
      end
      waited++;
      if (waited > 400) begin
        fail($sformatf("AXI write to %h not taken", address));
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        write_busy = 0;
        return;
      end
    end
    s_axil_awaddr = random32();
    s_axil_wdata = random32();
    repeat (below(3)) axi_step();
    s_axil_bready = 1'b1;
    waited = 0;
    do begin
      axi_step();
      waited++;
      if (serial != axi_reset_serial) break;
      if (waited > 400) begin
        fail($sformatf("no write response from %h", address));
        break;
      end
    end while (!b_fire);
    s_axil_bready = 1'b0;
    response = last_bresp;
    write_busy = 0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    int serial;
    while (read_busy) axi_step();
    read_busy = 1;
    serial = axi_reset_serial;
    data = 'x;
    response = 2'bxx;
    axi_step();
    s_axil_araddr = address;
    s_axil_arprot = random32();
    s_axil_arvalid = 1'b1;
    waited = 0;
    do begin
      axi_step();
      waited++;
      if (serial != axi_reset_serial) begin
        read_busy = 0;
        return;
      end
      if (waited > 400) begin
        fail($sformatf("AXI read of %h not taken", address));
        s_axil_arvalid = 1'b0;
        read_busy = 0;
        return;
      end
    end while (!ar_fire);
    s_axil_arvalid = 1'b0;
    s_axil_araddr = random32();
    repeat (below(3)) axi_step();
    s_axil_rready = 1'b1;
    waited = 0;
    do begin
      axi_step();
      waited++;
      if (serial != axi_reset_serial) break;
      if (waited > 400) begin
        fail($sformatf("no read data from %h", address));
        break;
      end
    end while (!r_fire);
    s_axil_rready = 1'b0;
    data = last_rdata;
    response = last_rresp;
    read_busy = 0;
  endtask

  // REGISTER ACCESS
  task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                input logic [3:0] strobe = 4'hF, input logic [1:0] expected = OKAY);
    logic [1:0] response;
    axi_write(address, data, strobe, below(3), response);
    if (response !== expected)
      fail($sformatf("write to %h answered %b, expected %b", address, response, expected));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data,
                               input logic [1:0] expected = OKAY);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== expected)
      fail($sformatf("read of %h answered %b, expected %b", address, response, expected));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                                 input string name);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s reads %h, expected %h under mask %h", name, data, expected, mask));
  endtask

  // Every write whose address and data were both taken is answered once, unless an AXI reset dropped it.
  task automatic expect_writes_answered(input string name);
    while (write_busy) axi_step();
    repeat (2) axi_step();
    if (write_responses != write_accepts)
      fail($sformatf("%s: %0d AXI writes taken, %0d answered", name, write_accepts, write_responses));
  endtask

  task automatic expect_range(input logic [11:0] address, input longint low, input longint high, input string name);
    logic [31:0] data;
    read_register(address, data);
    if (longint'(data) < low || longint'(data) > high)
      fail($sformatf("%s reads %0d, expected %0d to %0d", name, data, low, high));
  endtask

  // CONFIGURATION
  int config_format = 0;
  int config_swizzle = 0;
  int config_tile_rows = 0;
  int config_meta_rows = 0;

  function automatic void config_defaults();
    config_format = 0;
    config_swizzle = 0;
    config_tile_rows = 256;
    config_meta_rows = 128;
  endfunction

  function automatic bit needs_config(int g);
    return group_format[g] != config_format || group_swizzle[g] != config_swizzle
      || group_tile_rows[g] != config_tile_rows || group_meta_rows[g] != config_meta_rows;
  endfunction

  task automatic wait_idle();
    logic [31:0] status;
    int tries;
    tries = 0;
    do begin
      read_register(STATUS_ADDR, status);
      tries++;
      if (tries > 100) begin
        fail("STATUS.idle never rose after the traffic ended");
        return;
      end
    end while (!status[1]);
  endtask

  task automatic write_config(int g);
    write_register(CONFIG_ADDR, (group_swizzle[g] << 4) | group_format[g]);
    write_register(GEOMETRY_ADDR, ((group_meta_rows[g] - 1) << 16) | (group_tile_rows[g] - 1));
    config_format = group_format[g];
    config_swizzle = group_swizzle[g];
    config_tile_rows = group_tile_rows[g];
    config_meta_rows = group_meta_rows[g];
  endtask

  // Writes each group's configuration while the unit is idle, then lets its traffic go. The first group
  // of a phase also needs CONTROL.ENABLE, which a core reset clears, after its configuration.
  task automatic prepare_groups(int number);
    for (int g = phase_first_group; g < phase_end_group; g++) begin
      if (phase != number) return;
      if (needs_config(g) && early_config && g > phase_first_group) begin
        // Written while the previous tile runs, once it has taken its values (META_ROWS with its
        // first word, TILE_ROWS with its row 0 written), which it must keep.
        while (phase == number && !(group_issued(g - 2) && meta_index > group_first_word[g - 1]
               && (tile_group > g - 1 ? cycle > tile_last_cycle[g - 1] + 4 : tile_row >= 3)))
          @(posedge clk);
        repeat (8) @(posedge clk);
        if (phase != number) return;
        write_config(g);
      end else if (needs_config(g)) begin
        while (phase == number && !(group_issued(g - 1) && tile_group >= g)) @(posedge clk);
        if (phase != number) return;
        wait_idle();
        if (phase != number) return;
        write_config(g);
      end
      if (phase != number) return;
      if (g == phase_first_group) write_register(CONTROL_ADDR, 32'h1);
      config_ready[g] = 1;
    end
  endtask
