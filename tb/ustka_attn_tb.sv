`timescale 1ns/1ps

module ustka_attn_tb;

  // SPECIFIED FIGURES
  localparam int POINTS              = 256;
  localparam int HEAD_CYCLES         = 1024;
  localparam int PORT_LATENCY        = 1163;        // L of the specification (Key pipeline)
  localparam int CORE_RESET_CYCLES   = 24;
  localparam int RING_RESET_CYCLES   = 4;
  localparam int ROUND_TRIP_RING     = 10;        // ring_clk cycles
  localparam int READY_AFTER_RESET   = 8;         // core_clk cycles after core_rst_n rises
  localparam real RING_PERIOD        = 5.0;
  localparam logic [15:0] CONFIG_DEFAULT = 16'h0003;

  // STATUS WORD
  localparam int ST_ORDER     = 0;
  localparam int ST_TABLE     = 1;
  localparam int ST_ADDR      = 2;
  localparam int ST_BUSY      = 3;
  localparam int ST_COMMITTED = 4;

  // BENCH LIMITS
  localparam int MAX_HEADS    = 32;
  localparam int MAX_BEATS    = 1024;
  localparam int MAX_FAILURES = 20;

  // DRAIN MODES
  localparam int DRAIN_ALWAYS  = 0;
  localparam int DRAIN_RANDOM  = 1;
  localparam int DRAIN_STALLS  = 2;
  localparam int DRAIN_STOPPED = 3;

  // PORTS
  logic         core_clk     = 1'b0;
  logic         ring_clk     = 1'b0;
  logic         core_rst_n   = 1'b0;
  logic         ring_rst_n   = 1'b0;
  logic         fab_wr_valid = 1'b0;
  logic         fab_wr_ready;
  logic [11:0]  fab_wr_addr  = '0;
  logic [127:0] fab_wr_data  = '0;
  logic         fab_rd_valid;
  logic         fab_rd_ready = 1'b0;
  logic [127:0] fab_rd_data;
  logic         fab_rd_last;
  logic         done;
  logic         ring_in      = 1'b0;
  logic         ring_shift   = 1'b0;
  logic         ring_capture = 1'b0;
  logic         ring_update  = 1'b0;
  logic         ring_out;
  logic         scan_en      = 1'b0;
  logic [8:0]   scan_in      = '0;
  logic [8:0]   scan_out;

  ustka_attn dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .fab_wr_valid (fab_wr_valid),
    .fab_wr_ready (fab_wr_ready),
    .fab_wr_addr  (fab_wr_addr),
    .fab_wr_data  (fab_wr_data),
    .fab_rd_valid (fab_rd_valid),
    .fab_rd_ready (fab_rd_ready),
    .fab_rd_data  (fab_rd_data),
    .fab_rd_last  (fab_rd_last),
    .done         (done),
    .ring_in      (ring_in),
    .ring_shift   (ring_shift),
    .ring_capture (ring_capture),
    .ring_update  (ring_update),
    .ring_out     (ring_out),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // RUN STATE
  string       test_name    = "workload";
  int unsigned seed         = 1;
  int unsigned random_state = 32'h1234_5678;
  real         core_period  = 0.941;
  int          failures     = 0;
  bit          verbose      = 1'b0;
  longint      core_cycle   = 0;
  longint      ring_cycle   = 0;
  longint      watchdog_cycles = 20000;

  always @(posedge core_clk) core_cycle = core_cycle + 1;
  always @(posedge ring_clk) ring_cycle = ring_cycle + 1;

  // REPORTING
  task automatic finish_run();
    note($sformatf("end of test %s", test_name));
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d failed checks)", failures);
    $finish;
  endtask

  task automatic fail(input string message);
    failures++;
    if (failures <= MAX_FAILURES)
      $display("%0.3f ns, core cycle %0d: FAIL %s", $realtime, core_cycle, message);
    if (failures == MAX_FAILURES) begin
      $display("stopping after %0d failed checks", failures);
      finish_run();
    end
  endtask

  task automatic note(input string message);
    $display("%0.3f ns, core cycle %0d: %s", $realtime, core_cycle, message);
  endtask

  always @(negedge core_clk)
    if (core_cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d core cycles", test_name, core_cycle));
      note($sformatf("beats taken %0d, queued %0d, doorbells %0d, heads drained %0d, row %0d, fab_wr_ready %b",
                     host_taken, host_queue.size(), heads_doorbelled, heads_drained, drain_row, fab_wr_ready));
      finish_run();
    end

  // SCAN INPUTS IN THE FUNCTIONAL MODE
  // While scan_en is low, the scan inputs toggle from a free-running LFSR of their own, which draws nothing from the
  // run's random numbers. No register may take them in this mode, which the functional SDC relies on when it
  // drops their setup check into the tiles: a netlist in which one did would fail the comparison of the outputs.
  logic [15:0] scan_lfsr = 16'hace1;
  always @(negedge core_clk)
    if (!scan_en) begin
      scan_lfsr <= {scan_lfsr[14:0], scan_lfsr[15] ^ scan_lfsr[13] ^ scan_lfsr[12] ^ scan_lfsr[10]};
      scan_in[7:0] <= scan_lfsr[7:0];
    end
  always @(negedge ring_clk)
    if (!scan_en)
      scan_in[8] <= scan_lfsr[15];

  // RANDOM NUMBERS
  // A xorshift generator of our own, so that a seed gives the same run in every simulator.
  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(next_random() % limit);
  endfunction

  function automatic int random_between(input int low, input int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(input int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [127:0] random_row();
    return {next_random(), next_random(), next_random(), next_random()};
  endfunction

  `include "ustka_attn_tb_heads.svh"
  `include "ustka_attn_tb_model.svh"
  `include "ustka_attn_tb_core.svh"
  `include "ustka_attn_tb_ring.svh"
  `include "ustka_attn_tb_tests.svh"

  // CLOCKS
  real core_high;
  real ring_phase;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    verbose = $test$plusargs("verbose");
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101) ^ 32'h5555;
    if (random_state == 0)
      random_state = 1;
    repeat (8) void'(next_random());

    // The high phase is rounded down to the picosecond and the low phase takes the rest.
    core_high  = $floor(core_period * 500.0) / 1000.0;
    ring_phase = 0.1 + 0.001 * random_below(4800);
    fork
      forever begin
        #(core_period - core_high) core_clk = 1'b1;
        #(core_high) core_clk = 1'b0;
      end
      begin
        #(ring_phase);
        forever begin
          #(RING_PERIOD / 2.0) ring_clk = 1'b1;
          #(RING_PERIOD / 2.0) ring_clk = 1'b0;
        end
      end
    join_none

    note($sformatf("test %s, seed %0d, core_clk %0.3f ns, ring_clk %0.1f ns, ring phase %0.3f ns",
                   test_name, seed, core_period, RING_PERIOD, ring_phase));
    run_test();
    finish_run();
  end

endmodule
