  // RING DRIVER
  // Commands are driven at the falling edge of ring_clk. A command applied in cycle n acts at the end of
  // cycle n + 1, and after a capture in cycle n with shifts from n + 1, ring_out shows chain bit 47 - i
  // in cycle n + 3 + i. The chain holds cfg[15:0] in bits 15:0 and the status word in bits 47:16.
  bit     ring_busy             = 1'b0;
  bit     ring_release_at_next  = 1'b0;    // the next access starts in the first cycle after ring reset
  real    ring_update_time      = 0.0;     // when the last update acted
  longint ring_capture_cycle    = 0;       // core cycle near the edge at which the last capture acted
  longint ring_resets           = 0;

  task automatic ring_lock();
    while (ring_busy)
      @(negedge ring_clk);
    ring_busy = 1'b1;
  endtask

  task automatic ring_unlock();
    ring_busy = 1'b0;
  endtask

  task automatic ring_idle_inputs();
    ring_in       = 1'(next_random());
    ring_shift    = 1'b0;
    ring_capture  = 1'b0;
    ring_update   = 1'b0;
  endtask

  // Capture, then shifts, then an update when write is set. The last sixteen bits shifted in are the
  // configuration word, bit 15 first.
  task automatic ring_access(input int shifts, input bit write, input logic [15:0] word,
                             output logic [47:0] chain);
    chain = '0;
    for (int c = 0; c <= shifts + 3; c++) begin
      @(negedge ring_clk);
      if (c == 0 && ring_release_at_next) begin
        if (ring_out !== 1'b0)
          fail("ring_out not 0 at the end of a ring reset");
        ring_rst_n  = 1'b1;
        ring_release_at_next = 1'b0;
      end
      if (c == 2)
        ring_capture_cycle = core_cycle - 3;
      if (c >= 3 && c - 3 <= shifts)
        chain[47 - (c - 3)] = ring_out;
      ring_capture  = c == 0;
      ring_shift    = c >= 1 && c <= shifts;
      ring_update   = write && c == shifts + 1;
      if (c >= 1 && c <= shifts && shifts - c <= 15)
        ring_in  = word[shifts - c];
      else
        ring_in  = 1'(next_random());
      if (write && c == shifts + 1)
        ring_update_time = $realtime + 1.5 * RING_PERIOD;
    end
    ring_idle_inputs();
  endtask

  task automatic ring_read(output logic [15:0] config_word, output logic [31:0] status);
    logic [47:0] chain;
    ring_lock();
    ring_access(47, 1'b0, '0, chain);
    ring_unlock();
    config_word = chain[15:0];
    status      = chain[47:16];
  endtask

  task automatic ring_write(input logic [15:0] word);
    logic [47:0] chain;
    ring_lock();
    ring_access(16, 1'b1, word, chain);
    ring_unlock();
  endtask

  // Reads the whole chain and writes a new configuration in one access.
  task automatic ring_read_write(input logic [15:0] word, output logic [15:0] config_word,
                                 output logic [31:0] status);
    logic [47:0] chain;
    ring_lock();
    ring_access(47, 1'b1, word, chain);
    ring_unlock();
    config_word = chain[15:0];
    status      = chain[47:16];
  endtask

  // Reads the status word and writes a new configuration in 31 shifts.
  task automatic ring_status_write(input logic [15:0] word, output logic [31:0] status);
    logic [47:0] chain;
    ring_lock();
    ring_access(31, 1'b1, word, chain);
    ring_unlock();
    status = chain[47:16];
  endtask

  // Holds ring_rst_n low for the given number of cycles with random commands, which the stations must
  // ignore. With access_next set, the next access starts in the first cycle after the reset.
  task automatic ring_reset(input int cycles, input bit access_next = 1'b0);
    ring_lock();
    @(negedge ring_clk);
    ring_rst_n  = 1'b0;
    ring_resets++;
    for (int c = 1; c < cycles; c++) begin
      ring_in       = 1'(next_random());
      ring_shift    = 1'(next_random());
      ring_capture  = 1'(next_random());
      ring_update   = 1'(next_random());
      @(negedge ring_clk);
      if (c >= 3 && ring_out !== 1'b0)
        fail("ring_out not 0 three edges into a ring reset");
    end
    ring_in       = 1'(next_random());
    ring_shift    = 1'(next_random());
    ring_capture  = 1'(next_random());
    ring_update   = 1'(next_random());
    if (access_next) begin
      ring_release_at_next = 1'b1;
    end else begin
      @(negedge ring_clk);
      if (cycles >= 3 && ring_out !== 1'b0)
        fail("ring_out not 0 at the end of a ring reset");
      ring_rst_n  = 1'b1;
      ring_idle_inputs();
    end
    ring_unlock();
  endtask

  task automatic wait_ring_cycles(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  // STATUS CHECKS
  function automatic string status_text(input logic [31:0] status);
    return $sformatf("heads_done %0d, committed %b, busy %b, addr %b, table %b, order %b, bits 15:6 %h",
                     status[31:16], status[5:4], status[ST_BUSY], status[ST_ADDR], status[ST_TABLE],
                     status[ST_ORDER], status[15:6]);
  endfunction

  function automatic int dones_before(input longint cycle);
    int count;
    count = 0;
    foreach (done_cycle[i])
      if (done_cycle[i] <= cycle)
        count++;
    return count;
  endfunction

  // Exact check once the core has been quiet for more than a round trip.
  task automatic check_status_quiet(input string where, input logic [31:0] status, input logic [2:0] errors,
                                    input int heads, input logic [1:0] committed = 2'b00,
                                    input bit busy = 1'b0);
    logic [31:0] expected;
    expected = {16'(heads), 10'd0, committed, busy, errors};
    if (status !== expected)
      fail($sformatf("%s: status %s, expected %s", where, status_text(status), status_text(expected)));
  endtask

  // Check while heads run: heads_done lies between the done pulses seen one round trip before the
  // capture and those seen by the capture, and the error bits between the given bounds.
  task automatic check_status_running(input string where, input logic [31:0] status,
                                      input logic [2:0] errors_low, input logic [2:0] errors_high);
    int low;
    int high;
    int round_trip;
    round_trip = int'(ROUND_TRIP_RING * RING_PERIOD / core_period) + 8;
    low  = dones_before(ring_capture_cycle - round_trip);
    high = dones_before(ring_capture_cycle + 8);
    if (int'(status[31:16]) < (low & 16'hffff) || int'(status[31:16]) > (high & 16'hffff))
      fail($sformatf("%s: heads_done %0d, expected %0d to %0d", where, status[31:16], low, high));
    if (status[15:6] !== '0)
      fail($sformatf("%s: status bits 15:6 are %h", where, status[15:6]));
    if ((status[2:0] & errors_low) !== errors_low || (status[2:0] & ~errors_high) !== 3'b000)
      fail($sformatf("%s: errors %b, expected at least %b and at most %b", where, status[2:0], errors_low,
                     errors_high));
  endtask
