  // HOST WRITE DRIVER
  // The host sends queued beats in order. A beat once shown is held until it is taken, and random
  // gaps are left between beats. Every input is driven at the falling edge, so that the rising edge
  // samples it half a cycle later.
  logic [139:0] host_queue [$];
  int           host_queue_tag [$];        // head slot of a descriptor, else -1
  bit           host_valid       = 1'b0;
  logic [139:0] host_beat        = '0;
  int           host_tag         = -1;
  int           host_gap_percent = 0;
  real          host_not_before  = 0.0;    // shows no new beat before this time
  longint       host_hold_cycle  = 0;      // nor in a cycle before this one
  longint       host_taken       = 0;
  longint       host_waiting_since = 0;    // cycle since which the shown beat waits

  task automatic host_send_head(input int slot);
    for (int b = 0; b < head_beats[slot]; b++) begin
      host_queue.push_back(head_beat[slot][b]);
      host_queue_tag.push_back(b == head_beats[slot] - 1 ? slot : -1);
    end
  endtask

  task automatic host_send_beat(input logic [11:0] address, input logic [127:0] data);
    host_queue.push_back({address, data});
    host_queue_tag.push_back(-1);
  endtask

  function automatic bit host_idle();
    return host_queue.size() == 0 && !host_valid;
  endfunction

  // TABLE BEAT RATE
  // The decode takes at most one table beat in four cycles, and the port takes up to two beats ahead
  // of it, so any n + 3 table beats span at least 4n + 1 cycles. Within a burst of back-to-back table
  // beats, every beat from the fourth on follows the one before by exactly four cycles. Beats to rows
  // 64 to 255 are dropped and not counted.
  longint table_taken [$];                 // cycles of the table beats since the last core reset
  int     table_taken_row = -1;
  bit     burst_spacing   = 1'b0;
  int     burst_checks    = 0;

  task automatic table_beat_taken(input logic [7:0] row);
    int n;
    n = table_taken.size();
    for (int i = n - 1; i >= 0 && i >= n - 64; i--)
      if (n - i > 2 + (core_cycle - table_taken[i]) / 4) begin
        fail($sformatf("table beat %0d is the %0d-th in %0d cycles, the decode takes one in four with two ahead",
                       row, n - i + 1, core_cycle - table_taken[i] + 1));
        break;
      end
    if (burst_spacing && row >= 3 && int'(row) == table_taken_row + 1) begin
      burst_checks++;
      if (core_cycle - table_taken[n - 1] != 4)
        fail($sformatf("burst table beat %0d taken %0d cycles after the one before, the burst rate is one in four",
                       row, core_cycle - table_taken[n - 1]));
    end
    table_taken.push_back(core_cycle);
    table_taken_row = int'(row);
  endtask

  // DRAIN SCOREBOARD
  // Heads are expected in doorbell order. For each the doorbell cycle D, whether it came at idle, and
  // the first-row cycle F and buffer of the head before it give the first-row figures of the Ustka-ATTN
  // interface (Load window), which the drain checks whenever it has been ready throughout.
  int     expect_slot [$];
  longint expect_doorbell [$];
  bit     expect_at_idle [$];
  bit     expect_staged [$];                // a table beat was taken in the four cycles before the doorbell
  int     drain_row          = 0;
  int     heads_drained      = 0;
  int     heads_doorbelled   = 0;
  longint last_row_cycle     = -100000;
  int     last_row_buffer    = -1;         // buffer of the head drained last
  longint first_row_cycle [$];             // F of the drained heads since the last core reset
  longint ready_low_cycle    = 0;          // last rising edge that sampled fab_rd_ready low
  longint epoch_start_cycle  = 0;          // last release of core_rst_n
  longint done_cycle [$];
  int     latency_checks     = 0;
  logic [1:0] drained_errors = 2'b00;      // own errors of the heads drained since the last core reset
  logic [1:0] doorbell_errors = 2'b00;     // own errors of the heads doorbelled since then

  task automatic host_doorbell(input int slot);
    bit idle;
    idle = expect_slot.size() == 0 && core_cycle - last_row_cycle >= 32;
    expect_slot.push_back(slot);
    expect_doorbell.push_back(core_cycle);
    expect_at_idle.push_back(idle);
    expect_staged.push_back(table_taken.size() > 0 && core_cycle - table_taken[table_taken.size() - 1] <= 4);
    heads_doorbelled++;
    doorbell_errors |= head_own_errors[slot];
    if (verbose && idle)
      note($sformatf("doorbell of head %s at idle", head_name[slot]));
    else if (verbose)
      note($sformatf("doorbell of head %s", head_name[slot]));
  endtask

  function automatic longint later(input longint a, input longint b);
    return a > b ? a : b;
  endfunction

  // First row of a later head: as soon as the head is startable. A head on the other buffer than the
  // head before it follows that head's first row by at least HEAD_CYCLES, and one on the same buffer
  // waits for that head's last row, taken POINTS - 1 cycles after its first. A table beat just before
  // the doorbell can delay the doorbell by up to three cycles.
  function automatic longint first_row_due(input longint doorbell, input longint previous, input bit same_buffer);
    if (same_buffer)
      return later(doorbell, previous + POINTS - 1) + PORT_LATENCY;
    return later(doorbell + PORT_LATENCY, previous + HEAD_CYCLES);
  endfunction

  task automatic check_first_row(input longint doorbell, input bit idle, input bit staged, input int buffer);
    longint first;
    longint low;
    longint high;
    int     n;
    first = core_cycle;
    n = first_row_cycle.size();
    if (verbose) begin
      string where;
      where = "";
      if (idle)
        where = {where, " at idle"};
      if (staged)
        where = {where, " behind a table beat"};
      note($sformatf("first row %0d cycles after the doorbell%s", first - doorbell, where));
    end
    if (ready_low_cycle < doorbell) begin
      if (idle && !staged) begin
        latency_checks++;
        if (first - doorbell != PORT_LATENCY)
          fail($sformatf("doorbell at idle to first row took %0d cycles, the specification gives L = %0d",
                         first - doorbell, PORT_LATENCY));
      end else if (idle) begin
        latency_checks++;
        if (first - doorbell < PORT_LATENCY || first - doorbell > PORT_LATENCY + 3)
          fail($sformatf("doorbell at idle behind a table beat to first row took %0d cycles, the specification gives L to L + 3 = %0d to %0d",
                         first - doorbell, PORT_LATENCY, PORT_LATENCY + 3));
      end else if (n >= 1 && ready_low_cycle < (n >= 2 ? first_row_cycle[n - 2] : epoch_start_cycle)) begin
        latency_checks++;
        low  = first_row_due(doorbell, first_row_cycle[n - 1], buffer == last_row_buffer);
        high = first_row_due(doorbell + (staged ? 3 : 0), first_row_cycle[n - 1], buffer == last_row_buffer);
        if (first < low || first > high)
          fail($sformatf("first row at cycle %0d, expected %0d to %0d from D = %0d, F(n-1) = %0d, %s buffer%s",
                         first, low, high, doorbell, first_row_cycle[n - 1],
                         buffer == last_row_buffer ? "same" : "other", staged ? ", behind a table beat" : ""));
      end
    end
    first_row_cycle.push_back(first);
  endtask

  task automatic drain_take(input logic [127:0] data, input bit last);
    int slot;
    if (expect_slot.size() == 0) begin
      fail($sformatf("row %h drained with no head pending", data));
      return;
    end
    slot = expect_slot[0];
    if (drain_row == 0)
      check_first_row(expect_doorbell[0], expect_at_idle[0], expect_staged[0], head_buffer(slot));
    if (data !== head_row[slot][drain_row])
      fail($sformatf("head %s point %0d: drained %h, expected %h", head_name[slot], drain_row, data,
                     head_row[slot][drain_row]));
    if (last !== (drain_row == POINTS - 1))
      fail($sformatf("head %s point %0d: fab_rd_last %b", head_name[slot], drain_row, last));
    drain_row++;
    if (drain_row == POINTS) begin
      drain_row = 0;
      heads_drained++;
      drained_errors |= head_own_errors[slot];
      last_row_cycle = core_cycle;
      last_row_buffer = head_buffer(slot);
      if (verbose)
        note($sformatf("head %s drained", head_name[slot]));
      void'(expect_slot.pop_front());
      void'(expect_doorbell.pop_front());
      void'(expect_at_idle.pop_front());
      void'(expect_staged.pop_front());
    end
  endtask

  // DRAIN READY DRIVER
  int drain_mode     = DRAIN_ALWAYS;
  int drain_percent  = 80;
  int drain_left     = 0;
  bit drain_state    = 1'b1;
  int drain_low_max  = 800;

  function automatic bit drain_next_ready();
    case (drain_mode)
      DRAIN_ALWAYS:  return 1'b1;
      DRAIN_RANDOM:  return chance(drain_percent);
      DRAIN_STALLS: begin
        if (drain_left == 0) begin
          drain_state = !drain_state;
          drain_left  = drain_state ? random_between(10, 300) : random_between(50, drain_low_max);
        end
        drain_left--;
        return drain_state;
      end
      default:       return 1'b0;
    endcase
  endfunction

  // CORE RESET DRIVER
  bit     core_reset_pending    = 1'b0;
  real    core_reset_time       = 0.0;     // asserted at the first falling edge at or after this time
  int     core_reset_length     = CORE_RESET_CYCLES;
  int     core_reset_left       = 0;
  bit     core_reset_on_row     = 1'b0;    // wait until the host shows a Q, K, V or table beat
  bit     core_reset_flush_host = 1'b0;    // drop the queued beats, keep the one shown
  longint core_resets           = 0;
  longint core_release_cycle    = -1;
  bit     core_ready_seen       = 1'b0;

  task automatic core_reset(input int length, input real at_time = 0.0, input bit on_row = 1'b0);
    core_reset_length  = length;
    core_reset_time    = at_time;
    core_reset_on_row  = on_row;
    core_reset_flush_host = 1'b1;
    core_reset_pending = 1'b1;
  endtask

  task automatic wait_core_reset_done();
    while (core_reset_pending || core_reset_left > 0)
      @(negedge core_clk);
  endtask

  // Everything that a core reset drops on the bench side: the heads in flight and the host's queue.
  task automatic core_reset_bench_state();
    expect_slot.delete();
    expect_doorbell.delete();
    expect_at_idle.delete();
    expect_staged.delete();
    first_row_cycle.delete();
    done_cycle.delete();
    table_taken.delete();
    drain_row       = 0;
    drained_errors  = 2'b00;
    doorbell_errors = 2'b00;
    last_row_cycle  = -100000;
    last_row_buffer = -1;
    if (core_reset_flush_host) begin
      host_queue.delete();
      host_queue_tag.delete();
      // A descriptor on the port would ring a doorbell for a buffer that the reset emptied.
      if (host_valid && host_tag >= 0) begin
        fail("core reset while a descriptor is shown: the bench does not support this case");
      end
    end
  endtask

  // PORT MONITOR
  bit           seen_wr_ready = 1'b0;
  bit           seen_rd_valid = 1'b0;
  bit           seen_rd_last  = 1'b0;
  logic [127:0] seen_rd_data  = '0;
  bit           core_reset_acted = 1'b0;   // an edge has sampled core_rst_n low
  bit           done_checked     = 1'b0;   // the power-up reset has ended
  longint       reset_edges      = 0;      // edges of the current reset that sampled it low
  int           reset_takes      = 0;      // write beats taken on those edges

  always @(negedge core_clk) begin : core_side
    bit wr_take;
    bit rd_take;
    bit in_reset;
    bit ready;

    // Inputs read here still hold the values that the last rising edge sampled.
    wr_take  = fab_wr_valid && seen_wr_ready;
    rd_take  = seen_rd_valid && fab_rd_ready;
    in_reset = !core_rst_n;
    if (in_reset) begin
      core_reset_acted = 1'b1;
      reset_edges++;
      if (reset_edges == 1)
        reset_takes = 0;
      if (wr_take)
        reset_takes++;
      if (wr_take && reset_edges > 1)
        fail($sformatf("write beat taken on edge %0d of a core reset", reset_edges));
    end else begin
      if (reset_edges > 0 && verbose)
        note($sformatf("core reset of %0d cycles ended, %0d beats taken on its edges", reset_edges, reset_takes));
      reset_edges = 0;
    end

    if (core_reset_acted) begin
      if (in_reset && fab_wr_ready !== 1'b0)
        fail("fab_wr_ready high after an edge that sampled core_rst_n low");
      if (in_reset && fab_rd_valid !== 1'b0)
        fail("fab_rd_valid high after an edge that sampled core_rst_n low");
      if ($isunknown({fab_wr_ready, fab_rd_valid}))
        fail("fab_wr_ready or fab_rd_valid unknown after reset");
      if (fab_rd_valid === 1'b1 && $isunknown({fab_rd_data, fab_rd_last}))
        fail("drained row unknown while fab_rd_valid is high");
      if (seen_rd_valid && !fab_rd_ready && !in_reset &&
          (fab_rd_valid !== 1'b1 || fab_rd_data !== seen_rd_data || fab_rd_last !== seen_rd_last))
        fail("drain row changed or withdrawn before it was taken");
      if (done_checked && done !== (rd_take && seen_rd_last))
        fail($sformatf("done is %b, the cycle after a handshake of a last row needs %b", done,
                       rd_take && seen_rd_last));
      if (done === 1'b1)
        done_cycle.push_back(core_cycle);
    end

    if (wr_take) begin
      if (beat_target(host_beat) == 3'd3 && host_beat[135:128] < 8'd64 && !in_reset)
        table_beat_taken(host_beat[135:128]);
      host_taken++;
      host_valid = 1'b0;
      if (host_tag >= 0 && !in_reset)
        host_doorbell(host_tag);
      else if (host_tag >= 0)
        note("descriptor taken on the edge that sampled core_rst_n low, dropped by the reset");
    end
    if (rd_take)
      drain_take(seen_rd_data, seen_rd_last);
    if (in_reset && reset_edges == 1)
      core_reset_bench_state();

    // Ready must rise within the specified number of cycles after core_rst_n rises.
    if (core_release_cycle >= 0) begin
      if (fab_wr_ready === 1'b1)
        core_ready_seen = 1'b1;
      if (core_cycle == core_release_cycle + READY_AFTER_RESET) begin
        if (!core_ready_seen)
          fail($sformatf("fab_wr_ready still low %0d cycles after core_rst_n rose", READY_AFTER_RESET));
        core_release_cycle = -1;
      end
    end

    // Host
    if (!host_valid && host_queue.size() > 0 && $realtime >= host_not_before && core_cycle >= host_hold_cycle &&
        !chance(host_gap_percent)) begin
      host_beat  = host_queue.pop_front();
      host_tag   = host_queue_tag.pop_front();
      host_valid = 1'b1;
      host_waiting_since = core_cycle;
    end
    fab_wr_valid <= host_valid;
    if (host_valid) begin
      fab_wr_addr <= host_beat[139:128];
      fab_wr_data <= host_beat[127:0];
    end else begin
      fab_wr_addr <= 12'(next_random());
      fab_wr_data <= random_row();
    end

    // Core reset
    if (core_reset_left > 0) begin
      core_reset_left--;
      if (core_reset_left == 0) begin
        core_rst_n <= 1'b1;
        core_release_cycle = core_cycle;
        core_ready_seen    = 1'b0;
        epoch_start_cycle  = core_cycle;
        done_checked       = 1'b1;
      end
    end else if (core_reset_pending && $realtime >= core_reset_time &&
                 (!core_reset_on_row || (host_valid && host_tag < 0 && fab_wr_ready === 1'b1))) begin
      core_rst_n <= 1'b0;
      core_reset_left    = core_reset_length;
      core_reset_pending = 1'b0;
      core_resets++;
    end

    // Drain
    ready = drain_next_ready();
    fab_rd_ready <= ready;
    if (!ready)
      ready_low_cycle = core_cycle + 1;

    seen_wr_ready = fab_wr_ready;
    seen_rd_valid = fab_rd_valid;
    seen_rd_last  = fab_rd_last;
    seen_rd_data  = fab_rd_data;
  end

  // WAITS
  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic wait_drained(input int limit = 200000);
    longint start;
    start = core_cycle;
    while (!(host_idle() && expect_slot.size() == 0)) begin
      @(negedge core_clk);
      if (core_cycle - start > limit) begin
        fail($sformatf("%0d heads still expected after %0d cycles (%0d beats queued)", expect_slot.size(),
                       limit, host_queue.size()));
        finish_run();
      end
    end
  endtask

  task automatic wait_host_sent(input int limit = 200000);
    longint start;
    start = core_cycle;
    while (!host_idle()) begin
      @(negedge core_clk);
      if (core_cycle - start > limit) begin
        fail($sformatf("host still has %0d beats after %0d cycles", host_queue.size(), limit));
        finish_run();
      end
    end
  endtask

  task automatic wait_heads_drained(input int count, input int limit = 200000);
    longint start;
    start = core_cycle;
    while (heads_drained < count) begin
      @(negedge core_clk);
      if (core_cycle - start > limit) begin
        fail($sformatf("%0d heads drained, waited for %0d", heads_drained, count));
        finish_run();
      end
    end
  endtask
