  // RUN CONTROL
  `define WAIT_CYCLES_UNTIL(condition, limit, message) \
    begin \
      int waited_; \
      waited_ = 0; \
      while (!(condition)) begin \
        @(posedge clk); \
        waited_++; \
        if (waited_ > (limit)) begin \
          fail(message); \
          break; \
        end \
      end \
    end

  task automatic wait_phase(int limit);
    `WAIT_CYCLES_UNTIL(phase_done(), limit,
      $sformatf("traffic did not finish: %0d of %0d rows issued, %0d released, tile %0d row %0d",
                issued, phase_end_word - phase_first_word, released, tile_group - phase_first_group, tile_row))
    repeat (4) @(posedge clk);
  endtask

  task automatic wait_group(int g, int limit);
    `WAIT_CYCLES_UNTIL(group_issued(g), limit,
      $sformatf("tile %0d did not finish: %0d rows issued", g - phase_first_group, issued))
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    phase = 0;
    config_defaults();
    for (int g = 0; g < MAX_GROUPS; g++) begin
      tile_last_cycle[g] = FOREVER;
      window_rows[g] = 0;
    end
    first_link_cycle = -1;
    repeat (5) @(posedge clk);
    #(0.3 * period_ns);
    release_cycle = cycle;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    `WAIT_CYCLES_UNTIL(core_up, 8, "tc_online did not rise after reset")
    axi_wait_online();
  endtask

  task automatic axi_wait_online();
    int edges;
    edges = 0;
    do begin
      axi_step();
      edges++;
      if (edges > 4) begin
        fail("s_axil_awready did not rise within four axi_clk edges of reset");
        break;
      end
    end while (!s_axil_awready);
    axi_ever_up = 1;
  endtask

  // Counter and status checks once the traffic has ended.
  task automatic end_checks();
    expect_register(ROWS_ISSUED_ADDR, '1, count_rows, "ROWS_ISSUED");
    expect_register(META_WORDS_ADDR, '1, count_meta, "META_WORDS");
    expect_register(BEATS_WRITTEN_ADDR, '1, count_written, "BEATS_WRITTEN");
    expect_register(BEATS_DROPPED_ADDR, '1, count_dropped, "BEATS_DROPPED");
    expect_register(STATUS_ADDR, 32'h0000_7F03, 32'h0000_4003, "STATUS after the traffic");
    if (checked_rows == 0) fail("no operand row was read");
  endtask

  task automatic report_rate(string name);
    longint rows;
    longint cycles;
    realtime first_ns;
    realtime last_ns;
    rows = 0;
    cycles = 0;
    for (int g = phase_first_group + 1; g < phase_end_group; g++) begin
      if (window_rows[g] < 32) fail($sformatf("tile %0d left no steady-state window", g - phase_first_group));
      rows += window_rows[g];
      cycles += window_last[g] - window_first[g] + 1;
    end
    if (cycles == 0) begin
      fail("no steady-state window");
      return;
    end
    first_ns = window_first[phase_first_group + 1] * period_ns;
    last_ns = window_last[phase_end_group - 1] * period_ns;
    $display("FIGURE %s %0d", name, (1000 * rows) / cycles);
    if (rows != cycles) fail("conflict-free rows from a resident tile did not issue one per cycle");
    $display("FIGURE %s_whole_run %0d", name,
             (1000 * longint'(count_rows)) / longint'(last_issue_cycle - first_link_cycle + 1));
    $display("FIGURE %s_window_start_ns %0d", name, longint'(first_ns));
    $display("FIGURE %s_window_end_ns %0d", name, longint'(last_ns));
  endtask

  // TESTS

  // Steady BF16 or FP8 gathers from a resident tile with both links free of bubbles.
  //
  // The steady-state window of a tile starts with its first tc_issue_valid at least eight cycles
  // after the last beat of its tile was taken, so that no tile write remains to take the banks,
  // and ends with the tile's last tc_issue_valid. Rows are the tc_issue_valid pulses from the
  // first to the last cycle of the window, both counted, over the window's cycles, summed over
  // every tile but the first (whose metadata arrives with the tile). Each row is written into the
  // operand banks at a fixed five edges after its issue, so the rate of issues is the rate of
  // operand writes.
  task automatic test_workload(string name);
    logic [31:0] data;
    release_percent = 100;
    fork
      prepare_groups(0);
    join_none
    wait_phase(8000);
    report_rate(name);
    end_checks();
    expect_register(CREDIT_STALL_ADDR, '1, 0, "CREDIT_STALL_CYCLES");
    expect_range(CONFLICT_ADDR, 0, count_written, "CONFLICT_CYCLES");
    expect_range(WINDOW_FULL_ADDR, (phase_end_word - phase_first_word) / 2, cycle, "WINDOW_FULL_CYCLES");
    read_register(ID_ADDR, data);
  endtask

  // Bank conflicts from a resident tile, one tile at a time, with the counters read around each.
  task automatic test_conflict();
    logic [31:0] conflict_before;
    logic [31:0] conflict_after;
    logic [31:0] full_before;
    logic [31:0] full_after;
    int start;
    int ideal;
    int ceiling;
    int ideal_full;
    tile_first = 1;
    probe_reads = 1;
    release_percent = 70;
    tile_bubble = 10;
    meta_gate_group = -1;
    fork
      prepare_groups(0);
    join_none
    for (int g = phase_first_group; g < phase_end_group; g++) begin
      `WAIT_CYCLES_UNTIL(tile_group > g && cycle > tile_last_cycle[g] + 12, 2000, "tile not sent")
      read_register(CONFLICT_ADDR, conflict_before);
      read_register(WINDOW_FULL_ADDR, full_before);
      start = cycle;
      meta_gate_group = g;
      wait_group(g, 2000);
      repeat (8) @(posedge clk);
      read_register(CONFLICT_ADDR, conflict_after);
      read_register(WINDOW_FULL_ADDR, full_after);
      ideal = int'(group_stats[g][15:0]);
      ceiling = int'(group_stats[g][31:16]);
      ideal_full = int'(group_stats[g][63:48]);
      conflict_after -= conflict_before;
      full_after -= full_before;
      if (group_pure[g] ? (conflict_after < ideal - 4 || conflict_after > ceiling)
                        : (ceiling == 0 ? conflict_after != 0 : (conflict_after < 1 || conflict_after > ceiling)))
        fail($sformatf("tile %0d: CONFLICT_CYCLES grew by %0d, model %0d, at most %0d",
                       g - phase_first_group, conflict_after, ideal, ceiling));
      if ((group_pure[g] && full_after < ideal_full - 8) || full_after > cycle - start)
        fail($sformatf("tile %0d: WINDOW_FULL_CYCLES grew by %0d, model %0d over %0d cycles",
                       g - phase_first_group, full_after, ideal_full, cycle - start));
    end
    wait_phase(4000);
    end_checks();
    expect_register(CREDIT_STALL_ADDR, '1, 0, "CREDIT_STALL_CYCLES");
    if (probe_count == 0) fail("no fifth-cycle read was made");
  endtask

  // Tiles streamed against gathers: bubbles, dropped beats, back-to-back tiles, a tile ahead of
  // its metadata and rows gathered while their tile is still arriving.
  task automatic test_stream();
    tile_bubble = 30;
    meta_bubble = 10;
    bad_beat_percent = 3;
    release_percent = 80;
    meta_gate_group = phase_first_group + 1;
    fork
      prepare_groups(0);
    join_none
    `WAIT_CYCLES_UNTIL(tile_group == phase_first_group + 3, 4000, "tile 2 not sent")
    repeat (30) @(posedge clk);
    if (tile_row > 2 || tile_group != phase_first_group + 3) fail("tile 3 went on before tile 2 had metadata");
    meta_gate_group = FOREVER;
    `WAIT_CYCLES_UNTIL(tile_group == phase_first_group + 3 && tile_row >= 20, 4000, "tile 3 not sent")
    tile_pause_until = cycle + 60;
    wait_phase(12000);
    end_checks();
    if (count_dropped == 0) fail("no beat was dropped");
  endtask

  // Credits exhausted, both links held off by the unit, slow and bursty releases.
  task automatic test_backpressure();
    logic [31:0] status;
    logic [31:0] first_count;
    logic [31:0] second_count;
    int first_cycle_seen;
    int stall_start;
    release_percent = 100;
    release_hold = 1;

    // a release with every credit free is ignored
    extra_release = 1;
    repeat (4) @(posedge clk);
    fork
      prepare_groups(0);
    join_none
    `WAIT_CYCLES_UNTIL(issued == RING, 3000, "credit ring not used up")
    stall_start = cycle;
    repeat (150) @(posedge clk);
    if (issued != RING) fail($sformatf("%0d rows issued with no release, expected %0d", issued, RING));
    expect_register(STATUS_ADDR, 32'h0000_7F03, 32'h0000_0001, "STATUS without credits");
    read_register(CREDIT_STALL_ADDR, first_count);
    first_cycle_seen = ar_cycle;
    repeat (40) @(posedge clk);
    read_register(CREDIT_STALL_ADDR, second_count);
    if (int'(second_count - first_count) < ar_cycle - first_cycle_seen - 4
        || int'(second_count - first_count) > ar_cycle - first_cycle_seen + 4)
      fail($sformatf("CREDIT_STALL_CYCLES grew by %0d in %0d cycles without credits",
                     second_count - first_count, ar_cycle - first_cycle_seen));
    if (meta_stall_cycles < 100) fail("the metadata link was not held off");
    if (tile_stall_cycles < 100) fail("the tile link was not held off");

    // slow releases, then bubbles on both links
    release_hold = 0;
    release_percent = 5;
    repeat (300) @(posedge clk);
    release_percent = 100;
    tile_bubble = 50;
    meta_bubble = 50;
    `WAIT_CYCLES_UNTIL(tile_group >= phase_first_group + 3, 4000, "tile 3 not started")
    tile_bubble = 0;
    meta_bubble = 0;
    release_hold = 1;
    repeat (100) @(posedge clk);
    release_hold = 0;
    wait_phase(8000);
    end_checks();
    expect_range(CREDIT_STALL_ADDR, 150, cycle, "CREDIT_STALL_CYCLES");
  endtask

  // Every request in staging bank 0, the window full without credits and a tile beat offered in
  // every cycle, then the same link load against rows whose last request is granted first.
  task automatic test_write_priority();
    logic [31:0] full_before;
    logic [31:0] full_after;
    logic [31:0] stall_before;
    logic [31:0] stall_after;
    logic [31:0] written;
    logic [31:0] written_before;
    int full_start;
    int stall_start;
    int written_cycle;
    int rows_before;
    bit issued_last;
    bit held;
    int second;
    second = phase_first_group + 1;
    release_percent = 100;
    release_hold = 1;
    tile_stop_row = 16;
    meta_gate_group = phase_first_group;
    tile_gate_group = phase_first_group;
    fork
      prepare_groups(0);
    join_none

    // no credits, so the oldest row holds the whole window
    `WAIT_CYCLES_UNTIL(issued == RING, 3000, "credit ring not used up")
    repeat (40) @(posedge clk);
    if (issued != RING) fail($sformatf("%0d rows issued with no release, expected %0d", issued, RING));
    expect_register(STATUS_ADDR, 32'h0000_7F00, 32'h0000_0000, "STATUS credits with the window full");
    read_register(WINDOW_FULL_ADDR, full_before);
    full_start = ar_cycle;
    read_register(CREDIT_STALL_ADDR, stall_before);
    stall_start = ar_cycle;

    // a beat offered in every cycle while the window stays full
    watch_tile = 1;
    tile_stop_row = FOREVER;
    written_before = 0;
    written_cycle = cycle;
    while (tile_group == phase_first_group) begin
      read_register(BEATS_WRITTEN_ADDR, written);
      if (tile_group != phase_first_group) break;
      if (int'(written) < beats_at_ar - 6 || int'(written) > count_written)
        fail($sformatf("BEATS_WRITTEN %0d with %0d beats taken, the buffer holds at most two", written, beats_at_ar));
      if (written_before != 0 && int'(written - written_before) < (ar_cycle - written_cycle) / 5 - 1)
        fail($sformatf("%0d beats written in %0d cycles with beats waiting", written - written_before,
                       ar_cycle - written_cycle));
      written_before = written;
      written_cycle = ar_cycle;
    end
    watch_tile = 0;
    repeat (10) @(posedge clk);
    read_register(WINDOW_FULL_ADDR, full_after);
    read_register(CREDIT_STALL_ADDR, stall_after);
    $display("tile link with the window full: %0d beats taken in %0d cycles offered, longest wait %0d cycles",
             watch_taken, watch_offered, watch_longest_gap);
    if (watch_longest_gap > 4) fail($sformatf("a tile beat waited %0d cycles for the link", watch_longest_gap));
    if (watch_taken < 200) fail("too few beats sent with the window full");
    if (int'(full_after - full_before) < ar_cycle - full_start - 8)
      fail($sformatf("WINDOW_FULL_CYCLES grew by %0d in %0d cycles", full_after - full_before, ar_cycle - full_start));
    if (int'(stall_after - stall_before) < ar_cycle - stall_start - 8)
      fail($sformatf("CREDIT_STALL_CYCLES grew by %0d in %0d cycles", stall_after - stall_before, ar_cycle - stall_start));
    if (issued != RING) fail("a row issued without a credit");
    expect_register(BEATS_WRITTEN_ADDR, '1, count_written, "BEATS_WRITTEN after the beats sent with the window full");
    expect_register(BEATS_DROPPED_ADDR, '1, 0, "BEATS_DROPPED after the beats sent with the window full");

    // the rows gathered from the beats sent while the window was full
    release_hold = 0;
    `WAIT_CYCLES_UNTIL(group_issued(phase_first_group) && release_due == 0 && released == issued, 3000,
                       "first tile not gathered")
    repeat (8) @(posedge clk);
    end_checks();

    // Banks 0, 1, 0 and 3 in every row. A one-cycle gap in the beats gives the pick one cycle, so
    // the rows alternate between a pick that grants slots 0, 1 and 3 and one that grants slot 2
    // and issues the row.
    `WAIT_CYCLES_UNTIL(config_ready[second] && tile_group == second, 2000, "second tile not configured")
    tile_stop_row = 8;
    tile_gate_group = second;
    `WAIT_CYCLES_UNTIL(tile_row == 8, 200, "rows 0 to 7 of the second tile not sent")
    repeat (8) @(posedge clk);
    tile_stop_row = FOREVER;
    repeat (4) @(posedge clk);
    meta_gate_group = second;
    rows_before = issued;
    `WAIT_CYCLES_UNTIL(meta_index >= group_first_word[second] + 8, 200, "metadata of the second tile not taken")
    repeat (20) @(posedge clk);
    if (issued != rows_before) fail("a row issued while a tile beat waited in every cycle");
    issued_last = 0;
    held = 0;
    for (int tries = 0; tries < 12 && !held && tile_group == second; tries++) begin
      rows_before = issued;
      tile_gap = 1;
      repeat (8) @(posedge clk);
      held = issued_last && issued == rows_before && tile_group == second;
      issued_last = issued > rows_before;
    end
    if (!held) fail("no row was left waiting for slot 2 after its slots 0, 1 and 3");

    // core reset with slot 2 waiting, then a first row whose slots 2 and 3 wait for tile row 9
    core_reset(0.5, 6, 0, 0);
    config_defaults();
    release_hold = 0;
    tile_stop_row = 1;
    meta_gate_group = FOREVER;
    tile_gate_group = FOREVER;
    fork
      prepare_groups(1);
    join_none
    `WAIT_CYCLES_UNTIL(meta_index > phase_first_word && tile_row >= 1, 2000, "first row after the reset not sent")
    repeat (30) @(posedge clk);
    if (issued != 0) fail("the first row after the reset issued before tile row 9 was written");
    tile_stop_row = FOREVER;
    wait_phase(4000);
    end_checks();
  endtask

  // Registers, strobes, responses, channel orders and counters.
  task automatic test_axi();
    logic [31:0] data;
    logic [1:0] response;
    logic [31:0] geometry;
    int total;

    // reset values
    expect_register(ID_ADDR, '1, ID_VALUE, "ID");
    expect_register(12'h003, '1, ID_VALUE, "ID through a byte address");
    expect_register(CONFIG_ADDR, CONFIG_FIELDS, 0, "CONFIG after reset");
    expect_register(GEOMETRY_ADDR, GEOMETRY_FIELDS, 32'h007F00FF, "GEOMETRY after reset");
    expect_register(STATUS_ADDR, 32'h0000_7F03, 32'h0000_4003, "STATUS after reset");
    expect_register(ROWS_ISSUED_ADDR, '1, 0, "ROWS_ISSUED after reset");
    expect_register(BEATS_WRITTEN_ADDR, '1, 0, "BEATS_WRITTEN after reset");
    expect_register(BEATS_DROPPED_ADDR, '1, 0, "BEATS_DROPPED after reset");
    expect_register(CONFLICT_ADDR, '1, 0, "CONFLICT_CYCLES after reset");
    expect_register(WINDOW_FULL_ADDR, '1, 0, "WINDOW_FULL_CYCLES after reset");
    expect_register(CREDIT_STALL_ADDR, '1, 0, "CREDIT_STALL_CYCLES after reset");
    expect_register(META_WORDS_ADDR, '1, 0, "META_WORDS after reset");
    read_register(CLEAR_ADDR, data);

    // unmapped addresses
    for (int i = 0; i < 8; i++) begin
      logic [11:0] address;
      address = (i == 0) ? 12'h014 : (i == 1) ? 12'h018 : (i == 2) ? 12'h01C : (i == 3) ? 12'h03C
              : (i == 4) ? 12'h040 : (i == 5) ? 12'h100 : (i == 6) ? 12'h800 : 12'hFFC;
      read_register(address, data, SLVERR);
      if (data !== 0) fail($sformatf("unmapped read of %h returned %h", address, data));
      write_register(address, 32'hFFFF_FFFF, 4'hF, SLVERR);
    end
    expect_register(CONFIG_ADDR, CONFIG_FIELDS, 0, "CONFIG after unmapped writes");
    expect_register(GEOMETRY_ADDR, GEOMETRY_FIELDS, 32'h007F00FF, "GEOMETRY after unmapped writes");

    // every write order and strobe pattern
    for (int order = 0; order < 3; order++) begin
      axi_write(CONFIG_ADDR, 32'h31, 4'hF, order, response);
      if (response !== OKAY) fail("CONFIG write refused");
      expect_register(CONFIG_ADDR, CONFIG_FIELDS, 32'h31, "CONFIG after a full write");
      axi_write(CONFIG_ADDR, 32'h00, 4'h0, order, response);
      expect_register(CONFIG_ADDR, CONFIG_FIELDS, 32'h31, "CONFIG after a write without strobes");
      axi_write(CONFIG_ADDR, 32'hFFFF_FF00, 4'hE, order, response);
      expect_register(CONFIG_ADDR, CONFIG_FIELDS, 32'h31, "CONFIG after a write of its upper bytes");
      axi_write(CONFIG_ADDR, 32'h20, 4'h1, order, response);
      expect_register(CONFIG_ADDR, CONFIG_FIELDS, 32'h20, "CONFIG after a byte 0 write");
    end
    write_register(GEOMETRY_ADDR, 32'h00AB_CDEF);
    expect_register(GEOMETRY_ADDR, GEOMETRY_FIELDS, 32'h002B_00EF, "GEOMETRY after a full write");
    write_register(GEOMETRY_ADDR, 32'h0011_2233, 4'h4);
    expect_register(GEOMETRY_ADDR, GEOMETRY_FIELDS, 32'h0011_00EF, "GEOMETRY after a byte 2 write");
    write_register(GEOMETRY_ADDR, 32'h0055_6677, 4'h1);
    expect_register(GEOMETRY_ADDR, GEOMETRY_FIELDS, 32'h0011_0077, "GEOMETRY after a byte 0 write");
    write_register(GEOMETRY_ADDR, 32'hFF00_FF00, 4'hA);
    expect_register(GEOMETRY_ADDR, GEOMETRY_FIELDS, 32'h0011_0077, "GEOMETRY after a write of bytes 1 and 3");

    // read-only registers ignore writes
    write_register(ID_ADDR, 32'h1234_5678);
    expect_register(ID_ADDR, '1, ID_VALUE, "ID after a write");
    write_register(STATUS_ADDR, 32'h0);
    expect_register(STATUS_ADDR, 32'h0000_7F03, 32'h0000_4003, "STATUS after a write");
    write_register(ROWS_ISSUED_ADDR, 32'h55);
    expect_register(ROWS_ISSUED_ADDR, '1, 0, "ROWS_ISSUED after a write");

    // a read and a write in flight together
    fork
      begin
        logic [1:0] write_response;
        axi_write(CONFIG_ADDR, 32'h11, 4'hF, 1, write_response);
        if (write_response !== OKAY) fail("CONFIG write refused beside a read");
      end
      begin
        logic [31:0] read_data;
        read_register(ID_ADDR, read_data);
        if (read_data !== ID_VALUE) fail("ID read beside a write");
      end
    join
    expect_register(CONFIG_ADDR, CONFIG_FIELDS, 32'h11, "CONFIG after a write beside a read");
    config_format = -1;

    // traffic with releases held, then the counters
    bad_beat_percent = 4;
    tile_bubble = 10;
    release_percent = 50;
    release_hold = 1;
    meta_gate_group = phase_first_group + 1;
    tile_gate_group = phase_first_group + 1;
    fork
      prepare_groups(0);
    join_none
    wait_group(phase_first_group + 1, 3000);
    bad_beat_percent = 0;
    `WAIT_CYCLES_UNTIL(tile_group == phase_first_group + 2 && issued == group_end_word[phase_first_group + 1]
                       - phase_first_word, 2000, "tiles 0 and 1 not done")
    repeat (20) @(posedge clk);
    expect_register(STATUS_ADDR, 32'h0000_7F01, (RING - issued) << 8 | 1, "STATUS with rows outstanding");
    release_hold = 0;
    `WAIT_CYCLES_UNTIL(release_due == 0 && released == issued, 200, "rows not released")
    repeat (4) @(posedge clk);
    expect_register(STATUS_ADDR, 32'h0000_7F03, 32'h0000_4003, "STATUS with every row released");
    expect_register(ROWS_ISSUED_ADDR, '1, count_rows, "ROWS_ISSUED");
    expect_register(META_WORDS_ADDR, '1, count_meta, "META_WORDS");
    expect_register(BEATS_WRITTEN_ADDR, '1, count_written, "BEATS_WRITTEN");
    expect_register(BEATS_DROPPED_ADDR, '1, count_dropped, "BEATS_DROPPED");
    if (count_dropped == 0) fail("no beat was dropped");
    expect_range(CONFLICT_ADDR, 0, 4 * count_rows, "CONFLICT_CYCLES");
    expect_range(WINDOW_FULL_ADDR, 0, cycle, "WINDOW_FULL_CYCLES");
    expect_register(CREDIT_STALL_ADDR, '1, 0, "CREDIT_STALL_CYCLES");

    // clear: no strobe, a zero, then a one
    write_register(CLEAR_ADDR, 32'h1, 4'h0);
    expect_register(ROWS_ISSUED_ADDR, '1, count_rows, "ROWS_ISSUED after a clear without strobe");
    write_register(CLEAR_ADDR, 32'hFFFF_FFFE);
    expect_register(META_WORDS_ADDR, '1, count_meta, "META_WORDS after writing 0 to the clear bit");
    write_register(CLEAR_ADDR, 32'h1);
    count_rows = 0;
    count_meta = 0;
    count_written = 0;
    count_dropped = 0;
    expect_register(ROWS_ISSUED_ADDR, '1, 0, "ROWS_ISSUED after a clear");
    expect_register(BEATS_WRITTEN_ADDR, '1, 0, "BEATS_WRITTEN after a clear");
    expect_register(BEATS_DROPPED_ADDR, '1, 0, "BEATS_DROPPED after a clear");
    expect_register(CONFLICT_ADDR, '1, 0, "CONFLICT_CYCLES after a clear");
    expect_register(WINDOW_FULL_ADDR, '1, 0, "WINDOW_FULL_CYCLES after a clear");
    expect_register(META_WORDS_ADDR, '1, 0, "META_WORDS after a clear");

    // a clear in the middle of the last tile's gathers
    meta_gate_group = FOREVER;
    tile_gate_group = FOREVER;
    `WAIT_CYCLES_UNTIL(issued >= group_first_word[phase_first_group + 2] - phase_first_word + 4, 2000,
                       "last tile not gathering")
    write_register(CLEAR_ADDR, 32'h1);
    wait_phase(4000);
    total = count_rows;
    read_register(ROWS_ISSUED_ADDR, data);
    if (int'(data) < total - rows_at_b - 1 || int'(data) > total - rows_at_aw + 1)
      fail($sformatf("ROWS_ISSUED %0d after a clear in traffic, expected %0d to %0d",
                     data, total - rows_at_b, total - rows_at_aw));
    expect_register(STATUS_ADDR, 32'h0000_7F03, 32'h0000_4003, "STATUS after the traffic");
  endtask

  // Core reset alone in mid-traffic, at several points within a clk cycle.
  task automatic hold_releases_when(int rows);
    while (issued < rows && core_up) @(posedge clk);
    release_hold = 1;
  endtask

  // With stalled set, the reset waits until every credit is out and no row has issued for 16
  // cycles, so every row written before it is known and read back afterwards.
  task automatic reset_in_traffic(real fraction, int tile_rows_sent, bit leftover, bit stalled = 0);
    int next;
    next = phase_end_group;
    if (needs_default(next)) fail("the first tile after a reset must use the reset configuration");
    config_ready[next] = 1;
    if (stalled) begin
      `WAIT_CYCLES_UNTIL(issued - released == RING && cycle - last_issue_cycle >= 16, 4000,
                         "credit ring not used up before the reset")
    end else begin
      `WAIT_CYCLES_UNTIL(tile_row >= tile_rows_sent && issued - released >= 20, 4000,
                         "no point with a half-sent tile and rows outstanding")
    end
    fork
      begin
        logic [31:0] data;
        logic [1:0] response;
        repeat (1) @(posedge clk);
        axi_read(ID_ADDR, data, response);
        if (data !== ID_VALUE || response !== OKAY) fail("ID read across a core reset");
      end
    join_none
    core_reset(fraction, 6, 1, leftover);
    config_defaults();
    release_hold = 0;
  endtask

  function automatic bit needs_default(int g);
    return g >= group_count || group_format[g] != 0 || group_swizzle[g] != 0
      || group_tile_rows[g] != 256 || group_meta_rows[g] != 128;
  endfunction

  task automatic test_core_reset();
    logic [31:0] data;
    release_percent = 100;
    tile_bubble = 20;
    fork
      prepare_groups(0);
    join_none
    hold_releases_when(20);
    wait_group(phase_first_group, 3000);
    `WAIT_CYCLES_UNTIL(tile_group == phase_first_group + 1, 3000, "tile 1 not started")
    reset_in_traffic(0.35, 30, 0);
    expect_register(STATUS_ADDR, 32'h0000_0001, 32'h0000_0001, "STATUS after a core reset");
    expect_register(CONFIG_ADDR, CONFIG_FIELDS, 0, "CONFIG after a core reset");
    expect_register(GEOMETRY_ADDR, GEOMETRY_FIELDS, 32'h007F00FF, "GEOMETRY after a core reset");

    // tile writes take the banks whenever a beat waits, so bubbles let the gathers keep up
    tile_bubble = 50;
    fork
      prepare_groups(1);
    join_none
    hold_releases_when(10);
    reset_in_traffic(0.8, 120, 1);

    fork
      prepare_groups(2);
    join_none
    hold_releases_when(5);
    reset_in_traffic(0.05, 0, 0, 1);

    // the credit ring is full after the reset, and a release in the first cycle is ignored
    tile_bubble = 20;
    fork
      prepare_groups(3);
    join_none
    wait_group(phase_first_group, 3000);
    release_hold = 1;
    `WAIT_CYCLES_UNTIL(issued - released == RING, 3000, "credit ring not used up after the reset")
    repeat (100) @(posedge clk);
    if (issued - released != RING) fail($sformatf("%0d rows outstanding, expected %0d", issued - released, RING));
    release_hold = 0;
    wait_phase(6000);
    end_checks();
  endtask

  // AXI reset alone, in mid-traffic, at several points within a clk cycle.
  task automatic axi_reset(real fraction, bit odd_edge, bit address_first);
    logic [31:0] data;
    int edges;
    while (write_busy || read_busy) axi_step();

    // a write in flight
    axi_step();
    s_axil_awaddr = CONFIG_ADDR;
    s_axil_wdata = (config_swizzle << 4) | config_format;
    s_axil_wstrb = 4'hF;
    s_axil_araddr = ROWS_ISSUED_ADDR;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = !address_first;
    s_axil_arvalid = 1'b1;
    if (address_first) begin
      edges = 0;
      do begin
        axi_step();
        edges++;
        if (edges > 100) fail("write address not taken");
      end while (!aw_fire && edges <= 100);
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b1;
    end

    @(posedge axi_clk);
    if (odd_edge) @(posedge clk);
    #(fraction * period_ns);
    axi_rst_n = 1'b0;
    axi_reset_asserted = 1;
    axi_reset_serial++;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_arvalid = 1'b1;
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    #0.001;
    if (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid)
      fail("an AXI ready or valid stays high after axi_rst_n falls");
    repeat (3) @(posedge axi_clk);
    #(0.3 * period_ns);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    axi_rst_n = 1'b1;

    // the first cycle with awready takes a write and a read
    edges = 0;
    do begin
      axi_step();
      edges++;
      if (edges > 4) begin
        fail("s_axil_awready did not rise within four axi_clk edges of axi_rst_n");
        break;
      end
    end while (!s_axil_awready);
    axi_reset_asserted = 0;
    s_axil_awaddr = CONFIG_ADDR;
    s_axil_wdata = (config_swizzle << 4) | config_format;
    s_axil_wstrb = 4'hF;
    s_axil_araddr = GEOMETRY_ADDR;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_arvalid = 1'b1;
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    axi_step();
    if (!(aw_fire && w_fire && ar_fire)) fail("a transfer was refused in the first cycle after the AXI reset");
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    edges = 0;
    while (!(s_axil_bvalid === 1'b0 && s_axil_rvalid === 1'b0 && !address_taken && !read_taken)) begin
      axi_step();
      if (r_fire && (last_rresp !== OKAY || (last_rdata & GEOMETRY_FIELDS) !==
                     ((((config_meta_rows - 1) << 16) | (config_tile_rows - 1)) & GEOMETRY_FIELDS)))
        fail("GEOMETRY read wrong after the AXI reset");
      if (b_fire && last_bresp !== OKAY) fail("CONFIG write refused after the AXI reset");
      edges++;
      if (edges > 50) begin
        fail("no response after the AXI reset");
        break;
      end
    end
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
  endtask

  task automatic test_axi_reset();
    release_percent = 90;
    tile_bubble = 10;
    fork
      prepare_groups(0);
    join_none
    `WAIT_CYCLES_UNTIL(issued >= 10, 3000, "no traffic")
    axi_reset(0.2, 0, 0);
    `WAIT_CYCLES_UNTIL(issued >= 100, 3000, "no traffic after the first AXI reset")
    axi_reset(0.7, 0, 1);
    axi_reset(0.4, 1, 0);
    `WAIT_CYCLES_UNTIL(issued >= 200, 3000, "no traffic after the AXI resets")
    axi_reset(0.95, 1, 1);
    wait_phase(6000);
    end_checks();
    expect_register(CONFIG_ADDR, CONFIG_FIELDS, (config_swizzle << 4) | config_format, "CONFIG after AXI resets");
    expect_register(GEOMETRY_ADDR, GEOMETRY_FIELDS, ((config_meta_rows - 1) << 16) | (config_tile_rows - 1),
                    "GEOMETRY after AXI resets");
  endtask

  // Every swizzle pattern in both formats, with fifth-cycle reads.
  task automatic test_swizzle();
    probe_reads = 1;
    early_config = 1;
    release_percent = 60;
    tile_bubble = 10;
    meta_bubble = 10;
    fork
      prepare_groups(0);
    join_none
    wait_phase(12000);
    end_checks();
    if (probe_count == 0) fail("no fifth-cycle read was made");
  endtask

  task automatic test_random();
    tile_bubble = below(40);
    meta_bubble = below(40);
    bad_beat_percent = below(4);
    release_percent = 30 + below(70);
    tile_first = chance(30);
    probe_reads = chance(50);
    early_config = chance(50);
    $display("random knobs: tile bubbles %0d%%, metadata bubbles %0d%%, bad beats %0d%%, releases %0d%%, tile first %0d, probes %0d, early configuration %0d",
             tile_bubble, meta_bubble, bad_beat_percent, release_percent, tile_first, probe_reads, early_config);
    fork
      prepare_groups(0);
    join_none
    wait_phase(12000);
    end_checks();
  endtask

  // MAIN
  initial begin : main
    int seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("case=%s", case_name)) case_name = test_name;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    if (random_state == 0) random_state = 1;
    tile_bubble = 0;
    meta_bubble = 0;
    bad_beat_percent = 0;
    release_percent = 100;
    release_hold = 0;
    tile_first = 0;
    meta_gate_group = FOREVER;
    tile_gate_group = FOREVER;
    tile_pause_until = 0;
    probe_reads = 0;
    load_case();
    power_on();
    case (test_name)
      "workload": test_workload("gather_rows_per_kcycle");
      "fp8": test_workload("fp8_rows_per_kcycle");
      "conflict": test_conflict();
      "stream": test_stream();
      "backpressure": test_backpressure();
      "write_priority": test_write_priority();
      "axi": test_axi();
      "core_reset": test_core_reset();
      "axi_reset": test_axi_reset();
      "swizzle": test_swizzle();
      "random": test_random();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

  initial begin : watchdog
    #1;
    repeat (MAX_CYCLES) @(posedge clk);
    fail("watchdog: the run did not end");
    finish_run();
  end
