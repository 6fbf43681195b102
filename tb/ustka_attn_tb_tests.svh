  // POWER-UP
  // Both resets are low from time 0. The core reset ends first, with the host already showing a beat,
  // and the ring reset ends with a read in its first cycle, which must see the default configuration
  // and a cleared status word before anything was written over the ring.
  task automatic power_up();
    logic [47:0] chain;
    core_reset_left = 12 + random_below(8);
    ring_lock();
    repeat (6) begin
      @(negedge ring_clk);
      ring_in       = 1'(next_random());
      ring_shift    = 1'(next_random());
      ring_capture  = 1'(next_random());
      ring_update   = 1'(next_random());
    end
    ring_release_at_next = 1'b1;
    ring_access(47, 1'b0, '0, chain);
    ring_unlock();
    if (chain[15:0] !== CONFIG_DEFAULT)
      fail($sformatf("power-up: ring capture reads configuration %h, expected the default %h", chain[15:0],
                     CONFIG_DEFAULT));
    if (chain[47:16] !== '0)
      fail($sformatf("power-up: status %s, expected 0", status_text(chain[47:16])));
  endtask

  task automatic expect_config(input string where, input logic [15:0] seen, input logic [15:0] written);
    if (seen !== (written & 16'h0007))
      fail($sformatf("%s: configuration reads %h, expected %h", where, seen, written & 16'h0007));
  endtask

  // Reads the status once the core has been quiet for a round trip and checks it exactly.
  task automatic read_status_quiet(input string where, input logic [2:0] errors, input int heads,
                                   input logic [1:0] committed = 2'b00, input bit busy = 1'b0);
    logic [15:0] config_word;
    logic [31:0] status;
    wait_ring_cycles(ROUND_TRIP_RING + 2);
    ring_read(config_word, status);
    check_status_quiet(where, status, errors, heads, committed, busy);
  endtask

  task automatic wait_doorbells(input int count, input int limit = 100000);
    longint start;
    start = core_cycle;
    while (heads_doorbelled < count) begin
      @(negedge core_clk);
      if (core_cycle - start > limit) begin
        fail($sformatf("%0d doorbells taken, waited for %0d", heads_doorbelled, count));
        finish_run();
      end
    end
  endtask

  task automatic wait_first_rows(input int count, input int limit = 100000);
    longint start;
    start = core_cycle;
    while (first_row_cycle.size() < count) begin
      @(negedge core_clk);
      if (core_cycle - start > limit) begin
        fail($sformatf("%0d first rows seen, waited for %0d", first_row_cycle.size(), count));
        finish_run();
      end
    end
  endtask

  // WORKLOAD
  // Eight heads back to back from an interleaving host. The drain stalls at random during the first
  // rows and is always ready after them. The steady cycles per patch-head come from the done pulses.
  task automatic test_workload();
    int first;
    int count;
    logic [15:0] config_word;
    logic [31:0] status;
    longint span;
    int figure;

    load_set("workload", first, count);
    watchdog_cycles = 14000;
    for (int h = 0; h < count; h++)
      host_send_head(first + h);
    drain_mode    = DRAIN_RANDOM;
    drain_percent = 60;
    power_up();

    while (heads_drained == 0 && drain_row < 48)
      @(negedge core_clk);
    drain_mode = DRAIN_ALWAYS;

    // Heads run back to back in steady state, so busy reads 1 whenever it is captured.
    wait_heads_drained(4);
    wait_cycles(300);
    ring_read(config_word, status);
    check_status_running("workload, head 5 running", status, 3'b000, 3'b000);
    if (status[ST_BUSY] !== 1'b1)
      fail($sformatf("workload, head 5 running: busy reads 0 (%s)", status_text(status)));
    expect_config("workload", config_word, CONFIG_DEFAULT);

    wait_drained();
    read_status_quiet("workload, drained", 3'b000, count);
    if (latency_checks < count - 3)
      fail($sformatf("only %0d heads had their first-row bound checked", latency_checks));

    if (done_cycle.size() != count) begin
      fail($sformatf("%0d done pulses for %0d heads", done_cycle.size(), count));
    end else begin
      span   = done_cycle[count - 1] - done_cycle[2];
      figure = int'((span + 4 * (count - 3) - 1) / (4 * (count - 3)));
      for (int h = 3; h < count; h++)
        note($sformatf("head %0d: done %0d cycles after the previous head's", h, done_cycle[h] - done_cycle[h - 1]));
      $display("FIGURE patch_head_cycles %0d", figure);
    end
  endtask

  // BURST TABLE
  // Every head sends its table as one burst ahead of Q, K and V, which takes 1,022 cycles of port time
  // per head, and the first-row bound of every head is checked.
  task automatic test_burst_table();
    int first;
    int count;

    load_set("burst_table", first, count);
    watchdog_cycles = 9000;
    for (int h = 0; h < count; h++)
      host_send_head(first + h);
    drain_mode    = DRAIN_ALWAYS;
    burst_spacing = 1'b1;
    power_up();
    wait_drained();
    for (int h = 1; h < first_row_cycle.size(); h++)
      note($sformatf("burst_table head %0d: first row %0d cycles after the previous head's", h,
                     first_row_cycle[h] - first_row_cycle[h - 1]));
    if (latency_checks != count)
      fail($sformatf("only %0d of %0d heads had their first-row bound checked", latency_checks, count));
    if (burst_checks != 61 * count)
      fail($sformatf("only %0d table beat intervals of the bursts were checked", burst_checks));
    read_status_quiet("burst_table, drained", 3'b000, count);
  endtask

  // EXTREMES
  // Scores one step below an integer, large rises of the maximum, equal scores, INT8 extremes and both
  // ends of the scale, with random gaps on both ports. Then eight heads of the bench's own whose scores
  // spread over the whole range, with scales on which every radix-4 digit of both six-bit halves takes
  // each of its eight codes. Their rows come from the bench's model, checked first against the heads
  // of this set and the workload set. Two heads of equal scores end with exact rounding ties behind
  // passes that leave every accumulator odd.
  function automatic logic [5:0] digit_half(input int x);
    return {1'(x >> 1), 1'(x), 1'(x >> 2), 1'(x >> 1), 1'(x), 1'(x >> 1)};
  endfunction

  task automatic test_extremes();
    int first;
    int count;
    int work_first;
    int work_count;
    int wide;
    int tie;

    load_set("extremes", first, count);
    load_set("workload", work_first, work_count);
    for (int h = 0; h < count; h++)
      check_model(first + h);
    for (int h = 0; h < work_count; h++)
      if (head_beats[work_first + h] == head_beats[first])
        check_model(work_first + h);
    watchdog_cycles = 30000;
    for (int h = 0; h < count; h++)
      host_send_head(first + h);
    host_gap_percent = 4;
    drain_mode = DRAIN_ALWAYS;
    power_up();
    wait_first_rows(1);
    drain_mode    = DRAIN_RANDOM;
    drain_percent = 92;
    wait_drained();
    read_status_quiet("extremes, drained", 3'b000, count);

    for (int x = 0; x < 8; x++) begin
      make_wide_head(x % 2, {digit_half(x), digit_half(7 - x)}, wide);
      host_send_head(wide);
    end
    wait_drained();
    read_status_quiet("extremes, every scale digit", 3'b000, count + 8);

    // Scores of 64 with scale 1,024 give t = 16 and p = 4,277, and scores of -64 with scale 3,840 give
    // t = -60 and p = 6,965.
    make_tie_head(0, 1, 4, 12'd1024, 1'b0, tie);
    host_send_head(tie);
    make_tie_head(1, 1, -4, 12'd3840, 1'b1, tie);
    host_send_head(tie);
    wait_drained();
    read_status_quiet("extremes, ties", 3'b000, count + 10);
  endtask

  // DUPLICATES
  // Default configuration from power-up, never written: the order and table checks are on. A code tag
  // decrease in shifted-window order and at a patch boundary raises nothing, a duplicate point raises
  // table_error and a decrease inside a patch raises order_error.
  task automatic test_duplicates();
    int first;
    int count;
    logic [2:0] low;
    logic [15:0] config_word;
    logic [31:0] status;

    load_set("duplicates", first, count);
    watchdog_cycles = 9000;
    for (int h = 0; h < count; h++)
      host_send_head(first + h);
    drain_mode = DRAIN_ALWAYS;
    power_up();
    for (int h = 1; h <= count; h++) begin
      wait_heads_drained(h);
      low = {1'b0, drained_errors};
      wait_ring_cycles(ROUND_TRIP_RING + 2);
      ring_read(config_word, status);
      check_status_running($sformatf("duplicates, head %0d drained", h - 1), status, low, {1'b0, doorbell_errors});
    end
    if (drained_errors !== 2'b11)
      fail($sformatf("the duplicates set should raise both errors, the vectors give %b", drained_errors));
    wait_drained();
    read_status_quiet("duplicates, drained", 3'b011, count);
  endtask

  // REVERSED
  // Doorbells to buffers 1, 1, 0, 0, 1: a buffer used twice in a row, a head that reuses its buffer's
  // table, and doorbells directly behind the table beat of slots 0 to 3. Heads must drain in doorbell
  // order. The workload's first heads follow on the opposite buffers.
  task automatic test_reversed();
    int first;
    int count;
    int more;
    int copies;
    int copy;

    load_set("reversed", first, count);
    load_set("workload", more, copies);
    watchdog_cycles = 12000;
    for (int h = 0; h < count; h++)
      host_send_head(first + h);
    for (int h = 0; h < 2; h++) begin
      copy_head_to_other_buffer(more + h, copy);
      host_send_head(copy);
    end
    host_gap_percent = 3;
    drain_mode = DRAIN_ALWAYS;
    power_up();
    wait_first_rows(1);
    drain_mode    = DRAIN_RANDOM;
    drain_percent = 90;
    wait_drained();
    read_status_quiet("reversed, drained", 3'b000, count + 2);
  endtask

  // BACKPRESSURE
  // The drain is stopped until two heads wait for their output buffers and the next write is held off,
  // then it runs with long random stalls. Every row is checked.
  task automatic test_backpressure();
    int first;
    int count;
    logic [15:0] config_word;
    logic [31:0] status;

    load_set("workload", first, count);
    watchdog_cycles = 15000;
    for (int h = 0; h < 6; h++)
      host_send_head(first + h);
    host_gap_percent = 5;
    drain_mode = DRAIN_STOPPED;
    power_up();

    // Heads 0 and 1 fill both output buffers, heads 2 and 3 are committed and wait, and the first beat
    // of head 4 is held off.
    wait_doorbells(4);
    while (!(host_valid && core_cycle - host_waiting_since > 400)) begin
      @(negedge core_clk);
      if (core_cycle > 9000) begin
        fail("the write of head 4 was never held off while the drain was stopped");
        finish_run();
      end
    end
    if (heads_drained != 0 || drain_row != 0)
      fail("rows drained while fab_rd_ready was low");
    ring_read(config_word, status);
    check_status_quiet("backpressure, drain stopped", status, 3'b000, 0, 2'b11, 1'b0);

    drain_mode    = DRAIN_STALLS;
    drain_low_max = 500;
    wait_drained();
    read_status_quiet("backpressure, drained", 3'b000, 6);
  endtask

  // LATENCY
  // Doorbells at idle: the first row must follow exactly L cycles after the doorbell, for a head in
  // patch order, one loaded target by target in shifted-window order, and one whose doorbell follows
  // the table beat of slots 0 to 3 directly.
  task automatic test_latency();
    int first;
    int count;
    int reversed_first;
    int reversed_count;
    int order [3];

    load_set("workload", first, count);
    load_set("reversed", reversed_first, reversed_count);
    watchdog_cycles = 9000;
    order = '{first, first + 5, reversed_first};
    drain_mode = DRAIN_ALWAYS;
    host_send_head(order[0]);
    power_up();
    for (int h = 0; h < 3; h++) begin
      if (h > 0) begin
        wait_cycles(40);
        host_send_head(order[h]);
      end
      wait_drained();
      if (latency_checks != h + 1)
        fail($sformatf("head %0d did not start at idle", h));
    end
    read_status_quiet("latency, drained", 3'b000, 3);
  endtask

  // RING CONFIGURATION
  // Configuration is written over the ring while heads run, and each head must use the configuration
  // that it sampled at its start, for its order check in pass 0 and for its table check at its drain.
  //   head 0: order error head on defaults (order_error); 0000 arrives before its order check
  //   head 1: table error head with the checks off; 0003 arrives before its drain (nothing raised)
  //   head 2: table error head with the checks on (table_error)
  //   head 3: clean head behind rows written twice, dropped table rows and reserved beats (addr_error)
  //   head 4: clean head started with error_clear (errors cleared and held at 0)
  //   head 5: order error head with the checks off (nothing raised); 0003 arrives while it runs
  //   head 6: order error head with the checks on (order_error)
  //   head 7: table error head on buffer 1 with the table check off; 0003 arrives while it runs
  //   head 8: table error head on buffer 0 with the table check on (table_error); 0001 arrives while it runs
  task automatic test_ring_config();
    int dup_first;
    int dup_count;
    int work_first;
    int work_count;
    int order_head;
    int order_copy;
    int table_head;
    int table_copy;
    int clean_head;
    int clean_copy;
    int buffer;
    longint doorbell;
    logic [15:0] config_word;
    logic [31:0] status;
    logic [47:0] chain;

    load_set("duplicates", dup_first, dup_count);
    load_set("workload", work_first, work_count);
    watchdog_cycles = 21000;
    order_head = dup_first + 3;                        // buffer 1
    table_head = dup_first + 2;                        // buffer 0
    clean_head = work_first + 1;                       // buffer 1
    copy_head_to_other_buffer(order_head, order_copy);
    copy_head_to_other_buffer(table_head, table_copy);
    copy_head_to_other_buffer(clean_head, clean_copy);

    drain_mode = DRAIN_ALWAYS;
    host_send_head(order_head);
    host_send_head(table_head);
    host_send_head(table_copy);
    power_up();

    // Head 0 starts at idle within L - 1,024 cycles of its doorbell, so a write begun 20 cycles after
    // the doorbell reaches the core after that start and before the order check of patch 1.
    wait_doorbells(1);
    wait_cycles(20);
    ring_write(16'h0000);

    // Head 1 follows head 0 back to back and has started 300 cycles after its doorbell.
    wait_doorbells(2);
    wait_cycles(300);
    ring_write(16'hfff3);
    ring_read(config_word, status);
    expect_config("ring_config, reserved bits", config_word, 16'hfff3);

    // Head 3 goes to buffer 0 behind head 1: rows written twice, then the head, then dropped table
    // rows and reserved beats, then its descriptor.
    wait_doorbells(3);
    buffer = head_buffer(clean_copy);
    for (int r = 0; r < 6; r++) begin
      host_send_beat({3'd0, 1'(buffer), 8'(random_below(256))}, random_row());
      host_send_beat({3'd1, 1'(buffer), 8'(random_below(256))}, random_row());
      host_send_beat({3'd2, 1'(buffer), 8'(random_below(256))}, random_row());
    end
    host_send_beat({3'd3, 1'(buffer), 8'(random_below(64))}, random_row());
    host_send_head(clean_copy);
    begin
      logic [139:0] descriptor;
      int tag;
      descriptor = host_queue[host_queue.size() - 1];
      tag        = host_queue_tag[host_queue.size() - 1];
      void'(host_queue.pop_back());
      void'(host_queue_tag.pop_back());
      host_send_beat({3'd3, 1'(buffer), 8'd64}, random_row());
      host_send_beat({3'd3, 1'(buffer), 8'd100}, random_row());
      host_send_beat({3'd3, 1'(buffer), 8'd255}, random_row());
      host_send_beat({3'd5, 1'(buffer), 8'(random_below(256))}, random_row());
      host_send_beat({3'd6, 1'(buffer), 8'(random_below(256))}, random_row());
      host_send_beat({3'd7, 1'(buffer), 8'(random_below(256))}, random_row());
      host_queue.push_back(descriptor);
      host_queue_tag.push_back(tag);
    end

    // Heads 0 and 1 have drained and head 2's drain is a head away: only head 0's error may show.
    wait_heads_drained(2);
    wait_ring_cycles(ROUND_TRIP_RING + 2);
    ring_read(config_word, status);
    if (status[2:0] !== 3'b001)
      fail($sformatf("ring_config, head 0 on defaults and head 1 with the checks off: %s", status_text(status)));

    wait_drained();
    read_status_quiet("ring_config, head 3 drained", 3'b111, 4);

    // Update and capture in one cycle: the update takes cfg before the capture, the capture wins over
    // the shift of the same cycle and loads the old register.
    ring_lock();
    for (int c = 0; c <= 20 + 47; c++) begin
      @(negedge ring_clk);
      if (c >= 20 && c - 20 <= 47)
        chain[47 - (c - 20)] = ring_out;
      ring_capture  = c == 17;
      ring_update   = c == 17;
      ring_shift    = (c >= 1 && c <= 16) || c >= 17;
      ring_in       = c >= 1 && c <= 16 ? 1'((16'h0004 >> (16 - c))) : 1'(next_random());
    end
    ring_idle_inputs();
    ring_unlock();
    expect_config("ring_config, capture with update", chain[15:0], 16'h0003);
    check_status_quiet("ring_config, capture with update", chain[47:16], 3'b111, 4);

    // error_clear acts at the next head start and holds the errors at 0 while heads start with it set.
    host_send_head(clean_head);
    wait_drained();
    read_status_quiet("ring_config, head 4 started with error_clear", 3'b000, 5);
    host_send_beat({3'd6, 1'b0, 8'd17}, random_row());
    ring_write(16'h0000);
    read_status_quiet("ring_config, addr_error held at 0", 3'b000, 5);

    // Head 5 starts at idle with the checks off and head 6 follows it back to back with them on. The
    // status is read after head 5's order check and before head 6 starts.
    host_send_head(order_head);
    host_send_head(order_copy);
    wait_doorbells(6);
    doorbell = core_cycle;
    wait_cycles(300);
    ring_write(16'h0003);
    wait_cycles(int'(doorbell + 700 - core_cycle));
    ring_read(config_word, status);
    if (status[2:0] !== 3'b000)
      fail($sformatf("ring_config, head 5 with the checks off: %s", status_text(status)));
    wait_drained();
    read_status_quiet("ring_config, head 6 with the checks on", 3'b001, 7);

    // Each buffer keeps the table check sampled at its head's start, whatever arrives before the drain.
    ring_write(16'h0001);
    wait_ring_cycles(ROUND_TRIP_RING + 2);
    host_send_head(table_copy);
    wait_doorbells(8);
    wait_cycles(300);
    ring_write(16'h0003);
    wait_drained();
    read_status_quiet("ring_config, head 7 started with the table check off", 3'b001, 8);
    host_send_head(table_head);
    wait_doorbells(9);
    wait_cycles(300);
    ring_write(16'h0001);
    wait_drained();
    read_status_quiet("ring_config, head 8 started with the table check on", 3'b011, 9);
  endtask

  // LATE START
  // Workload heads follow each other on alternating buffers, each loaded in full while the head before
  // it runs. Doorbell n is placed j cycles after cycle F(n-1) + 1,024 - L, where D + L meets the first
  // row of a head that runs back to back, for every j from -33 to 34. Head n becomes startable in
  // cycle 31 + j of the last frame of head n - 1, so j = -31 to 32 covers each cycle of that frame.
  // Then come heads with a table beat taken one to three cycles before their doorbells, and doorbells
  // that only repeat the last head on its own buffer, early and around the handshake of its last row.
  function automatic int table_beat_index(input int slot);
    for (int b = 0; b < head_beats[slot] - 1; b++)
      if (beat_target(head_beat[slot][b]) == 3'd3)
        return b;
    return -1;
  endfunction

  // Rings the doorbell of a loaded head in cycle due. For table_gap 1 to 3, one of its table beats is
  // sent again table_gap cycles before, followed by its first Q, K or V beats again.
  task automatic ring_doorbell_at(input int slot, input longint due, input int table_gap);
    int beat;
    if (core_cycle + 3 + table_gap > due) begin
      fail($sformatf("bench: head %s ready at cycle %0d, too late for its doorbell at %0d", head_name[slot],
                     core_cycle, due));
      finish_run();
    end
    host_hold_cycle = due - 1 - table_gap;
    if (table_gap > 0) begin
      beat = table_beat_index(slot);
      host_send_beat(head_beat[slot][beat][139:128], head_beat[slot][beat][127:0]);
      for (int g = 1; g < table_gap; g++)
        host_send_beat(head_beat[slot][beat + g][139:128], head_beat[slot][beat + g][127:0]);
    end
    host_queue.push_back(head_beat[slot][head_beats[slot] - 1]);
    host_queue_tag.push_back(slot);
    wait_doorbells(heads_doorbelled + 1);
    host_hold_cycle = 0;
    if (expect_doorbell[expect_doorbell.size() - 1] != due)
      fail($sformatf("bench: doorbell of head %s taken in cycle %0d, planned for %0d", head_name[slot],
                     expect_doorbell[expect_doorbell.size() - 1], due));
  endtask

  task automatic test_late_start();
    int first;
    int count;
    int slot;
    int gap;
    int offset [$];
    int table_gap [$];
    longint due;
    longint first_row;

    load_set("workload", first, count);
    watchdog_cycles = 100000;
    drain_mode = DRAIN_ALWAYS;
    for (int j = -33; j <= 34; j++) begin
      offset.push_back(j);
      table_gap.push_back(0);
    end
    gap = 1;
    while (gap <= 3) begin
      slot = first + (offset.size() + 1) % count;
      offset.push_back(12);
      table_gap.push_back(table_beat_index(slot) >= 0 ? gap : 0);
      if (table_beat_index(slot) >= 0)
        gap++;
    end
    power_up();

    // The doorbell of head n is due before F(n-1) is seen, so the plan takes F(n-1) from the figures
    // that the scoreboard checks. Behind a table beat a first row may come up to three cycles later,
    // which only moves the next doorbell within its frame.
    first_row = 0;
    for (int n = 0; n <= offset.size(); n++) begin
      slot = first + n % count;
      for (int b = 0; b < head_beats[slot] - 1; b++)
        host_send_beat(head_beat[slot][b][139:128], head_beat[slot][b][127:0]);
      wait_host_sent();
      if (n == 0) begin
        due = core_cycle + 8;
        ring_doorbell_at(slot, due, 0);
        first_row = due + PORT_LATENCY;
      end else begin
        due = first_row + HEAD_CYCLES - PORT_LATENCY + offset[n - 1];
        ring_doorbell_at(slot, due, table_gap[n - 1]);
        first_row = first_row_due(due, first_row, 1'b0);
      end
    end

    // The last head again on its own buffer: its doorbell is held until the buffer is free, and the
    // head waits for the drain of the one before it.
    ring_doorbell_at(slot, core_cycle + 4, 0);
    for (int delta = -1; delta <= 1; delta++) begin
      wait_first_rows(offset.size() + 2 + delta + 1);
      ring_doorbell_at(slot, first_row_cycle[first_row_cycle.size() - 1] + POINTS - 1 + delta, 0);
    end
    wait_drained();
    if (latency_checks != offset.size() + 5)
      fail($sformatf("only %0d of %0d heads had their first row checked", latency_checks, offset.size() + 5));
    read_status_quiet("late_start, drained", 3'b000, offset.size() + 5);
  endtask

  // RING ACCESS WITH A RING RESET BEHIND IT
  // Capture, shifts and an update as in ring_access, then ring_rst_n low for RING_RESET_CYCLES cycles
  // from the gap-th cycle after the update, with random commands that the stations must ignore.
  task automatic ring_access_reset(input int shifts, input logic [15:0] word, input int gap,
                                   input bit access_next, output logic [47:0] chain);
    int rc;
    chain = '0;
    ring_lock();
    for (int c = 0; ; c++) begin
      @(negedge ring_clk);
      rc = c - (shifts + 2 + gap);
      if (c == 2)
        ring_capture_cycle = core_cycle - 3;
      if (c >= 3 && c - 3 <= shifts)
        chain[47 - (c - 3)] = ring_out;
      if (rc >= 3 && ring_out !== 1'b0)
        fail("ring_out not 0 three edges into a ring reset");
      if (rc == RING_RESET_CYCLES) begin
        ring_rst_n  = 1'b1;
        ring_idle_inputs();
        break;
      end
      if (rc == 0) begin
        ring_rst_n  = 1'b0;
        ring_resets++;
      end
      if (rc >= 0) begin
        ring_in       = 1'(next_random());
        ring_shift    = 1'(next_random());
        ring_capture  = 1'(next_random());
        ring_update   = 1'(next_random());
        if (rc == RING_RESET_CYCLES - 1 && access_next) begin
          ring_release_at_next = 1'b1;
          break;
        end
      end else begin
        ring_capture  = c == 0;
        ring_shift    = c >= 1 && c <= shifts;
        ring_update   = c == shifts + 1;
        if (c >= 1 && c <= shifts && shifts - c <= 15)
          ring_in  = word[shifts - c];
        else
          ring_in  = 1'(next_random());
        if (c == shifts + 1)
          ring_update_time = $realtime + 1.5 * RING_PERIOD;
      end
    end
    ring_unlock();
  endtask

  function automatic logic [15:0] random_config();
    logic [15:0] word;
    word = 16'(next_random());
    if ((word & 16'h0007) == CONFIG_DEFAULT)
      word = word ^ 16'h0001;
    return word;
  endfunction

  // RESET OF THE CORE ALONE
  // A reset of minimum length in mid-traffic with a beat shown through it, a long reset with a ring
  // access during it, and a sweep of the reset's start over each cycle of the crossings, one reset per
  // step. The ring keeps its configuration, the core must receive it again, and the ring must read
  // the core's cleared status. The table check is off throughout, so a core that kept its default
  // configuration after a reset would raise table_error.
  task automatic test_reset_core();
    int work_first;
    int work_count;
    int dup_first;
    int dup_count;
    int table_head;
    int order_head;
    int steps;
    int shifts;
    int checks;
    longint taken;
    logic [15:0] word;
    logic [15:0] written;
    logic [15:0] config_word;
    logic [31:0] status;
    logic [47:0] chain;
    real t0;
    real update_at;

    load_set("workload", work_first, work_count);
    load_set("duplicates", dup_first, dup_count);
    table_head = dup_first + 2;                        // buffer 0
    order_head = dup_first + 3;                        // buffer 1
    watchdog_cycles = 17000;
    host_send_head(work_first);
    host_send_head(work_first + 1);
    drain_mode    = DRAIN_RANDOM;
    drain_percent = 90;
    power_up();
    ring_write(16'h0001);
    written = 16'h0001;

    // Minimum length in mid-traffic. The beat shown as the reset starts is taken on its first edge,
    // and the first beat of the new head is then shown through the reset and taken once after it.
    wait_doorbells(1);
    wait_cycles(200 + random_below(500));
    checks = latency_checks;
    core_reset(CORE_RESET_CYCLES, 0.0, 1'b1);
    while (reset_edges < 2)
      @(negedge core_clk);
    note($sformatf("core reset in mid-traffic: %0d heads drained, row %0d of the next", heads_drained, drain_row));
    if (reset_takes != 1)
      fail($sformatf("the beat shown with fab_wr_ready high as the reset started was taken %0d times", reset_takes));
    drain_mode = DRAIN_ALWAYS;
    host_send_head(table_head);
    taken = host_taken;
    wait_core_reset_done();
    wait_cycles(READY_AFTER_RESET + 1);
    if (host_taken == taken)
      fail("the beat held through the core reset was not taken after it");
    wait_drained();
    if (latency_checks != checks + 1)
      fail("the first head after the core reset did not start at idle");
    read_status_quiet("core reset in mid-traffic, new head drained", 3'b000, 1);

    // A long reset with a ring read inside it: the ring keeps the configuration and the status word
    // that it last received.
    core_reset(330);
    while (reset_edges < 20)
      @(negedge core_clk);
    ring_read(config_word, status);
    expect_config("ring read during a core reset", config_word, written);
    check_status_quiet("ring read during a core reset", status, 3'b000, 1);
    wait_core_reset_done();
    read_status_quiet("after a long core reset", 3'b000, 0);

    // Sweep. Each step writes a configuration and has the core raise addr_error as the update acts,
    // then resets the core i cycles later. The next step reads the status and configuration back.
    steps = 28;
    for (int i = 0; i < steps; i++) begin
      word   = i == steps - 1 ? 16'h0002 : random_config();
      shifts = i % 4 == 0 ? 47 : 31;
      @(negedge ring_clk);
      t0        = $realtime;
      update_at = t0 + RING_PERIOD * (shifts + 2) + 1.5 * RING_PERIOD;
      host_not_before = update_at - core_period;
      host_send_beat({3'(5 + random_below(3)), 1'(random_below(2)), 8'(random_below(256))}, random_row());
      core_reset(CORE_RESET_CYCLES, update_at - core_period / 2.0 + i * core_period);
      ring_lock();
      ring_access(shifts, 1'b1, word, chain);
      ring_unlock();
      if (ring_update_time - update_at > 0.01 || update_at - ring_update_time > 0.01)
        fail($sformatf("bench: update acted at %0.3f ns, planned %0.3f ns", ring_update_time, update_at));
      check_status_quiet($sformatf("core reset sweep, step %0d", i), chain[47:16], 3'b000, 0);
      if (shifts == 47)
        expect_config($sformatf("core reset sweep, step %0d", i), chain[15:0], written);
      written = word;
      wait_core_reset_done();
      wait_ring_cycles(ROUND_TRIP_RING + 1);
    end
    host_not_before = 0.0;
    ring_read(config_word, status);
    expect_config("core reset sweep, end", config_word, written);
    check_status_quiet("core reset sweep, end", status, 3'b000, 0);

    // The last configuration turns the order check off, and the core must use it.
    host_send_head(order_head);
    wait_drained();
    read_status_quiet("order error head after the sweep, order check off", 3'b000, 1);
  endtask

  // RESET OF THE RING ALONE
  // A reset of minimum length while heads run, with a read in its first cycle, then a sweep of the
  // reset's start over each cycle of the crossings. The ring returns to its defaults and must read the
  // core's status again within a round trip, and the core must return to the default configuration.
  task automatic test_reset_ring();
    int work_first;
    int work_count;
    int dup_first;
    int dup_count;
    int order_head;
    int steps;
    logic [15:0] config_word;
    logic [31:0] status;
    logic [47:0] chain;

    load_set("workload", work_first, work_count);
    load_set("duplicates", dup_first, dup_count);
    order_head = dup_first + 3;
    watchdog_cycles = 14000;
    host_send_head(work_first);
    host_send_head(work_first + 1);
    drain_mode = DRAIN_ALWAYS;
    power_up();
    ring_write(16'h0000);

    wait_doorbells(1);
    wait_cycles(300 + random_below(300));
    ring_reset(RING_RESET_CYCLES, 1'b1);
    ring_read(config_word, status);
    expect_config("first cycle after a ring reset", config_word, CONFIG_DEFAULT);
    check_status_quiet("first cycle after a ring reset", status, 3'b000, 0);
    wait_ring_cycles(ROUND_TRIP_RING + 2);
    ring_read(config_word, status);
    expect_config("round trip after a ring reset", config_word, CONFIG_DEFAULT);
    check_status_running("round trip after a ring reset", status, 3'b000, 3'b000);
    wait_drained();

    host_send_beat({3'd7, 1'b1, 8'd3}, random_row());
    wait_host_sent();
    read_status_quiet("ring reset, addr_error raised", 3'b100, 2);

    steps = 12;
    for (int i = 0; i < steps; i++) begin
      ring_access_reset(47, random_config(), i, i % 2 == 0, chain);
      expect_config($sformatf("ring reset sweep, step %0d", i), chain[15:0], CONFIG_DEFAULT);
      check_status_quiet($sformatf("ring reset sweep, step %0d", i), chain[47:16], 3'b100, 2);
      if (i % 2 == 0) begin
        ring_read(config_word, status);
        expect_config($sformatf("ring reset sweep, step %0d, first cycle", i), config_word, CONFIG_DEFAULT);
        check_status_quiet($sformatf("ring reset sweep, step %0d, first cycle", i), status, 3'b000, 0);
      end
      wait_ring_cycles(ROUND_TRIP_RING + 1);
    end
    ring_read(config_word, status);
    expect_config("ring reset sweep, end", config_word, CONFIG_DEFAULT);
    check_status_quiet("ring reset sweep, end", status, 3'b100, 2);

    // The last configuration written was lost to the reset, so the order check is on again.
    host_send_head(order_head);
    wait_drained();
    read_status_quiet("order error head after the ring resets", 3'b101, 3);
  endtask

  // RESET OF BOTH DOMAINS
  // From a random state (a head loading, running or draining, a written configuration), both resets
  // at their minimum lengths together return the power-up state, and the next head uses the default
  // configuration. Then a sweep of both resets over each cycle of the crossings, with a write in the
  // first ring cycle after every other step.
  task automatic test_reset_both();
    int work_first;
    int work_count;
    int dup_first;
    int dup_count;
    int table_head;
    int order_head;
    int fresh;
    int steps;
    int beats;
    logic [15:0] config_word;
    logic [31:0] status;
    logic [47:0] chain;
    logic [15:0] expected;
    real reset_at;

    load_set("workload", work_first, work_count);
    load_set("duplicates", dup_first, dup_count);
    table_head = dup_first + 2;
    order_head = dup_first + 3;
    watchdog_cycles = 15000;
    power_up();

    for (int round = 0; round < 2; round++) begin
      ring_write(random_config());
      drain_mode    = DRAIN_RANDOM;
      drain_percent = random_between(20, 100);
      host_gap_percent = random_below(20);
      if (chance(50)) begin
        host_send_head(work_first + 2 * random_below(3));
        wait_doorbells(heads_doorbelled + 1);
        wait_cycles(random_between(10, 700));
      end else begin
        fresh = work_first + random_below(work_count);
        beats = random_between(1, head_beats[fresh] - 2);
        for (int b = 0; b < beats; b++)
          host_queue.push_back(head_beat[fresh][b]);
        repeat (beats) host_queue_tag.push_back(-1);
        wait_cycles(random_between(10, beats));
      end
      host_gap_percent = 0;
      note($sformatf("both resets, round %0d: %0d beats queued, %0d heads expected, drain row %0d", round,
                     host_queue.size(), expect_slot.size(), drain_row));

      // The core reset starts within the ring reset's first cycle.
      fork
        ring_reset(RING_RESET_CYCLES, 1'b1);
        begin
          @(negedge ring_clk);
          core_reset(CORE_RESET_CYCLES, $realtime + random_below(6) * core_period);
        end
      join
      ring_read(config_word, status);
      expect_config("first cycle after both resets", config_word, CONFIG_DEFAULT);
      check_status_quiet("first cycle after both resets", status, 3'b000, 0);
      wait_core_reset_done();
      drain_mode = DRAIN_ALWAYS;
      fresh = round == 0 ? table_head : order_head;
      host_send_head(fresh);
      wait_drained();
      read_status_quiet($sformatf("both resets, round %0d, head with the default configuration", round),
                        {1'b0, head_own_errors[fresh]}, 1);
    end

    // Sweep. Each step writes a configuration and has the core raise addr_error as the update acts,
    // then resets both domains i ring cycles later. After even steps a configuration is written in the
    // first cycle after the resets, and the next step must read it back.
    steps = 12;
    expected = CONFIG_DEFAULT;
    for (int i = 0; i < steps; i++) begin
      @(negedge ring_clk);
      reset_at = $realtime + RING_PERIOD * (47 + 3 + i) + 0.5 * RING_PERIOD;
      host_not_before = reset_at - RING_PERIOD * i - core_period;
      host_send_beat({3'(5 + random_below(3)), 1'(random_below(2)), 8'(random_below(256))}, random_row());
      core_reset(CORE_RESET_CYCLES, reset_at - core_period / 2.0 + (random_below(9) - 4) * core_period);
      ring_access_reset(47, random_config(), i, i % 2 == 0, chain);
      expect_config($sformatf("both resets sweep, step %0d", i), chain[15:0], expected);
      if (i == 0)
        check_status_quiet("both resets sweep, step 0", chain[47:16], {1'b0, head_own_errors[order_head]}, 1);
      else
        check_status_quiet($sformatf("both resets sweep, step %0d", i), chain[47:16], 3'b000, 0);
      expected = CONFIG_DEFAULT;
      if (i % 2 == 0) begin
        expected = random_config();
        ring_write(expected);
      end
      wait_core_reset_done();
      wait_ring_cycles(ROUND_TRIP_RING + 1);
    end
    host_not_before = 0.0;
    read_status_quiet("both resets sweep, end", 3'b000, 0);
  endtask

  // DISPATCH
  task automatic run_test();
    case (test_name)
      "workload":    test_workload();
      "burst_table": test_burst_table();
      "extremes":    test_extremes();
      "duplicates":  test_duplicates();
      "reversed":    test_reversed();
      "backpressure": test_backpressure();
      "latency":     test_latency();
      "ring_config": test_ring_config();
      "reset_core":  test_reset_core();
      "reset_ring":  test_reset_ring();
      "reset_both":  test_reset_both();
      "late_start":  test_late_start();
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
  endtask
