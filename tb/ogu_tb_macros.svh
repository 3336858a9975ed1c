  // MACRO CHECKS
  // The probes queue every access with the time of its edge. Accesses of an edge are judged at a later
  // edge, once every probe has queued them.
  typedef struct {
    realtime stamp;
    int      index;
  } issue_t;

  typedef struct {
    realtime stamp;
    int      address;
  } read_t;

  issue_t issues_open[$];        // rows issued whose staging reads are not yet matched
  read_t staging_reads[$];       // staging reads not yet matched with a row
  realtime macro_epoch = 0;      // accesses before the core last came up are not judged
  bit [127:0] metadata_unread [int];

  // tile beats between the link and the staging banks
  int beat_rows[$];
  int beat_cycles[$];
  int last_write_edge = 0;
  int beats_written = 0;
  int longest_beat_wait = 0;
  bit watch_waits = 0;
  int watch_shortest_wait = FOREVER;
  int watch_longest_wait = 0;
  int watch_writes = 0;

  function automatic void note_issue(int index);
    issue_t issue;
    issue.stamp = $realtime;
    issue.index = index;
    issues_open.push_back(issue);
  endfunction

  function automatic void note_beat(int row);
    beat_rows.push_back(row);
    beat_cycles.push_back(cycle);
  endfunction

  // Tile rows that a metadata word reads, one per slot whose bitmap byte is not zero.
  function automatic void word_reads(logic [63:0] word, int format, ref int addresses[$]);
    logic [7:0] bits;
    logic [7:0] row;
    addresses.delete();
    for (int s = 0; s < 4; s++) begin
      if (format == 0) begin
        bits = (s == 0) ? word[7:0] : (s == 1) ? word[15:8] : (s == 2) ? word[31:24] : word[39:32];
        row = (s < 2) ? word[23:16] : word[47:40];
      end else begin
        bits = word[16 * s +: 8];
        row = word[16 * s + 8 +: 8];
      end
      if (bits != 0) addresses.push_back(int'(row));
    end
    addresses.sort();
  endfunction

  function automatic string list_text(int values[$]);
    string text;
    text = "";
    foreach (values[i]) text = {text, (i == 0) ? "" : " ", $sformatf("%0d", values[i])};
    return (values.size() == 0) ? "none" : text;
  endfunction

  // One tile write: all four banks at the beat's row, sampled at the third edge after the decision that
  // gave the beat the banks. Its wait runs from the cycle in which the beat was ready for the banks to
  // that decision, both counted, so a beat given the banks at once waits one cycle. A tile's row 0 may
  // also wait for the previous tile and is not timed.
  function automatic void tile_write(int address, int banks, int write_edge);
    int row;
    int wait_cycles;
    int earliest;
    if (banks != 4) report_failure($sformatf("tile write of row %0d reaches %0d staging banks", address, banks));
    if (beat_rows.size() == 0) begin
      report_failure($sformatf("staging write of row %0d with no tile beat waiting", address));
      return;
    end
    row = beat_rows.pop_front();
    earliest = beat_cycles.pop_front() + 2;
    if (last_write_edge > earliest) earliest = last_write_edge;
    last_write_edge = write_edge;
    beats_written++;
    if (address != row) report_failure($sformatf("tile beat of row %0d written at row %0d", row, address));
    if (row == 0) return;
    wait_cycles = write_edge - earliest;
    if (wait_cycles > longest_beat_wait) longest_beat_wait = wait_cycles;
    if (watch_waits) begin
      watch_writes++;
      if (wait_cycles < watch_shortest_wait) watch_shortest_wait = wait_cycles;
      if (wait_cycles > watch_longest_wait) watch_longest_wait = wait_cycles;
    end
    if (change1 ? (wait_cycles < 1 || wait_cycles > 5) : wait_cycles != 1)
      report_failure($sformatf("tile beat of row %0d waited %0d cycles for the staging banks, %s", row, wait_cycles,
                     change1 ? "at most 5 in the changed revision" : "1 in the base revision"));
  endfunction

  // The staging reads sampled up to a row's issue edge must be exactly the row's segment reads.
  function automatic void match_reads(issue_t issue);
    int expected[$];
    int seen[$];
    int group;
    group = word_group[issue.index];
    while (staging_reads.size() > 0 && staging_reads[0].stamp <= issue.stamp)
      seen.push_back(staging_reads.pop_front().address);
    seen.sort();
    word_reads(meta_words[issue.index], group_format[group], expected);
    if (seen != expected)
      report_failure($sformatf("row %0d of the case read staging rows %s for its segments %s", issue.index,
                     list_text(seen), list_text(expected)));
  endfunction

  function automatic void check_macros();
    ogu_tb_macros::access_t access;
    realtime now;
    realtime write_stamp;
    int write_address;
    int write_banks;
    now = $realtime;

    if (!core_up) begin
      ogu_tb_macros::staging.delete();
      ogu_tb_macros::metadata.delete();
      issues_open.delete();
      staging_reads.delete();
      beat_rows.delete();
      beat_cycles.delete();
      return;
    end

    // a metadata buffer is read only for a word written since its last read
    while (ogu_tb_macros::metadata.size() > 0 && ogu_tb_macros::metadata[0].stamp < now) begin
      access = ogu_tb_macros::metadata.pop_front();
      if (access.stamp < macro_epoch) continue;
      if (!metadata_unread.exists(access.macro)) metadata_unread[access.macro] = '0;
      if (access.unknown) begin
        report_failure("unknown enable, write enable or address at a metadata buffer");
      end else if (access.write) begin
        metadata_unread[access.macro][access.address] = 1'b1;
      end else if (!metadata_unread[access.macro][access.address]) begin
        report_failure($sformatf("metadata buffer read at word %0d, which holds no word written since its last read",
                       access.address));
      end else begin
        metadata_unread[access.macro][access.address] = 1'b0;
      end
    end

    // staging writes by edge, reads kept for their rows
    write_banks = 0;
    write_stamp = 0;
    write_address = -1;
    while (ogu_tb_macros::staging.size() > 0 && ogu_tb_macros::staging[0].stamp < now) begin
      access = ogu_tb_macros::staging.pop_front();
      if (access.stamp < macro_epoch) continue;
      if (access.unknown) begin
        report_failure("unknown enable, write enable or address at a staging bank");
      end else if (access.write) begin
        if (write_banks > 0 && access.stamp != write_stamp) begin
          tile_write(write_address, write_banks, cycle - 1);
          write_banks = 0;
        end
        if (write_banks > 0 && access.address != write_address)
          report_failure($sformatf("tile write to staging rows %0d and %0d in one edge", write_address, access.address));
        write_stamp = access.stamp;
        write_address = access.address;
        write_banks++;
      end else begin
        staging_reads.push_back('{access.stamp, access.address});
      end
    end
    if (write_banks > 0) tile_write(write_address, write_banks, cycle - 1);

    while (issues_open.size() > 0 && issues_open[0].stamp < now) match_reads(issues_open.pop_front());
  endfunction

  // At the end of a run every staging read belongs to an issued row.
  function automatic void final_macro_checks();
    if (!macro_checks) return;
    if (ogu_tb_macros::macros != 6)
      report_failure($sformatf("macro checks need a probe on 4 staging banks and 2 metadata buffers, %0d are bound",
                     ogu_tb_macros::macros));
    if (!core_up) return;
    while (issues_open.size() > 0) match_reads(issues_open.pop_front());
    foreach (staging_reads[i]) begin
      if (staging_reads[i].stamp < $realtime) begin
        report_failure($sformatf("staging read of row %0d for no issued row", staging_reads[i].address));
        break;
      end
    end
    $display("revision %s: %0d tile beats written, longest wait for the staging banks %0d cycles",
             revision, beats_written, longest_beat_wait);
  endfunction
