`timescale 1ns/1ps

// MACRO ACCESSES
// Filled only when tb/ogu_tb_probes.sv is compiled with the bench, as the extra bench does
package ogu_tb_macros;
  typedef struct {
    realtime stamp;
    int      macro;
    bit      write;
    bit      unknown;
    int      address;
  } access_t;

  access_t staging[$];
  access_t metadata[$];
  int macros = 0;

  function automatic int add_macro();
    macros++;
    return macros - 1;
  endfunction
endpackage

module ogu_tb;

  // SIZES
  localparam int RING = 64;
  localparam int MAX_GROUPS = 32;
  localparam int MAX_WORDS = 1024;
  localparam int HISTORY = 32;
  localparam int MAX_CYCLES = 30000;
  localparam int FOREVER = 1 << 30;

  // REGISTER MAP
  localparam logic [11:0] ID_ADDR = 12'h000;
  localparam logic [11:0] CONFIG_ADDR = 12'h004;
  localparam logic [11:0] GEOMETRY_ADDR = 12'h008;
  localparam logic [11:0] STATUS_ADDR = 12'h00C;
  localparam logic [11:0] CLEAR_ADDR = 12'h010;
  localparam logic [11:0] CONTROL_ADDR = 12'h014;
  localparam logic [11:0] ROWS_ISSUED_ADDR = 12'h020;
  localparam logic [11:0] BEATS_WRITTEN_ADDR = 12'h024;
  localparam logic [11:0] BEATS_DROPPED_ADDR = 12'h028;
  localparam logic [11:0] CONFLICT_ADDR = 12'h02C;
  localparam logic [11:0] WINDOW_FULL_ADDR = 12'h030;
  localparam logic [11:0] CREDIT_STALL_ADDR = 12'h034;
  localparam logic [11:0] META_WORDS_ADDR = 12'h038;
  localparam logic [31:0] ID_VALUE = 32'h4F475501;
  localparam logic [31:0] CONFIG_FIELDS = 32'h0000_0031;
  localparam logic [31:0] GEOMETRY_FIELDS = 32'h007F_00FF;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // DUT PORTS
  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;
  logic smem_tile_valid;
  logic [7:0] smem_tile_row;
  logic [511:0] smem_tile_data = '0;
  wire smem_tile_ready;
  logic smem_meta_valid;
  logic [63:0] smem_meta_data;
  wire smem_meta_ready;
  wire tc_issue_valid;
  wire [5:0] tc_issue_row;
  logic tc_release;
  wire tc_online;
  logic tc_rd_en;
  logic [5:0] tc_rd_addr;
  wire [511:0] tc_rd_data;
  logic s_axil_awvalid;
  wire s_axil_awready;
  logic [11:0] s_axil_awaddr;
  logic [2:0] s_axil_awprot;
  logic s_axil_wvalid;
  wire s_axil_wready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb;
  wire s_axil_bvalid;
  logic s_axil_bready;
  wire [1:0] s_axil_bresp;
  logic s_axil_arvalid;
  wire s_axil_arready;
  logic [11:0] s_axil_araddr;
  logic [2:0] s_axil_arprot;
  wire s_axil_rvalid;
  logic s_axil_rready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  ogu dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .smem_tile_valid(smem_tile_valid),
    .smem_tile_row(smem_tile_row),
    .smem_tile_data(smem_tile_data),
    .smem_tile_ready(smem_tile_ready),
    .smem_meta_valid(smem_meta_valid),
    .smem_meta_data(smem_meta_data),
    .smem_meta_ready(smem_meta_ready),
    .tc_issue_valid(tc_issue_valid),
    .tc_issue_row(tc_issue_row),
    .tc_release(tc_release),
    .tc_online(tc_online),
    .tc_rd_en(tc_rd_en),
    .tc_rd_addr(tc_rd_addr),
    .tc_rd_data(tc_rd_data),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awprot(s_axil_awprot),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arprot(s_axil_arprot),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN SETTINGS
  string test_name;
  string case_name;
  string revision;
  bit change1 = 0;               // gather reads win the staging banks while the window is full
  bit macro_checks = 0;          // judge the staging bank and metadata buffer pins, seen by the probes
  real period_ns;
  real drive_ns;
  int unsigned random_state;
  bit trace = 0;
  int errors = 0;
  int cycle = 0;
  int cycle_limit = MAX_CYCLES;   // watchdog, raised by the counter soak

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.909;
    drive_ns = period_ns / 8.0;
    if (!$value$plusargs("revision=%s", revision)) revision = "base";
    change1 = revision == "change1";
    macro_checks = $test$plusargs("macro_checks");
    trace = $test$plusargs("trace");
  end

  // CLOCKS
  // Both clocks change in one process and one time step, so axi_clk rises exactly with every
  // other clk rise and neither domain sees the other's flops updated first.
  initial begin : clock_source
    int period_ps;
    int high_ps;
    clk = 1'b0;
    axi_clk = 1'b0;
    #1;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    #(period_ns);
    forever begin
      clk = 1'b1;
      axi_clk = !axi_clk;
      #(high_ps / 1000.0);
      clk = 1'b0;
      #((period_ps - high_ps) / 1000.0);
    end
  end

  // HELPERS
  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (random32() % 100) < percent;
  endfunction

  function automatic int below(int limit);
    return (limit <= 1) ? 0 : int'(random32() % limit);
  endfunction

  function automatic logic [31:0] tile_word(int seed, int row, int word);
    logic [31:0] x;
    x = {seed[15:0], row[7:0], word[3:0], 4'h5};
    x = x ^ (x >> 16);
    x = x * 32'h7FEB352D;
    x = x ^ (x >> 15);
    x = x * 32'h846CA68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [511:0] tile_beat(int seed, int row);
    logic [511:0] beat;
    for (int word = 0; word < 16; word++) begin
      beat[32 * word +: 32] = tile_word(seed, row, word);
    end
    return beat;
  endfunction

  task automatic finish_run();
    if (errors == 0) final_macro_checks();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d checks failed", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // The macro checks report through this alone, because finish_run calls them.
  function automatic void report_failure(string message);
    errors++;
    $display("check failed in cycle %0d (%s): %s", cycle, test_name, message);
  endfunction

  task automatic fail(string message);
    report_failure(message);
    if (errors >= 20) finish_run();
  endtask

  // STIMULUS FILES
  logic [63:0] group_record [0:MAX_GROUPS-1];
  logic [63:0] group_stats [0:MAX_GROUPS-1];
  logic [63:0] meta_words [0:MAX_WORDS-1];
  logic [511:0] expected_rows [0:MAX_WORDS-1];
  logic [511:0] care_rows [0:MAX_WORDS-1];      // lanes that the specification defines
  int group_count = 0;
  int word_count = 0;
  int group_tile_rows [MAX_GROUPS] = '{default: 0};
  int group_meta_rows [MAX_GROUPS] = '{default: 0};
  int group_format [MAX_GROUPS] = '{default: 0};
  int group_swizzle [MAX_GROUPS] = '{default: 0};
  int group_phase [MAX_GROUPS] = '{default: 0};
  int group_seed [MAX_GROUPS] = '{default: 0};
  bit group_pure [MAX_GROUPS] = '{default: 0};
  bit group_soak [MAX_GROUPS] = '{default: 0};   // left out of the phases, repeated by the counter soak
  bit group_partial [MAX_GROUPS] = '{default: 0};
  int group_overrun [MAX_GROUPS] = '{default: 0}; // beats sent after the last row, numbered from TILE_ROWS on
  int group_first_word [MAX_GROUPS] = '{default: 0};
  int group_end_word [MAX_GROUPS] = '{default: 0};
  int word_group [MAX_WORDS] = '{default: 0};

  task automatic load_case();
    string folder;
    for (int g = 0; g < MAX_GROUPS; g++) group_record[g] = '1;
    folder = {"tests/cases/", case_name, "/"};
    $readmemh({folder, "groups.hex"}, group_record);
    $readmemh({folder, "stats.hex"}, group_stats);
    $readmemh({folder, "meta.hex"}, meta_words);
    $readmemh({folder, "expect.hex"}, expected_rows);
    for (int w = 0; w < MAX_WORDS; w++) care_rows[w] = '1;
    group_count = 0;
    word_count = 0;
    while (group_count < MAX_GROUPS && group_record[group_count] !== '1) begin
      logic [63:0] record;
      record = group_record[group_count];
      group_tile_rows[group_count] = int'(record[7:0]) + 1;
      group_meta_rows[group_count] = int'(record[14:8]) + 1;
      group_format[group_count] = int'(record[16]);
      group_swizzle[group_count] = int'(record[21:20]);
      group_phase[group_count] = int'(record[31:24]);
      group_seed[group_count] = int'(record[47:32]);
      group_pure[group_count] = record[48];
      group_soak[group_count] = record[49];
      group_partial[group_count] = record[50];
      group_overrun[group_count] = int'(record[63:56]);
      group_first_word[group_count] = word_count;
      word_count += group_meta_rows[group_count];
      group_end_word[group_count] = word_count;
      for (int w = group_first_word[group_count]; w < word_count; w++) word_group[w] = group_count;
      group_count++;
    end
    if (group_count == 0) begin
      fail({"no stimulus in ", folder});
      finish_run();
    end

    // a slot whose coordinate lies beyond its tile leaves its lanes open
    for (int g = 0; g < group_count; g++) begin
      if (group_partial[g]) begin
        $readmemh({folder, "care.hex"}, care_rows);
        break;
      end
    end
  endtask

  // Highest tile row that a metadata word reads, or -1 for an all-zero row. A coordinate beyond the
  // tile counts as the tile's last row, which its request waits for.
  function automatic int word_last_row(logic [63:0] word, int format, int tile_rows = 256);
    int last;
    last = -1;
    if (format == 0) begin
      if (word[15:0] != 0) last = int'(word[23:16]);
      if (word[39:24] != 0 && int'(word[47:40]) > last) last = int'(word[47:40]);
    end else begin
      if (word[7:0] != 0) last = int'(word[15:8]);
      if (word[23:16] != 0 && int'(word[31:24]) > last) last = int'(word[31:24]);
      if (word[39:32] != 0 && int'(word[47:40]) > last) last = int'(word[47:40]);
      if (word[55:48] != 0 && int'(word[63:56]) > last) last = int'(word[63:56]);
    end
    if (last >= tile_rows) last = tile_rows - 1;
    return last;
  endfunction

  // PHASES
  // A phase is the traffic between two core resets; its rows take ring rows from 0.
  int phase = 0;
  int phase_first_group = 0;
  int phase_end_group = 0;
  int phase_first_word = 0;
  int phase_end_word = 0;

  function automatic void find_phase(int number);
    phase = number;
    phase_first_group = group_count;
    phase_end_group = group_count;
    for (int g = group_count - 1; g >= 0; g--) begin
      if (group_phase[g] == number && !group_soak[g]) phase_first_group = g;
    end
    phase_end_group = phase_first_group;
    while (phase_end_group < group_count && group_phase[phase_end_group] == number && !group_soak[phase_end_group])
      phase_end_group++;
    phase_first_word = (phase_first_group < group_count) ? group_first_word[phase_first_group] : word_count;
    phase_end_word = (phase_end_group > phase_first_group) ? group_end_word[phase_end_group - 1] : phase_first_word;
  endfunction

  // CORE STATE
  bit core_up = 0;             // tc_online seen, reset not asserted since
  bit core_reset_asserted = 0;
  int reset_edges = 0;         // clk edges since rst_n fell
  int quiet = 0;               // cycles since the core came up
  bit ever_up = 0;
  bit first_cycle_access = 0;  // drive every core port in the first cycle after reset
  bit leftover_beat = 0;       // in that cycle, send a beat of the lost tile instead of row 0
  int release_cycle = 0;

  int issued = 0;              // rows issued in this phase
  int released = 0;
  int release_due = 0;         // rows read and not yet released
  int meta_index = 0;          // next metadata word
  int tile_group = 0;
  int tile_row = 0;
  bit tile_pending = 0;
  bit tile_good = 0;
  bit meta_pending = 0;
  bit spurious_release = 0;

  int tile_last_cycle [MAX_GROUPS] = '{default: 0};
  bit config_ready [MAX_GROUPS] = '{default: 0};

  // knobs
  int tile_bubble = 0;
  int meta_bubble = 0;
  int bad_beat_percent = 0;
  int release_percent = 0;
  bit release_hold = 0;
  bit tile_first = 0;
  int meta_gate_group = 0;
  int tile_gate_group = 0;
  int tile_pause_until = 0;
  bit probe_reads = 0;
  bit early_config = 0;
  bit extra_release = 0;
  int tile_stop_row = FOREVER;  // no beat from this row on
  int meta_stop_word = FOREVER; // no metadata word from this index on
  bit tile_gap = 0;             // leave the tile link idle for one cycle
  int overrun_row = 0;          // next beat past the last row of the tile just sent
  int overrun_end = 0;
  bit tile_overrun = 0;         // the beat offered is one of them

  // CONTROL.ENABLE as far as the bench knows it
  bit enable_off = 1;           // known 0, so both north readies must be low
  bit enable_on = 0;            // known 1
  int enable_on_cycle = 0;
  int enable_off_cycle = FOREVER;
  bit enable_tile_held = 0;     // a beat was waiting when ENABLE was written to 1
  bit enable_meta_held = 0;

  // counts since the last counter clear
  int count_rows = 0;
  int count_written = 0;
  int count_dropped = 0;
  int count_meta = 0;

  // throughput
  int first_link_cycle = 0;
  int last_issue_cycle = 0;
  int window_first [MAX_GROUPS] = '{default: 0};
  int window_last [MAX_GROUPS] = '{default: 0};
  int window_rows [MAX_GROUPS] = '{default: 0};
  int meta_stall_cycles = 0;
  int tile_stall_cycles = 0;

  // tile link while watched
  bit watch_tile = 0;
  int watch_offered = 0;
  int watch_taken = 0;
  int watch_gap = 0;
  int watch_longest_gap = 0;

  // tensor-core reads, indexed by cycle modulo HISTORY
  bit plan_valid [HISTORY] = '{default: 0};
  int plan_row [HISTORY] = '{default: 0};
  int plan_index [HISTORY] = '{default: 0};
  bit probe_valid [HISTORY] = '{default: 0};
  int probe_row [HISTORY] = '{default: 0};
  int probe_index [HISTORY] = '{default: 0};
  bit read_valid [HISTORY] = '{default: 0};
  int read_kind [HISTORY] = '{default: 0};   // 0 scheduled, 1 early probe, 2 after reset
  int read_row [HISTORY] = '{default: 0};
  int read_index [HISTORY] = '{default: 0};
  bit enable_seen [HISTORY] = '{default: 0};
  logic [511:0] previous_read_data = '0;
  logic [511:0] shadow [RING] = '{default: 0};
  logic [511:0] shadow_care [RING] = '{default: '1};
  bit shadow_valid [RING] = '{default: 0};
  int sweep_row = RING;      // next row to read back after a core reset
  int meta_wait = 0;
  int tile_wait = 0;
  int phase_start_cycle = 0;
  int group_done_cycle [MAX_GROUPS] = '{default: 0};
  int last_verified_row = 0;
  int checked_rows = 0;
  int probe_count = 0;
  int up_cycle = 0;

  // issue and read of each metadata word
  int issue_ring [MAX_WORDS] = '{default: 0};
  int issue_cycle [MAX_WORDS] = '{default: 0};
  bit row_read [MAX_WORDS] = '{default: 0};
  bit row_read_zero [MAX_WORDS] = '{default: 0};

  // COUNTER SOAK
  // The soak group's tile and metadata are sent again and again, and the monitor maps each soak row to
  // its word of the group.
  bit soak_on = 0;
  int soak_group = 0;
  int soak_tiles = 0;
  int soak_rows = 0;             // rows issued
  int soak_words = 0;            // metadata words accepted
  int soak_beats = 0;            // good beats accepted
  int soak_beat_limit = 0;       // good beats that the bench may send
  bit soak_bad = 0;              // send beats with an unexpected row number
  int soak_stall_first = -1;     // cycle of the issue that took the last credit with releases held
  int soak_stall_release = -1;   // cycle of the first release after it

  function automatic void clear_plans();
    for (int i = 0; i < HISTORY; i++) begin
      plan_valid[i] = 0;
      probe_valid[i] = 0;
      read_valid[i] = 0;
    end
  endfunction

  function automatic void start_phase(int number);
    find_phase(number);
    issued = 0;
    released = 0;
    release_due = 0;
    meta_index = phase_first_word;
    tile_group = phase_first_group;
    tile_row = 0;
    tile_pending = 0;
    meta_pending = 0;
    overrun_row = 0;
    overrun_end = 0;
    tile_overrun = 0;
    count_rows = 0;
    count_written = 0;
    count_dropped = 0;
    count_meta = 0;
    meta_wait = 0;
    tile_wait = 0;
    phase_start_cycle = cycle;
    for (int g = 0; g < MAX_GROUPS; g++) group_done_cycle[g] = FOREVER;
    clear_plans();
  endfunction

  // Cycle from which the buffer for metadata of group g is free.
  function automatic int meta_buffer_free(int g);
    return (g - 2 < phase_first_group) ? phase_start_cycle : group_done_cycle[g - 2];
  endfunction

  function automatic bit group_issued(int g);
    if (g < phase_first_group) return 1;
    if (g >= phase_end_group) return 0;
    return issued >= group_end_word[g] - phase_first_word;
  endfunction

  function automatic bit phase_done();
    return issued == phase_end_word - phase_first_word && release_due == 0 && released == issued
      && tile_group == phase_end_group;
  endfunction

  // Every word of the soak group reads the last row of its tile, so a soak row may issue only once its
  // whole tile has been taken.
  task automatic soak_issue();
    int index;
    int slot;
    int tile;
    tile = soak_rows / group_meta_rows[soak_group];
    index = group_first_word[soak_group] + soak_rows % group_meta_rows[soak_group];
    if (soak_rows >= soak_tiles * group_meta_rows[soak_group]) fail("a row issued beyond the soak's metadata");
    if (int'(tc_issue_row) != issued % RING)
      fail($sformatf("tc_issue_row %0d, ring order expects %0d", tc_issue_row, issued % RING));
    if (soak_rows >= soak_words)
      fail($sformatf("soak row %0d issued before its metadata word was accepted", soak_rows));
    if (issued + 1 - released > RING)
      fail($sformatf("row %0d issued with %0d rows unreleased", issued, issued - released));
    if (soak_beats < (tile + 1) * group_tile_rows[soak_group])
      fail($sformatf("soak row %0d issued before the last row of soak tile %0d arrived", soak_rows, tile));
    if (macro_checks) note_issue(index);
    slot = (cycle + 6) % HISTORY;
    plan_valid[slot] = 1;
    plan_row[slot] = int'(tc_issue_row);
    plan_index[slot] = index;
    shadow_valid[tc_issue_row] = 0;
    issued++;
    soak_rows++;
    count_rows++;
    last_issue_cycle = cycle;
    if (release_hold && issued - released == RING && soak_stall_first < 0) soak_stall_first = cycle;
  endtask

  // CORE MONITOR
  // Samples the core ports at each clk edge, before any register there updates.
  bit tile_fire = 0;
  bit meta_fire = 0;

  always @(posedge clk) begin : core_monitor
    int slot;
    int index;
    int group;
    int last_row;
    tile_fire = smem_tile_valid && smem_tile_ready;
    meta_fire = smem_meta_valid && smem_meta_ready;

    if (core_reset_asserted) begin
      reset_edges++;
      if (!rst_n && (smem_tile_ready || smem_meta_ready)) fail("a link ready is high during core reset");
      if (tc_issue_valid) fail("tc_issue_valid during core reset");
      if (!rst_n && tc_online) fail("tc_online during core reset");
      // The assertion passes both synchronizer stages, so the read register clears at the third edge
      if (!rst_n && reset_edges >= 4 && tc_rd_data !== '0) fail("tc_rd_data is not zero during core reset");
      // The AXI readies follow the timed reset through an axi_clk register, one axi_clk cycle late at most
      if (reset_edges >= 5 && !tc_online && (s_axil_awready || s_axil_wready || s_axil_arready))
        fail("an AXI ready is high while the core domain is in reset");
      tile_fire = 0;
      meta_fire = 0;
    end

    if (macro_checks) begin
      check_macros();
      if (errors >= 20) finish_run();
    end
    if (macro_checks && tile_fire && tile_good && core_up) note_beat(int'(smem_tile_row));

    // north links against CONTROL.ENABLE
    if (!enable_off && !enable_on && cycle >= enable_off_cycle) begin
      enable_off = 1;
      enable_off_cycle = FOREVER;
    end
    if (enable_off && (smem_tile_ready || smem_meta_ready)) fail("a north ready is high while CONTROL.ENABLE is 0");
    if (enable_tile_held && tile_fire) enable_tile_held = 0;
    if (enable_meta_held && meta_fire) enable_meta_held = 0;
    if (enable_on && cycle > enable_on_cycle + 3 && (enable_tile_held || enable_meta_held)) begin
      fail($sformatf("a %s offered before CONTROL.ENABLE was written is not taken in the cycle after the write",
                     enable_tile_held ? "tile beat" : "metadata word"));
      enable_tile_held = 0;
      enable_meta_held = 0;
    end

    if (ever_up) begin
      if ($isunknown({smem_tile_ready, smem_meta_ready, tc_issue_valid, tc_issue_row, tc_online}))
        fail("unknown value on a core control output");
      if ($isunknown(tc_rd_data)) fail("unknown value on tc_rd_data");
      if ($isunknown(scan_out)) fail("unknown value on scan_out");
    end

    if (core_up) begin
      quiet++;
      if (!tc_online) fail("tc_online fell without a reset");

      if (trace && (tc_issue_valid || meta_fire || tile_fire || tc_release))
        $display("cycle %0d: issue %0d row %0d, meta %0d, tile %0d row %0d, release %0d",
                 cycle, tc_issue_valid, tc_issue_row, meta_fire, tile_fire, smem_tile_row, tc_release);

      // issue
      if (tc_issue_valid && soak_on) begin
        soak_issue();
      end else if (tc_issue_valid) begin
        index = phase_first_word + issued;
        if (index >= phase_end_word) begin
          fail("a row issued beyond the metadata sent");
        end else begin
          group = word_group[index];
          if (int'(tc_issue_row) != issued % RING)
            fail($sformatf("tc_issue_row %0d, ring order expects %0d", tc_issue_row, issued % RING));
          if (index >= meta_index)
            fail("a row issued before its metadata word was accepted");
          if (issued + 1 - released > RING)
            fail($sformatf("row %0d issued with %0d rows unreleased", issued, issued - released));
          last_row = word_last_row(meta_words[index], group_format[group], group_tile_rows[group]);
          if (last_row >= 0 && (tile_group < group || (tile_group == group && tile_row <= last_row)))
            fail($sformatf("row %0d issued before tile row %0d arrived", index - phase_first_word, last_row));
          if (word_last_row(meta_words[index], group_format[group]) < 0
              && (tile_group < group || (tile_group == group && tile_row == 0)))
            fail($sformatf("row %0d with an all-zero bitmap issued before row 0 of its tile arrived",
                           index - phase_first_word));
          if (macro_checks) note_issue(index);
          issue_ring[index] = int'(tc_issue_row);
          issue_cycle[index] = cycle;
          slot = (cycle + 6) % HISTORY;
          plan_valid[slot] = 1;
          plan_row[slot] = int'(tc_issue_row);
          plan_index[slot] = index;
          if (probe_reads) begin
            slot = (cycle + 5) % HISTORY;
            probe_valid[slot] = 1;
            probe_row[slot] = int'(tc_issue_row);
            probe_index[slot] = index;
          end
          shadow_valid[tc_issue_row] = 0;
          if (cycle >= tile_last_cycle[group] + (change1 ? 20 : 8)) begin
            if (window_rows[group] == 0) window_first[group] = cycle;
            window_last[group] = cycle;
            window_rows[group]++;
          end
        end
        issued++;
        count_rows++;
        last_issue_cycle = cycle;
        if (index < phase_end_word && index + 1 == group_end_word[word_group[index]])
          group_done_cycle[word_group[index]] = cycle;
      end

      // A tile's first metadata word may wait only while its buffer still holds an earlier tile.
      // Later words may also wait for the decoder, which reads the same single-port buffer.
      if (smem_meta_valid && !smem_meta_ready && enable_on) begin
        meta_stall_cycles++;
        meta_wait++;
      end else begin
        meta_wait = 0;
      end
      if (meta_wait >= 16 && !soak_on && meta_index < phase_end_word
          && meta_index == group_first_word[word_group[meta_index]]
          && cycle - meta_buffer_free(word_group[meta_index]) >= 16) begin
        fail("metadata link held off for 16 cycles with its buffer free");
        meta_wait = 0;
      end
      if (meta_fire && soak_on) begin
        soak_words++;
        count_meta++;
        meta_pending = 0;
      end else if (meta_fire) begin
        group = word_group[meta_index];
        if (group - 2 >= phase_first_group && !group_issued(group - 2))
          fail($sformatf("metadata word of tile %0d accepted while tile %0d still has requests",
                         group - phase_first_group, group - 2 - phase_first_group));
        if (first_link_cycle < 0) first_link_cycle = cycle;
        meta_index++;
        count_meta++;
        meta_pending = 0;
      end

      // tile link, which may stall for long only while row 0 waits for the previous tile
      if (smem_tile_valid && !smem_tile_ready && enable_on) begin
        tile_stall_cycles++;
        tile_wait++;
      end else begin
        tile_wait = 0;
      end
      if (watch_tile && smem_tile_valid) begin
        watch_offered++;
        watch_gap = tile_fire ? 0 : watch_gap + 1;
        if (tile_fire) watch_taken++;
        if (watch_gap > watch_longest_gap) watch_longest_gap = watch_gap;
      end
      if (tile_wait >= 16 && !soak_on && !(tile_group > phase_first_group && tile_row <= 2
                               && cycle - group_done_cycle[tile_group - 1] < 16)) begin
        fail("tile link held off for 16 cycles with no tile row 0 waiting");
        tile_wait = 0;
      end
      if (tile_fire && soak_on) begin
        if (tile_good) begin
          soak_beats++;
          count_written++;
        end else begin
          count_dropped++;
        end
        tile_pending = 0;
      end else if (tile_fire) begin
        if (first_link_cycle < 0) first_link_cycle = cycle;
        if (tile_good) begin
          if (tile_row >= 2 && tile_group > phase_first_group && !group_issued(tile_group - 1))
            fail($sformatf("tile row %0d accepted while row 0 must wait for the previous tile", tile_row));
          count_written++;
          tile_row++;
          if (tile_row == group_tile_rows[tile_group]) begin
            tile_last_cycle[tile_group] = cycle;
            overrun_row = tile_row;
            overrun_end = tile_row + group_overrun[tile_group];
            tile_group++;
            tile_row = 0;
          end
        end else begin
          count_dropped++;
          if (tile_overrun) overrun_row++;
        end
        tile_pending = 0;
      end

      // read port
      enable_seen[cycle % HISTORY] = tc_rd_en;
      slot = (cycle + HISTORY - 2) % HISTORY;
      if (read_valid[slot]) begin
        logic [511:0] expected;
        logic [511:0] care;
        index = read_index[slot];
        expected = (read_kind[slot] == 2) ? shadow[read_row[slot]] : expected_rows[index];
        care = (read_kind[slot] == 2) ? shadow_care[read_row[slot]] : care_rows[index];
        if ((tc_rd_data & care) !== (expected & care)) begin
          fail($sformatf("%s read of ring row %0d (row %0d of the %s) differs: got %h expected %h",
                         read_kind[slot] == 0 ? "operand" : read_kind[slot] == 1 ? "fifth-cycle" : "post-reset",
                         read_row[slot], soak_on ? index - group_first_word[soak_group] : index - phase_first_word,
                         soak_on ? "soak group" : "phase", tc_rd_data, expected));
        end
        if (read_kind[slot] == 0) begin
          row_read[index] = 1;
          row_read_zero[index] = tc_rd_data === '0;
          shadow[read_row[slot]] = expected_rows[index];
          shadow_care[read_row[slot]] = care_rows[index];
          shadow_valid[read_row[slot]] = 1;
          last_verified_row = read_row[slot];
          release_due++;
          checked_rows++;
        end
        read_valid[slot] = 0;
      end else if (quiet >= 4 && !enable_seen[slot] && tc_rd_data !== previous_read_data) begin
        fail("tc_rd_data changed without a read");
      end

      // release
      if (tc_release) begin
        if (spurious_release) begin
          spurious_release = 0;
        end else begin
          released++;
          if (released > issued) fail("bench released a row that was not issued");
          if (soak_on && soak_stall_first >= 0 && soak_stall_release < 0) soak_stall_release = cycle;
        end
      end
    end
    previous_read_data = tc_rd_data;
    cycle++;
  end

  // CORE DRIVER
  // Drives the core inputs a little after each clk edge from the state that the monitor left.
  task automatic present_tile();
    int group;
    if (tile_pending) return;
    tile_overrun = 0;

    // rows past the end of the tile just sent, which the unit drops
    if (overrun_row < overrun_end) begin
      smem_tile_row = overrun_row[7:0];
      smem_tile_data = tile_beat(group_seed[tile_group - 1], overrun_row);
      tile_good = 0;
      tile_overrun = 1;
      tile_pending = 1;
      return;
    end

    if (tile_group >= phase_end_group || cycle < tile_pause_until || tile_row >= tile_stop_row) return;
    if (tile_gap) begin
      tile_gap = 0;
      return;
    end
    group = tile_group;
    if (tile_row == 0 && (!config_ready[group] || group > tile_gate_group)) return;
    if (bad_beat_percent > 0 && chance(bad_beat_percent)) begin
      int row;
      case (below(4))
        0: row = 0;
        1: row = tile_row + 1;
        2: row = (tile_row == 0 && group > phase_first_group) ? group_tile_rows[group - 1] - 1 : tile_row - 1;
        default: row = below(256);
      endcase
      row = row & 255;
      if (row == tile_row) row = (row + 1) & 255;
      smem_tile_row = row[7:0];
      smem_tile_data = tile_beat(16'hFFFF, row);
      tile_good = 0;
      tile_pending = 1;
    end else if (!chance(tile_bubble)) begin
      smem_tile_row = tile_row[7:0];
      smem_tile_data = tile_beat(group_seed[group], tile_row);
      tile_good = 1;
      tile_pending = 1;
    end
  endtask

  task automatic present_meta();
    int group;
    if (meta_pending) return;
    if (meta_index >= phase_end_word || meta_index >= meta_stop_word) return;
    group = word_group[meta_index];
    if (meta_index == group_first_word[group]) begin
      if (!config_ready[group] || group > meta_gate_group) return;
      if (tile_first && (tile_group <= group || cycle < tile_last_cycle[group] + 12)) return;
    end
    if (chance(meta_bubble)) return;
    smem_meta_data = meta_words[meta_index];
    meta_pending = 1;
  endtask

  task automatic present_soak_tile();
    int row;
    if (tile_pending) return;
    if (soak_bad) begin
      row = 1 + below(255);
      smem_tile_row = row[7:0];
      smem_tile_data = tile_beat(16'hFFFF, row);
      tile_good = 0;
      tile_pending = 1;
    end else if (soak_beats < soak_beat_limit) begin
      row = soak_beats % group_tile_rows[soak_group];
      smem_tile_row = row[7:0];
      smem_tile_data = tile_beat(group_seed[soak_group], row);
      tile_good = 1;
      tile_pending = 1;
    end
  endtask

  task automatic present_soak_meta();
    if (meta_pending || soak_words >= soak_tiles * group_meta_rows[soak_group]) return;
    smem_meta_data = meta_words[group_first_word[soak_group] + soak_words % group_meta_rows[soak_group]];
    meta_pending = 1;
  endtask

  task automatic present_read();
    int slot;
    slot = cycle % HISTORY;
    read_valid[slot] = 0;
    tc_rd_en = 1'b0;
    tc_rd_addr = random32();
    if (plan_valid[slot]) begin
      tc_rd_en = 1'b1;
      tc_rd_addr = plan_row[slot][5:0];
      read_valid[slot] = 1;
      read_kind[slot] = 0;
      read_row[slot] = plan_row[slot];
      read_index[slot] = plan_index[slot];
      plan_valid[slot] = 0;
      probe_valid[slot] = 0;
    end else if (probe_valid[slot]) begin
      tc_rd_en = 1'b1;
      tc_rd_addr = probe_row[slot][5:0];
      read_valid[slot] = 1;
      read_kind[slot] = 1;
      read_row[slot] = probe_row[slot];
      read_index[slot] = probe_index[slot];
      probe_valid[slot] = 0;
      probe_count++;
    end else begin
      // rows verified before a core reset keep their content
      while (sweep_row < RING && !shadow_valid[sweep_row]) sweep_row++;
      if (sweep_row < RING) begin
        tc_rd_en = 1'b1;
        tc_rd_addr = sweep_row[5:0];
        read_valid[slot] = 1;
        read_kind[slot] = 2;
        read_row[slot] = sweep_row;
        sweep_row++;
      end
    end
  endtask

  task automatic present_release();
    tc_release = 1'b0;
    if (extra_release) begin
      tc_release = 1'b1;
      spurious_release = 1;
      extra_release = 0;
    end else if (release_due > 0 && !release_hold && chance(release_percent)) begin
      tc_release = 1'b1;
      release_due--;
    end
  endtask

  task automatic first_cycle();
    start_phase(core_reset_asserted ? phase + 1 : phase);
    core_reset_asserted = 0;
    core_up = 1;
    ever_up = 1;
    quiet = 0;
    up_cycle = cycle;
    macro_epoch = $realtime;
    if (cycle - release_cycle > 4) fail($sformatf("tc_online rose %0d edges after rst_n", cycle - release_cycle));
    if (!first_cycle_access) return;

    // every core port in this cycle, the north links held until CONTROL.ENABLE is written
    if (leftover_beat) begin
      smem_tile_row = 8'd77;
      smem_tile_data = tile_beat(16'hFFFF, 77);
      tile_good = 0;
    end else begin
      smem_tile_row = 8'd0;
      smem_tile_data = tile_beat(group_seed[tile_group], 0);
      tile_good = 1;
    end
    tile_pending = 1;
    smem_tile_valid = 1'b1;
    smem_meta_data = meta_words[meta_index];
    meta_pending = 1;
    smem_meta_valid = 1'b1;
    tc_release = 1'b1;
    spurious_release = 1;
    tc_rd_en = 1'b1;
    tc_rd_addr = last_verified_row[5:0];
    read_valid[cycle % HISTORY] = shadow_valid[last_verified_row];
    read_kind[cycle % HISTORY] = 2;
    read_row[cycle % HISTORY] = last_verified_row;
    if (!shadow_valid[last_verified_row]) fail("no verified operand row to read after reset");
    sweep_row = 0;
  endtask

  // Checks that the handshakes of the first cycle happened, one edge later.
  bit first_cycle_pending = 0;

  initial begin : core_driver
    smem_tile_valid = 1'b0;
    smem_tile_row = '0;
    smem_tile_data = '0;
    smem_meta_valid = 1'b0;
    smem_meta_data = '0;
    tc_release = 1'b0;
    tc_rd_en = 1'b0;
    tc_rd_addr = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    forever begin
      @(posedge clk);
      #(drive_ns);
      scan_in = random32();
      if (first_cycle_pending) begin
        first_cycle_pending = 0;
        if (tile_fire || meta_fire) fail("a north link took a transfer in the first cycle after reset, with CONTROL.ENABLE 0");
      end
      if (!core_up && tc_online && rst_n) begin
        first_cycle();
        first_cycle_pending = first_cycle_access;
        first_cycle_access = 0;
      end else if (core_up) begin
        if (soak_on) present_soak_tile();
        else present_tile();
        smem_tile_valid = tile_pending;
        if (soak_on) present_soak_meta();
        else present_meta();
        smem_meta_valid = meta_pending;
        present_read();
        present_release();
      end
    end
  end

  // CORE RESET
  // Asserts rst_n with every core valid held high. The AXI readies may stay high until the timed
  // reset has reached the axi_clk registers, which the core monitor checks.
  task automatic assert_core_reset();
    rst_n = 1'b0;
    close_core_gates();

    // A row cut by the reset between its first pick and its issue may already have written its
    // operand row, which then no longer holds the content read back before.
    shadow_valid[issued % RING] = 0;

    core_up = 0;
    core_reset_asserted = 1;
    reset_edges = 0;
    enable_off = 1;
    enable_on = 0;
    enable_off_cycle = FOREVER;
    enable_tile_held = 0;
    enable_meta_held = 0;
    smem_tile_valid = 1'b1;
    smem_meta_valid = 1'b1;
    tc_release = 1'b1;
    tc_rd_en = 1'b1;
    tc_rd_addr = random32();
    #0.001;
    if (smem_tile_ready || smem_meta_ready || tc_issue_valid || tc_online)
      fail("a core handshake output stays high after rst_n falls");
  endtask

  task automatic release_core_reset(bit access, bit leftover);
    smem_tile_valid = 1'b0;
    smem_meta_valid = 1'b0;
    tc_release = 1'b0;
    tc_rd_en = 1'b0;
    first_cycle_access = access;
    leftover_beat = leftover;
    release_cycle = cycle;
    rst_n = 1'b1;
    wait (core_up);
  endtask

  // Asserts rst_n at a point inside a clk cycle, then releases it.
  task automatic core_reset(real fraction, int hold, bit access, bit leftover);
    @(posedge clk);
    #(fraction * period_ns);
    assert_core_reset();
    repeat (hold) @(posedge clk);
    #(0.3 * period_ns);
    release_core_reset(access, leftover);
  endtask

  // GATED OUTPUTS AROUND A RESET
  // The handshake outputs are gates, so while a window is open they are sampled at every change, just
  // after every clock edge and fifteen times in each clk cycle. A window opens when a reset input falls
  // and closes at the domain's first cycle after the reset: tc_online or s_axil_awready seen high at
  // least two edges of the domain's clock after the input rose, when the synchronizer has let go.
  bit gate_watch = 0;             // open a window at every reset
  bit short_power_up = 0;         // both reset inputs low at exactly two edges of their own clocks
  bit core_gates_closed = 0;
  bit axi_gates_closed = 0;
  bit core_gates_reported = 0;
  bit axi_gates_reported = 0;
  int core_edges_after_rise = 0;
  int axi_edges_after_rise = 0;
  int core_windows = 0;           // windows that reached the first cycle after the reset
  int axi_windows = 0;
  int gate_samples = 0;
  realtime core_fall_ns = 0;
  realtime core_rise_ns = 0;
  realtime axi_fall_ns = 0;
  realtime axi_rise_ns = 0;

  function automatic void close_core_gates();
    core_gates_closed = gate_watch;
    core_gates_reported = 0;
    core_edges_after_rise = 0;
    core_fall_ns = $realtime;
  endfunction

  function automatic void close_axi_gates();
    axi_gates_closed = gate_watch;
    axi_gates_reported = 0;
    axi_edges_after_rise = 0;
    axi_fall_ns = $realtime;
  endfunction

  always @(posedge rst_n) core_rise_ns = $realtime;
  always @(posedge axi_rst_n) axi_rise_ns = $realtime;

  always @(posedge clk) begin
    if (core_gates_closed && rst_n) core_edges_after_rise++;
  end

  always @(posedge axi_clk) begin
    if (axi_gates_closed && axi_rst_n) axi_edges_after_rise++;
  end

  function automatic string where_in_reset(bit reset_n, realtime fall_ns, realtime rise_ns, int edges,
                                           string port, string clock);
    if (!reset_n) return $sformatf("%0.3f ns after %s fell", $realtime - fall_ns, port);
    return $sformatf("%0.3f ns after %s rose, %0d %s edges after it", $realtime - rise_ns, port, edges, clock);
  endfunction

  task automatic poll_gates();
    string high;
    gate_samples++;

    // A sample in the time step of the fall can see the outputs before their gates have settled
    if (core_gates_closed && $realtime > core_fall_ns) begin
      if (core_edges_after_rise >= 2 && tc_online) begin
        core_gates_closed = 0;
        core_windows++;
      end else if (!core_gates_reported) begin
        high = "";
        if (smem_tile_ready) high = {high, " smem_tile_ready"};
        if (smem_meta_ready) high = {high, " smem_meta_ready"};
        if (tc_issue_valid) high = {high, $sformatf(" tc_issue_valid (row %0d)", tc_issue_row)};
        if (tc_online) high = {high, " tc_online"};
        if (high != "") begin
          core_gates_reported = 1;
          fail({high.substr(1, high.len() - 1), " high ",
                where_in_reset(rst_n, core_fall_ns, core_rise_ns, core_edges_after_rise, "rst_n", "clk"),
                ", before the first cycle after the core reset"});
        end
      end
    end
    if (axi_gates_closed && $realtime > axi_fall_ns) begin
      if (axi_edges_after_rise >= 2 && s_axil_awready) begin
        axi_gates_closed = 0;
        axi_windows++;
      end else if (!axi_gates_reported) begin
        high = "";
        if (s_axil_awready) high = {high, " s_axil_awready"};
        if (s_axil_wready) high = {high, " s_axil_wready"};
        if (s_axil_arready) high = {high, " s_axil_arready"};
        if (s_axil_bvalid) high = {high, " s_axil_bvalid"};
        if (s_axil_rvalid) high = {high, " s_axil_rvalid"};
        if (high != "") begin
          axi_gates_reported = 1;
          fail({high.substr(1, high.len() - 1), " high ",
                where_in_reset(axi_rst_n, axi_fall_ns, axi_rise_ns, axi_edges_after_rise, "axi_rst_n", "axi_clk"),
                ", before the first cycle after the AXI reset"});
        end
      end
    end
  endtask

  // Sampled 1 ps after each change, so that every gate has settled in that time step
  initial begin : gate_changes
    wait (gate_watch);
    forever begin
      @(smem_tile_ready or smem_meta_ready or tc_issue_valid or tc_online or s_axil_awready or s_axil_wready
        or s_axil_arready or s_axil_bvalid or s_axil_rvalid or clk or rst_n or axi_rst_n);
      #0.001;
      if (core_gates_closed || axi_gates_closed) poll_gates();
    end
  end

  initial begin : gate_timer
    wait (gate_watch);
    forever begin
      @(posedge clk);
      repeat (15) begin
        #(period_ns / 16.0);
        if (core_gates_closed || axi_gates_closed) poll_gates();
      end
    end
  end

  `include "ogu_tb_macros.svh"
  `include "ogu_tb_axi.svh"
  `include "ogu_tb_tests.svh"

endmodule
