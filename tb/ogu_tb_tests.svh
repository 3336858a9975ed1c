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
    close_core_gates();
    close_axi_gates();
    phase = 0;
    config_defaults();
    for (int g = 0; g < MAX_GROUPS; g++) begin
      tile_last_cycle[g] = FOREVER;
      window_rows[g] = 0;
    end
    first_link_cycle = -1;
    if (short_power_up) begin
      // each reset input low at exactly two edges of its own clock
      fork
        begin
          repeat (2) @(posedge clk);
          #(0.3 * period_ns);
          release_cycle = cycle;
          rst_n = 1'b1;
        end
        begin
          repeat (2) @(posedge axi_clk);
          #(1.3 * period_ns);
          axi_rst_n = 1'b1;
        end
      join
    end else begin
      repeat (5) @(posedge clk);
      #(0.3 * period_ns);
      release_cycle = cycle;
      rst_n = 1'b1;
      axi_rst_n = 1'b1;
    end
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
    expect_writes_answered("after the traffic");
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
  // and ends with the tile's last tc_issue_valid. In the changed revision the last beat can still
  // wait behind two others for up to five cycles each, so there the window starts twenty cycles
  // after it. Rows are the tc_issue_valid pulses from the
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

  function automatic int zero_rows_in(int g);
    int count;
    count = 0;
    for (int w = group_first_word[g]; w < group_end_word[g]; w++) begin
      if (word_last_row(meta_words[w], group_format[g]) < 0) count++;
    end
    return count;
  endfunction

  // Each row with an all-zero bitmap issues once, in its own ring row, and reads back as zeros.
  task automatic check_zero_rows(int g);
    int row;
    for (int w = group_first_word[g]; w < group_end_word[g]; w++) begin
      if (word_last_row(meta_words[w], group_format[g]) >= 0) continue;
      row = w - phase_first_word;
      if (!row_read[w] || !row_read_zero[w])
        fail($sformatf("row %0d with an all-zero bitmap did not read back as zeros", row));
      if (issue_ring[w] != row % RING)
        fail($sformatf("row %0d with an all-zero bitmap issued in ring row %0d", row, issue_ring[w]));
      if (w > phase_first_word && issue_cycle[w] <= issue_cycle[w - 1])
        fail($sformatf("row %0d with an all-zero bitmap has no tc_issue_valid of its own", row));
      if (w + 1 < group_end_word[g] && issue_ring[w + 1] != (row + 1) % RING)
        fail($sformatf("row %0d after an all-zero row issued in ring row %0d", row + 1, issue_ring[w + 1]));
    end
  endtask

  // Bank conflicts from a resident tile, one tile at a time, with the counters read around each. Tiles
  // with all-zero rows are gathered with releases held, so the credits that their rows took can be read.
  task automatic test_conflict();
    logic [31:0] conflict_before;
    logic [31:0] conflict_after;
    logic [31:0] full_before;
    logic [31:0] full_after;
    int start;
    int ideal;
    int ceiling;
    int ideal_full;
    int zero_rows;
    bit all_zero;
    tile_first = 1;
    probe_reads = 1;
    release_percent = 70;
    tile_bubble = 10;
    meta_gate_group = -1;
    for (int g = phase_end_group - 1; g > phase_first_group; g--) begin
      if (zero_rows_in(g) == group_meta_rows[g]) tile_gate_group = g - 1;
    end
    fork
      prepare_groups(0);
    join_none
    for (int g = phase_first_group; g < phase_end_group; g++) begin
      zero_rows = zero_rows_in(g);
      all_zero = zero_rows == group_meta_rows[g];
      if (zero_rows > 0) begin
        `WAIT_CYCLES_UNTIL(group_issued(g - 1) && release_due == 0 && released == issued, 2000,
                           "rows before a tile with all-zero rows not released")
        release_hold = 1;
      end
      if (all_zero) begin
        // metadata first, so that the rows wait for row 0 of their own tile
        `WAIT_CYCLES_UNTIL(config_ready[g] && tile_group == g, 2000, "tile of all-zero rows not configured")
        tile_first = 0;
        meta_gate_group = g;
        `WAIT_CYCLES_UNTIL(meta_index == group_end_word[g], 2000, "metadata of all-zero rows not taken")
        repeat (30) @(posedge clk);
        if (issued != group_first_word[g] - phase_first_word)
          fail("a row with an all-zero bitmap issued before row 0 of its tile was sent");
        read_register(CONFLICT_ADDR, conflict_before);
        read_register(WINDOW_FULL_ADDR, full_before);
        start = cycle;
        tile_gate_group = FOREVER;
      end else begin
        `WAIT_CYCLES_UNTIL(tile_group > g && cycle > tile_last_cycle[g] + 12, 2000, "tile not sent")
        read_register(CONFLICT_ADDR, conflict_before);
        read_register(WINDOW_FULL_ADDR, full_before);
        start = cycle;
        meta_gate_group = g;
      end
      wait_group(g, 2000);
      repeat (8) @(posedge clk);
      if (zero_rows > 0) begin
        expect_register(STATUS_ADDR, 32'h0000_7F00, (RING - (issued - released)) << 8,
                        $sformatf("STATUS credits after tile %0d with %0d all-zero rows", g - phase_first_group, zero_rows));
        check_zero_rows(g);
        release_hold = 0;
      end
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
  // its metadata and rows gathered while their tile is still arriving. The last four tiles meet at
  // their boundaries: metadata of the next tile ahead of its first beat, then the first beat of the
  // next tile ahead of the last words of the current one.
  task automatic test_stream();
    int ahead;
    int behind;
    int sent;
    int beats_held;
    ahead = phase_end_group - 4;
    behind = phase_end_group - 2;
    tile_bubble = 30;
    meta_bubble = 10;
    bad_beat_percent = 3;
    release_percent = 80;
    meta_gate_group = phase_first_group + 1;
    tile_gate_group = ahead - 1;
    fork
      prepare_groups(0);
    join_none
    `WAIT_CYCLES_UNTIL(tile_group == phase_first_group + 3, 4000, "tile 2 not sent")
    repeat (30) @(posedge clk);
    if (tile_row > 2 || tile_group != phase_first_group + 3) fail("tile 3 went on before tile 2 had metadata");
    meta_gate_group = ahead - 1;
    `WAIT_CYCLES_UNTIL(tile_group == phase_first_group + 3 && tile_row >= 20, 4000, "tile 3 not sent")
    tile_pause_until = cycle + 60;
    wait_group(ahead - 1, 12000);
    if (count_dropped == 0) fail("no beat was dropped");
    bad_beat_percent = 0;

    // FP8 tile written whole, then its metadata and the next tile's, whose first row reads row 5
    tile_gate_group = ahead;
    `WAIT_CYCLES_UNTIL(tile_group > ahead, 2000, "first FP8 tile not sent")
    meta_gate_group = ahead + 1;
    `WAIT_CYCLES_UNTIL(meta_index == group_end_word[ahead + 1] && group_issued(ahead), 2000,
                       "metadata of the two FP8 tiles not taken")
    repeat (40) @(posedge clk);
    if (issued != group_end_word[ahead] - phase_first_word)
      fail("a row of the next tile issued with only the previous tile in the staging banks");
    tile_gate_group = ahead + 1;
    tile_stop_row = 5;
    `WAIT_CYCLES_UNTIL(tile_group == ahead + 1 && tile_row == 5, 2000, "rows 0 to 4 of the next tile not sent")
    repeat (30) @(posedge clk);
    if (issued != group_end_word[ahead] - phase_first_word)
      fail("a row of the next tile that reads row 5 issued before that tile's row 5 was sent");
    tile_stop_row = FOREVER;
    wait_group(ahead + 1, 2000);

    // BF16 tile sent whole with its last three words held back, then the next tile's beats
    meta_stop_word = group_end_word[behind] - 3;
    meta_gate_group = behind;
    tile_gate_group = behind;
    `WAIT_CYCLES_UNTIL(tile_group > behind && meta_index == meta_stop_word
                       && issued == meta_stop_word - phase_first_word, 2000, "BF16 tile not gathered up to its last words")
    repeat (8) @(posedge clk);
    sent = count_written;
    tile_gate_group = behind + 1;
    repeat (40) @(posedge clk);
    beats_held = tile_group > behind + 1 ? group_tile_rows[behind + 1] : tile_row;
    if (beats_held > 2)
      fail($sformatf("%0d beats of the next tile taken while the current tile still has words to come", beats_held));
    expect_register(BEATS_WRITTEN_ADDR, '1, sent,
                    "BEATS_WRITTEN with the next tile waiting for the last words of the current tile");
    if (issued != meta_stop_word - phase_first_word) fail("a row issued without its metadata word");
    meta_stop_word = FOREVER;
    meta_gate_group = FOREVER;
    wait_phase(6000);
    end_checks();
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
  // every cycle, then the same link load against rows whose last request is granted first. The base
  // revision writes a waiting beat at once. The changed revision gives the reads four cycles in five
  // while the window is full, and writes a waiting beat within five cycles.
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
    watch_waits = 1;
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
    watch_waits = 0;
    repeat (10) @(posedge clk);
    read_register(WINDOW_FULL_ADDR, full_after);
    read_register(CREDIT_STALL_ADDR, stall_after);
    $display("tile link with the window full: %0d beats taken in %0d cycles offered, longest wait %0d cycles",
             watch_taken, watch_offered, watch_longest_gap);
    if (macro_checks)
      $display("staging writes with the window full (revision %s): %0d, each %0d to %0d cycles after the beat could be written",
               revision, watch_writes, watch_shortest_wait, watch_longest_wait);
    if (watch_longest_gap > 4) fail($sformatf("a tile beat waited %0d cycles for the link", watch_longest_gap));
    if (watch_taken < 200) fail("too few beats sent with the window full");
    if (macro_checks && watch_writes < 200) fail("too few beats written with the window full");
    if (macro_checks && change1 && watch_shortest_wait != 5)
      fail($sformatf("a beat was written %0d cycles after it could be, before four cycles reserved for reads",
                     watch_shortest_wait));
    if (change1 && watch_taken > watch_offered / 5 + 2)
      fail($sformatf("%0d beats taken in %0d cycles with the window full, at most one in five",
                     watch_taken, watch_offered));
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

    // Banks 0, 0 and 3 in slots 0, 2 and 3 of every row, with a beat offered in every cycle. A one-cycle
    // gap in the beats gives the pick one cycle while the writes take the others, so the rows alternate
    // between a pick that grants slots 0 and 3 and one that grants slot 2 and issues the row.
    `WAIT_CYCLES_UNTIL(config_ready[second] && tile_group == second, 2000, "second tile not configured")
    tile_stop_row = 8;
    tile_gate_group = second;
    `WAIT_CYCLES_UNTIL(tile_row == 8, 200, "rows 0 to 7 of the second tile not sent")
    repeat (8) @(posedge clk);
    tile_stop_row = FOREVER;
    repeat (4) @(posedge clk);
    meta_gate_group = second;
    if (change1) meta_stop_word = group_first_word[second] + 8;
    rows_before = issued;
    `WAIT_CYCLES_UNTIL(meta_index >= group_first_word[second] + 8, 200, "metadata of the second tile not taken")
    repeat (20) @(posedge clk);
    if (!change1 && issued != rows_before) fail("a row issued while a tile beat waited in every cycle");
    if (change1 && issued == rows_before) fail("no row issued with the window full and a beat waiting in every cycle");
    issued_last = 0;
    held = 0;
    if (change1) begin
      // Eight rows fill the window, so the reads win until the last row is alone in it. That row then
      // waits for gaps like every row of the base revision. One more row, alone in the window, then gets
      // one pick.
      for (int tries = 0; tries < 12 && issued < meta_index - phase_first_word; tries++) begin
        tile_gap = 1;
        repeat (8) @(posedge clk);
      end
      if (issued != meta_index - phase_first_word) fail("the rows of the second tile did not issue");
      rows_before = issued;
      meta_stop_word++;
      `WAIT_CYCLES_UNTIL(meta_index == meta_stop_word, 200, "ninth word of the second tile not taken")
      repeat (12) @(posedge clk);
      if (issued != rows_before || (macro_checks && staging_reads.size() != 0))
        fail("a row alone in the window was granted while a tile beat waited in every cycle");
      tile_gap = 1;
      repeat (8) @(posedge clk);
      held = issued == rows_before && tile_group == second && (!macro_checks || staging_reads.size() == 2);
    end else begin
      for (int tries = 0; tries < 12 && !held && tile_group == second; tries++) begin
        rows_before = issued;
        tile_gap = 1;
        repeat (8) @(posedge clk);
        held = issued_last && issued == rows_before && tile_group == second;
        issued_last = issued > rows_before;
      end
    end
    if (!held) fail("no row was left waiting for slot 2 after its slots 0 and 3");

    // core reset with slot 2 waiting, then a first row whose slots 2 and 3 wait for tile row 9
    core_reset(0.5, 6, 0, 0);
    config_defaults();
    release_hold = 0;
    tile_stop_row = 1;
    meta_stop_word = FOREVER;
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
    expect_register(CONTROL_ADDR, '1, 0, "CONTROL after reset");
    read_register(CLEAR_ADDR, data);

    // unmapped addresses
    for (int i = 0; i < 8; i++) begin
      logic [11:0] address;
      address = (i == 0) ? 12'h044 : (i == 1) ? 12'h018 : (i == 2) ? 12'h01C : (i == 3) ? 12'h03C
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
    write_register(CONTROL_ADDR, 32'hFFFF_FFFF);
    expect_register(CONTROL_ADDR, '1, 32'h1, "CONTROL after a full write");
    write_register(CONTROL_ADDR, 32'h0, 4'h0);
    expect_register(CONTROL_ADDR, '1, 32'h1, "CONTROL after a write without strobes");
    write_register(CONTROL_ADDR, 32'hFFFF_FF00, 4'hF);
    expect_register(CONTROL_ADDR, '1, 32'h0, "CONTROL after a write of 0 to ENABLE");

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

    // ENABLE cleared with nothing in flight, then the last tile offered on both links
    write_register(CONTROL_ADDR, 32'h0);
    meta_gate_group = FOREVER;
    tile_gate_group = FOREVER;
    repeat (40) @(posedge clk);
    if (!tile_pending || !meta_pending) fail("the last tile was not offered");
    if (tile_group != phase_first_group + 2 || tile_row != 0 || meta_index != group_first_word[phase_first_group + 2])
      fail("a north link took a transfer after CONTROL.ENABLE was written to 0");
    write_register(CONTROL_ADDR, 32'h1);

    // a clear in the middle of the last tile's gathers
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
    soak_counters();
  endtask

  // COUNTER SOAK
  // Takes every counter past 65,536 events and reads all 32 bits back. Every soak word reads the last
  // row of its tile and takes two picks, so a tile is written whole before any of its requests enters
  // the window and each tile adds exactly the model's ideal conflict and window-full cycles. The credit
  // stall in the first tile adds its own cycles to the window-full count.
  localparam int SOAK_EVENTS = 65536 + 256;
  localparam int SOAK_STALL = 65536 + 400;

  task automatic expect_counters(input longint rows, input longint written, input longint dropped,
                                 input longint conflict, input longint full, input longint stall,
                                 input longint words, input string name);
    expect_register(ROWS_ISSUED_ADDR, '1, rows[31:0], {"ROWS_ISSUED ", name});
    expect_register(BEATS_WRITTEN_ADDR, '1, written[31:0], {"BEATS_WRITTEN ", name});
    expect_register(BEATS_DROPPED_ADDR, '1, dropped[31:0], {"BEATS_DROPPED ", name});
    expect_register(CONFLICT_ADDR, '1, conflict[31:0], {"CONFLICT_CYCLES ", name});
    expect_register(WINDOW_FULL_ADDR, '1, full[31:0], {"WINDOW_FULL_CYCLES ", name});
    expect_register(CREDIT_STALL_ADDR, '1, stall[31:0], {"CREDIT_STALL_CYCLES ", name});
    expect_register(META_WORDS_ADDR, '1, words[31:0], {"META_WORDS ", name});
  endtask

  task automatic soak_counters();
    int tile_rows;
    int meta_rows;
    int ring_start;
    longint stall;
    longint conflict;
    longint full;
    soak_group = -1;
    for (int g = group_count - 1; g >= 0; g--) begin
      if (group_soak[g]) soak_group = g;
    end
    if (soak_group < 0) begin
      fail("no soak group in the case");
      return;
    end
    tile_rows = group_tile_rows[soak_group];
    meta_rows = group_meta_rows[soak_group];
    soak_tiles = (SOAK_EVENTS + meta_rows - 1) / meta_rows;
    if (soak_tiles * tile_rows < SOAK_EVENTS) soak_tiles = (SOAK_EVENTS + tile_rows - 1) / tile_rows;

    // The expected rows hold for the ring rows that the model gave the group, which every repeat keeps
    ring_start = group_first_word[soak_group] - phase_first_word;
    if (issued % RING != ring_start % RING)
      fail($sformatf("soak starts in ring row %0d, its expected rows in ring row %0d",
                     issued % RING, ring_start % RING));
    if (meta_rows % RING != 0)
      fail($sformatf("soak group of %0d rows, so its repeats do not keep the ring rows of its expected rows",
                     meta_rows));

    wait_idle();
    if (needs_config(soak_group)) write_config(soak_group);
    write_register(CONTROL_ADDR, 32'h1);
    write_register(CLEAR_ADDR, 32'h1);
    count_rows = 0;
    count_meta = 0;
    count_written = 0;
    count_dropped = 0;
    expect_counters(0, 0, 0, 0, 0, 0, 0, "before the soak");

    // credits used up, then beats with unexpected row numbers while the oldest row waits
    cycle_limit = cycle + SOAK_STALL + soak_tiles * (tile_rows + 2 * meta_rows + 64) + 4000;
    release_percent = 100;
    release_hold = 1;
    soak_rows = 0;
    soak_words = 0;
    soak_beats = 0;
    soak_beat_limit = tile_rows;
    soak_stall_first = -1;
    soak_stall_release = -1;
    soak_on = 1;
    `WAIT_CYCLES_UNTIL(soak_stall_first >= 0, 2000, "credit ring not used up in the soak")
    soak_bad = 1;
    while (cycle < soak_stall_first + SOAK_STALL - 40) @(posedge clk);
    soak_bad = 0;
    if (soak_rows != RING) fail($sformatf("%0d soak rows issued with no release, expected %0d", soak_rows, RING));

    // the next tiles wait behind the stalled one, then every tile runs with free releases
    soak_beat_limit = soak_tiles * tile_rows;
    while (cycle < soak_stall_first + SOAK_STALL - 2) @(posedge clk);
    release_hold = 0;
    `WAIT_CYCLES_UNTIL(soak_rows == soak_tiles * meta_rows && release_due == 0 && released == issued,
                       soak_tiles * (tile_rows + 2 * meta_rows + 64),
                       $sformatf("soak did not finish: %0d of %0d rows issued, %0d beats taken", soak_rows,
                                 soak_tiles * meta_rows, soak_beats))
    repeat (8) @(posedge clk);

    stall = soak_stall_release - soak_stall_first + 1;
    conflict = longint'(soak_tiles) * longint'(group_stats[soak_group][15:0]);
    full = longint'(soak_tiles) * longint'(group_stats[soak_group][63:48]) + stall;
    $display("counter soak: %0d tiles, %0d rows, %0d beats written, %0d dropped, %0d conflict, %0d window-full %s",
             soak_tiles, count_rows, count_written, count_dropped, conflict, full,
             $sformatf("and %0d credit-stall cycles", stall));
    if (count_rows < SOAK_EVENTS || count_meta < SOAK_EVENTS || count_written < SOAK_EVENTS
        || count_dropped < SOAK_EVENTS || conflict < SOAK_EVENTS || full < SOAK_EVENTS || stall < SOAK_EVENTS)
      fail($sformatf("a soak count stays below %0d", SOAK_EVENTS));
    expect_counters(count_rows, count_written, count_dropped, conflict, full, stall, count_meta, "after the soak");

    // a clear with every upper half set
    write_register(CLEAR_ADDR, 32'h1);
    expect_counters(0, 0, 0, 0, 0, 0, 0, "after a clear that ends the soak");
    soak_on = 0;
    expect_register(STATUS_ADDR, 32'h0000_7F03, 32'h0000_4003, "STATUS after the soak");
    expect_writes_answered("after the soak");
  endtask

  // Core reset alone in mid-traffic, at several points within a clk cycle.
  task automatic hold_releases_when(int rows);
    while (issued < rows && core_up) @(posedge clk);
    release_hold = 1;
  endtask

  // AXI traffic that has no effect on the core: writes to ID, writes to CONFIG without strobes and ID reads.
  bit axi_traffic_on = 0;

  task automatic axi_traffic_writes();
    logic [1:0] response;
    while (axi_traffic_on) begin
      if (chance(50)) axi_write(ID_ADDR, random32(), 4'hF, below(3), response);
      else axi_write(CONFIG_ADDR, random32(), 4'h0, below(3), response);
      if (response !== OKAY) fail($sformatf("write across a core reset answered %b", response));
    end
  endtask

  task automatic axi_traffic_reads();
    logic [31:0] data;
    logic [1:0] response;
    while (axi_traffic_on) begin
      axi_read(ID_ADDR, data, response);
      if (data !== ID_VALUE || response !== OKAY) fail("ID read across a core reset");
      repeat (below(2)) axi_step();
    end
  endtask

  // With stalled set, the reset waits until every credit is out and no row has issued for 16
  // cycles, so every row written before it is known and read back afterwards.
  task automatic reset_in_traffic(real fraction, int tile_rows_sent, bit leftover, bit stalled = 0);
    if (stalled) begin
      `WAIT_CYCLES_UNTIL(issued - released == RING && cycle - last_issue_cycle >= 16, 4000,
                         "credit ring not used up before the reset")
    end else begin
      `WAIT_CYCLES_UNTIL(tile_row >= tile_rows_sent && issued - released >= 20, 4000,
                         "no point with a half-sent tile and rows outstanding")
    end
    axi_traffic_on = 1;
    fork
      axi_traffic_writes();
      axi_traffic_reads();
    join_none
    repeat (2 + below(6)) @(posedge clk);
    core_reset(fraction, 6, 1, leftover);
    fork
      begin
        repeat (20) @(posedge clk);
        axi_traffic_on = 0;
      end
    join_none
    config_defaults();
    release_hold = 0;
    meta_stop_word = FOREVER;
  endtask

  // An AXI write to CONFIG across a core reset with no traffic. Kinds 0 and 3 have the address taken
  // before rst_n falls, and the data offered five edges into the reset (0), once the readies must be
  // low, or at the first axi_clk edge (3). Kind 1 is taken whole at the edge before rst_n falls, and
  // kind 2 is offered just after rst_n falls, before the timed reset reaches the AXI readies.
  task automatic write_across_core_reset(int kind);
    logic [31:0] value;
    int answers;
    int edges;
    int data_cycle;
    bit address_done;
    bit data_done;
    bit address_first;
    logic [31:0] data;
    value = (kind == 0) ? 32'h0000_0021 : (kind == 1) ? 32'h0000_0031 : (kind == 2) ? 32'h0000_0010 : 32'h0000_0001;
    address_first = kind == 0 || kind == 3;
    data_cycle = FOREVER;
    while (write_busy) axi_step();
    write_busy = 1;
    answers = write_responses;
    address_done = 0;
    data_done = 0;
    s_axil_awaddr = CONFIG_ADDR;
    s_axil_wdata = value;
    s_axil_wstrb = 4'hF;
    if (kind == 2) begin
      @(posedge axi_clk);
      #(0.3 * period_ns);
      assert_core_reset();
      s_axil_awvalid = 1'b1;
      s_axil_wvalid = 1'b1;
    end else begin
      axi_step();
      s_axil_awvalid = 1'b1;
      s_axil_wvalid = kind == 1;
      edges = 0;
      do begin
        axi_step();
        if (aw_fire) begin
          address_done = 1;
          s_axil_awvalid = 1'b0;
        end
        if (w_fire) begin
          data_done = 1;
          s_axil_wvalid = 1'b0;
        end
        edges++;
      end while (!(address_done && (data_done || address_first)) && edges < 20);
      if (address_first) begin
        @(posedge clk);
        #(0.6 * period_ns);
      end
      assert_core_reset();
      if (kind == 0) repeat (5) @(posedge clk);
      if (address_first) begin
        axi_step();
        s_axil_wvalid = 1'b1;
      end
    end
    fork
      begin
        repeat (12) @(posedge clk);
        #(0.3 * period_ns);
        release_core_reset(0, 0);
      end
    join_none
    s_axil_bready = 1'b1;
    edges = 0;
    while (!(address_done && data_done && core_up && write_responses != answers) && edges < 100) begin
      axi_step();
      if (aw_fire) begin
        address_done = 1;
        s_axil_awvalid = 1'b0;
      end
      if (w_fire) begin
        data_done = 1;
        data_cycle = cycle;
        s_axil_wvalid = 1'b0;
      end
      edges++;
    end
    repeat (10) axi_step();
    s_axil_bready = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    write_busy = 0;
    if (!core_up) wait (core_up);
    if (kind == 0 && data_cycle < up_cycle)
      fail($sformatf("write data taken %0d cycles before tc_online rose after a core reset", up_cycle - data_cycle));
    if (write_responses - answers != 1 || last_bresp !== OKAY)
      fail($sformatf("CONFIG write across a core reset (kind %0d) answered %0d times, last %b",
                     kind, write_responses - answers, last_bresp));
    read_register(CONFIG_ADDR, data);
    if (kind == 1 && (data & CONFIG_FIELDS) === 0) begin
      $display("CONFIG write taken at the edge before rst_n fell was performed before the timed reset and cleared by it");
    end else if ((data & CONFIG_FIELDS) !== value) begin
      fail($sformatf("CONFIG reads %h after a write across a core reset (kind %0d), expected %h", data, kind, value));
    end
    expect_register(GEOMETRY_ADDR, GEOMETRY_FIELDS, 32'h007F00FF, "GEOMETRY after a CONFIG write across a core reset");
    expect_register(CONTROL_ADDR, '1, 0, "CONTROL after a CONFIG write across a core reset");
  endtask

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
    reset_in_traffic(0.35, 30, 1);
    expect_register(STATUS_ADDR, 32'h0000_0001, 32'h0000_0001, "STATUS after a core reset");
    expect_register(CONFIG_ADDR, CONFIG_FIELDS, 0, "CONFIG after a core reset");
    expect_register(GEOMETRY_ADDR, GEOMETRY_FIELDS, 32'h007F00FF, "GEOMETRY after a core reset");
    expect_register(CONTROL_ADDR, '1, 0, "CONTROL after a core reset");

    // Rows 0 to 99 of a 256-row tile sent and later metadata held back at the reset. Tile writes take
    // the banks whenever a beat waits, so bubbles let the gathers keep up.
    tile_bubble = 50;
    meta_stop_word = phase_first_word + 60;
    fork
      prepare_groups(1);
    join_none
    hold_releases_when(10);
    reset_in_traffic(0.8, 100, 0);

    // row 0 and the first word offered since the first cycle, refused until ENABLE
    repeat (40) @(posedge clk);
    if (!tile_pending || !meta_pending || tile_row != 0 || meta_index != phase_first_word)
      fail("a north link took a transfer after a core reset before CONTROL.ENABLE was written");
    expect_register(CONTROL_ADDR, '1, 0, "CONTROL after a core reset in mid-tile");
    expect_register(STATUS_ADDR, 32'h0000_7F03, 32'h0000_4003, "STATUS with the north links offered before ENABLE");
    expect_register(BEATS_WRITTEN_ADDR, '1, 0, "BEATS_WRITTEN before ENABLE");
    expect_register(META_WORDS_ADDR, '1, 0, "META_WORDS before ENABLE");
    if (!needs_config(phase_first_group) || group_tile_rows[phase_first_group] == 256 || group_swizzle[phase_first_group] == 0)
      fail("the tile after the mid-tile reset must have its own geometry and swizzle");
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

    // CONFIG writes across a core reset with the unit idle
    for (int kind = 0; kind < 4; kind++) write_across_core_reset(kind);
    expect_writes_answered("after the CONFIG writes across core resets");
  endtask

  // Asserts axi_rst_n with every AXI valid and ready held high. A write in flight is dropped.
  task automatic assert_axi_reset();
    axi_rst_n = 1'b0;
    close_axi_gates();
    axi_reset_asserted = 1;
    axi_reset_serial++;
    write_responses = write_accepts;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_arvalid = 1'b1;
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    #0.001;
    if (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid)
      fail("an AXI ready or valid stays high after axi_rst_n falls");
  endtask

  task automatic release_axi_reset();
    int edges;
    repeat (3) @(posedge axi_clk);
    #(0.3 * period_ns);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    axi_rst_n = 1'b1;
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
  endtask

  // AXI reset at a point inside an axi_clk cycle while a write of a new value to CONFIG or GEOMETRY is
  // offered, or just after it was taken. The register then holds its old value or the whole new one,
  // and no other register changes. The old values are written back before the next tile starts.
  task automatic axi_reset_in_write(real fraction, logic [11:0] address, logic [31:0] value, bit taken);
    logic [31:0] config_value;
    logic [31:0] geometry_value;
    logic [31:0] data;
    int edges;
    config_value = (config_swizzle << 4) | config_format;
    geometry_value = ((config_meta_rows - 1) << 16) | (config_tile_rows - 1);
    while (write_busy || read_busy) axi_step();
    write_busy = 1;
    read_busy = 1;
    if (taken) begin
      axi_step();
    end else begin
      @(posedge axi_clk);
      #0.001;
    end
    s_axil_awaddr = address;
    s_axil_wdata = value;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    if (taken) begin
      edges = 0;
      do begin
        @(posedge axi_clk);
        #0.001;
        if (aw_fire) s_axil_awvalid = 1'b0;
        if (w_fire) s_axil_wvalid = 1'b0;
        edges++;
      end while ((s_axil_awvalid || s_axil_wvalid) && edges < 20);
      if (edges >= 20) fail("write before an AXI reset not taken");
      #(fraction * 2.0 * period_ns - 0.001);
    end else begin
      #(fraction * 2.0 * period_ns - 0.001);
    end
    assert_axi_reset();
    release_axi_reset();
    write_busy = 0;
    read_busy = 0;

    read_register(CONFIG_ADDR, data);
    if ((data & CONFIG_FIELDS) !== config_value
        && !(address == CONFIG_ADDR && (data & CONFIG_FIELDS) === (value & CONFIG_FIELDS)))
      fail($sformatf("CONFIG reads %h after an AXI reset in a write of %h to %h, old value %h",
                     data, value, address, config_value));
    if ((data & CONFIG_FIELDS) !== config_value) write_register(CONFIG_ADDR, config_value);
    read_register(GEOMETRY_ADDR, data);
    if ((data & GEOMETRY_FIELDS) !== geometry_value
        && !(address == GEOMETRY_ADDR && (data & GEOMETRY_FIELDS) === (value & GEOMETRY_FIELDS)))
      fail($sformatf("GEOMETRY reads %h after an AXI reset in a write of %h to %h, old value %h",
                     data, value, address, geometry_value));
    if ((data & GEOMETRY_FIELDS) !== geometry_value) write_register(GEOMETRY_ADDR, geometry_value);
    expect_register(CONTROL_ADDR, '1, 32'h1, "CONTROL after an AXI reset");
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
    assert_axi_reset();
    release_axi_reset();

    // the first cycle with awready takes a write and a read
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
    real fraction;
    release_percent = 90;
    tile_bubble = 10;
    meta_gate_group = phase_first_group;
    tile_gate_group = phase_first_group;
    fork
      prepare_groups(0);
    join_none
    `WAIT_CYCLES_UNTIL(issued >= 10, 3000, "no traffic")
    axi_reset(0.2, 0, 0);

    // writes of new values cut by an AXI reset, two in each tile while it gathers
    for (int g = phase_first_group; g < phase_end_group; g++) begin
      meta_gate_group = g;
      tile_gate_group = g;
      `WAIT_CYCLES_UNTIL(issued >= group_first_word[g] - phase_first_word + 8, 3000, "tile not gathering")
      for (int i = 0; i < 2; i++) begin
        fraction = 0.1 + 0.16 * (2 * (g - phase_first_group) + i);
        if (i == 0) axi_reset_in_write(fraction, CONFIG_ADDR, 32'h0000_0020, g % 2);
        else axi_reset_in_write(fraction, GEOMETRY_ADDR, 32'h0035_00A7, !(g % 2));
      end
    end
    meta_gate_group = FOREVER;
    tile_gate_group = FOREVER;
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

  // RESETS OF THE LEAST LENGTH
  // Core reset low at exactly two clk edges, with every core valid held high while rst_n is low and an
  // access to every core port in the first cycle after the reset.
  task automatic core_pulse(real fall, real rise);
    @(posedge clk);
    #(fall * period_ns);
    assert_core_reset();
    repeat (2) @(posedge clk);
    #(rise * period_ns);
    release_core_reset(1, 0);
    config_defaults();
    release_hold = 0;
    meta_stop_word = FOREVER;
  endtask

  // AXI reset low at exactly two axi_clk edges. A response waits for its ready when axi_rst_n falls:
  // a read with the write channel idle, or a write with the read channel idle. With held set, every
  // AXI valid and ready is raised as the reset falls and stays high until the first cycle after it.
  // That cycle then takes a write and a read, and each is answered once, with no answer to the
  // dropped access.
  task automatic axi_pulse(real fall, bit odd_edge, real rise, bit write_waiting, bit held);
    logic [31:0] config_value;
    logic [31:0] geometry_value;
    int edges;
    int writes;
    int reads;
    config_value = (config_swizzle << 4) | config_format;
    geometry_value = ((config_meta_rows - 1) << 16) | (config_tile_rows - 1);
    while (write_busy || read_busy) axi_step();
    write_busy = 1;
    read_busy = 1;

    // response held by its master
    axi_step();
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    if (write_waiting) begin
      s_axil_awaddr = CONFIG_ADDR;
      s_axil_wdata = config_value;
      s_axil_wstrb = 4'hF;
      s_axil_awvalid = 1'b1;
      s_axil_wvalid = 1'b1;
    end else begin
      s_axil_araddr = ID_ADDR;
      s_axil_arvalid = 1'b1;
    end
    edges = 0;
    while (!(write_waiting ? s_axil_bvalid : s_axil_rvalid) && edges < 20) begin
      axi_step();
      if (aw_fire) s_axil_awvalid = 1'b0;
      if (w_fire) s_axil_wvalid = 1'b0;
      if (ar_fire) s_axil_arvalid = 1'b0;
      edges++;
    end
    if (edges >= 20) fail("no response to hold before the AXI reset");
    axi_step();

    // axi_rst_n low at edges A and A + 1
    @(posedge axi_clk);
    if (odd_edge) @(posedge clk);
    #(fall * period_ns);
    axi_rst_n = 1'b0;
    close_axi_gates();
    axi_reset_asserted = 1;
    axi_reset_serial++;
    write_responses = write_accepts;
    if (held) begin
      s_axil_awaddr = CONFIG_ADDR;
      s_axil_wdata = config_value;
      s_axil_wstrb = 4'hF;
      s_axil_araddr = GEOMETRY_ADDR;
      s_axil_awvalid = 1'b1;
      s_axil_wvalid = 1'b1;
      s_axil_arvalid = 1'b1;
      s_axil_bready = 1'b1;
      s_axil_rready = 1'b1;
    end
    repeat (2) @(posedge axi_clk);
    #(rise * 2.0 * period_ns);
    axi_rst_n = 1'b1;

    // first cycle, then a write and a read taken in it
    edges = 0;
    do begin
      axi_step();
      edges++;
    end while (!s_axil_awready && edges < 4);
    if (!s_axil_awready) fail("s_axil_awready did not rise within four axi_clk edges of a two-edge AXI reset");
    axi_reset_asserted = 0;
    s_axil_awaddr = CONFIG_ADDR;
    s_axil_wdata = config_value;
    s_axil_wstrb = 4'hF;
    s_axil_araddr = GEOMETRY_ADDR;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_arvalid = 1'b1;
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    axi_step();
    if (!(aw_fire && w_fire && ar_fire))
      fail("a transfer was refused in the first cycle after a two-edge AXI reset");
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    writes = 0;
    reads = 0;
    repeat (16) begin
      axi_step();
      if (b_fire) begin
        writes++;
        if (last_bresp !== OKAY) fail($sformatf("CONFIG write after a two-edge AXI reset answered %b", last_bresp));
      end
      if (r_fire) begin
        reads++;
        if (last_rresp !== OKAY || (last_rdata & GEOMETRY_FIELDS) !== (geometry_value & GEOMETRY_FIELDS))
          fail($sformatf("GEOMETRY read after a two-edge AXI reset returned %h (%b), GEOMETRY holds %h",
                         last_rdata, last_rresp, geometry_value));
      end
    end
    if (writes != 1 || reads != 1)
      fail($sformatf("%0d write and %0d read responses to the accesses of the first cycle after a two-edge AXI reset",
                     writes, reads));
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    write_busy = 0;
    read_busy = 0;
  endtask

  function automatic void report_windows(int core_expected, int axi_expected);
    $display("gated outputs sampled %0d times, %0d core and %0d AXI reset windows closed", gate_samples,
             core_windows, axi_windows);
    if (core_windows != core_expected || axi_windows != axi_expected)
      report_failure($sformatf("%0d core and %0d AXI reset windows reached their first cycle, expected %0d and %0d",
                               core_windows, axi_windows, core_expected, axi_expected));
  endfunction

  // Both resets at their least length from power-up, then three core resets with rows issuing: from a
  // resident tile, with a tile streaming and from a resident tile again.
  task automatic test_core_reset_pulse();
    release_percent = 100;
    fork
      prepare_groups(0);
    join_none
    `WAIT_CYCLES_UNTIL(issued >= 40 && cycle - last_issue_cycle <= 2, 3000, "rows not issuing before the first core reset")
    core_pulse(0.1, 0.05);

    // Tile writes take the banks whenever a beat waits, so bubbles let the gathers keep up
    tile_bubble = 30;
    fork
      prepare_groups(1);
    join_none
    `WAIT_CYCLES_UNTIL(tile_row >= 24 && issued >= 4 && cycle - last_issue_cycle <= 2, 3000,
                       "rows not issuing with the tile streaming before the second core reset")
    core_pulse(0.5, 0.3);
    tile_bubble = 0;
    fork
      prepare_groups(2);
    join_none
    `WAIT_CYCLES_UNTIL(issued >= 40 && cycle - last_issue_cycle <= 2, 3000, "rows not issuing before the third core reset")
    core_pulse(0.9, 0.95);
    fork
      prepare_groups(3);
    join_none
    wait_phase(4000);
    end_checks();
    report_windows(4, 1);
  endtask

  // Both resets at their least length from power-up, then four AXI resets with rows issuing, at
  // several points within the axi_clk cycle.
  task automatic test_axi_reset_pulse();
    int mark;
    release_percent = 60;
    fork
      prepare_groups(0);
    join_none
    for (int pulse = 0; pulse < 4; pulse++) begin
      mark = issued;
      `WAIT_CYCLES_UNTIL(config_ready[phase_first_group] && issued >= mark + 20 && cycle - last_issue_cycle <= 2,
                         3000, $sformatf("rows not issuing before AXI reset %0d", pulse))
      if (issued >= phase_end_word - phase_first_word) fail("the traffic ended before the AXI resets");
      case (pulse)
        0: axi_pulse(0.2, 0, 0.3, 0, 0);
        1: axi_pulse(0.7, 1, 0.03, 0, 0);
        2: axi_pulse(0.5, 0, 0.8, 1, 0);
        default: axi_pulse(0.35, 1, 0.6, 0, 1);
      endcase
    end
    wait_phase(6000);
    end_checks();
    expect_register(CONFIG_ADDR, CONFIG_FIELDS, (config_swizzle << 4) | config_format, "CONFIG after the AXI resets");
    expect_register(GEOMETRY_ADDR, GEOMETRY_FIELDS, ((config_meta_rows - 1) << 16) | (config_tile_rows - 1),
                    "GEOMETRY after the AXI resets");
    expect_register(CONTROL_ADDR, '1, 32'h1, "CONTROL after the AXI resets");
    report_windows(1, 5);
  endtask

  // COORDINATES BEYOND THE TILE
  // The lanes of a slot whose coordinate is at or above TILE_ROWS are left out of the comparison, and
  // every other lane is compared. Each tile must issue all its rows and retire, so that the next one runs.
  function automatic string stalled_row(int g);
    int index;
    index = phase_first_word + issued;
    if (index >= group_end_word[g]) return $sformatf("all %0d rows issued, tile row %0d next to send", group_meta_rows[g], tile_row);
    return $sformatf("row %0d of %0d not issued, metadata word %h reading up to tile row %0d, TILE_ROWS %0d",
                     index - group_first_word[g], group_meta_rows[g], meta_words[index],
                     word_last_row(meta_words[index], group_format[g]), group_tile_rows[g]);
  endfunction

  task automatic test_coordinate_range();
    int dropped;
    release_percent = 100;
    fork
      prepare_groups(0);
    join_none
    dropped = 0;
    for (int g = phase_first_group; g < phase_end_group; g++) begin
      `WAIT_CYCLES_UNTIL(group_issued(g) && tile_group > g, 3000,
                         $sformatf("tile %0d stalled: %s", g - phase_first_group, stalled_row(g)))
      if (!group_issued(g)) return;
      dropped += group_overrun[g];
    end
    wait_phase(3000);
    end_checks();
    for (int w = phase_first_word; w < phase_end_word; w++) begin
      if (!row_read[w]) fail($sformatf("row %0d was not read back", w - phase_first_word));
    end
    if (count_dropped != dropped) fail($sformatf("%0d beats dropped, %0d sent past TILE_ROWS", count_dropped, dropped));
  endtask

  // MAIN
  initial begin : main
    int seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("case=%s", case_name)) case_name = test_name;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    gate_watch = test_name == "core_reset_pulse" || test_name == "axi_reset_pulse";
    short_power_up = gate_watch;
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
    if (revision != "base" && revision != "change1") fail({"unknown revision ", revision});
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
      "core_reset_pulse": test_core_reset_pulse();
      "axi_reset_pulse": test_axi_reset_pulse();
      "coordinate_range": test_coordinate_range();
      "random": test_random();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

  initial begin : watchdog
    #1;
    while (cycle < cycle_limit) @(posedge clk);
    fail("watchdog: the run did not end");
    finish_run();
  end
