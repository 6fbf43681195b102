`timescale 1ns / 1ps

module ring_crossing_tb;

  localparam real CORE_PERIOD_NS = 0.941;
  localparam real RING_PERIOD_NS = 5.0;
  localparam real HOLD_DELAY_NS  = 0.941;   // set_max_delay of the held words between the clocks
  localparam int  CORE_RESET_CYCLES = 24;
  localparam int  RING_RESET_CYCLES = 4;
  localparam int  PHASE_BINS = 10;
  localparam int  REPORT_LIMIT = 12;

  int core_reset_cycles = CORE_RESET_CYCLES;
  int ring_reset_cycles = RING_RESET_CYCLES;
  int resets_per_kind = 200;
  int seed = 1;

  // CLOCKS
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  real  core_offset_ns = 0.0;

  initial begin
    void'($value$plusargs("core_offset_ns=%f", core_offset_ns));
    #(core_offset_ns);
    forever #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
  end

  always #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;

  // DUT
  // core_rst_q stands for the top's boundary register of core_rst_n.
  logic        core_rst_n = 1'b0;
  logic        core_rst_q = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        ring_in = 1'b0;
  logic        ring_shift = 1'b0;
  logic        ring_capture = 1'b0;
  logic        ring_update = 1'b0;
  logic [31:0] status = '0;
  logic        ring_out;
  logic        cfg_order_check;
  logic        cfg_table_check;
  logic        cfg_error_clear;

  always @(posedge core_clk) core_rst_q <= core_rst_n;

  attn_ring dut (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in         (ring_in),
    .ring_shift      (ring_shift),
    .ring_capture    (ring_capture),
    .ring_update     (ring_update),
    .ring_out        (ring_out),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_q),
    .status          (status),
    .cfg_order_check (cfg_order_check),
    .cfg_table_check (cfg_table_check),
    .cfg_error_clear (cfg_error_clear),
    .scan_en         (1'b0)
  );

  // TRAFFIC
  // The status changes on every core cycle and the ring configuration register on almost every ring cycle, so
  // that nearly every load of a held word changes it.
  always @(negedge core_clk) status <= $urandom;

  always @(negedge ring_clk) begin
    ring_in      <= $urandom;
    ring_shift   <= 1'b1;
    ring_update  <= 1'b1;
    ring_capture <= ($urandom % 8) == 0;
  end

  // CROSSING MONITOR
  // A receiving edge must find its held word unchanged for the constrained delay. A change on the edge's own
  // time step counts, so the age is read one picosecond after the edge.
  realtime status_hold_at = -1.0e9;
  realtime cfg_hold_at    = -1.0e9;
  bit      checking = 1'b0;
  int      status_captures = 0;
  int      cfg_captures = 0;
  int      misses = 0;
  int      status_misses = 0;

  always @(dut.status_hold_q) status_hold_at = $realtime;
  always @(dut.cfg_hold_q) cfg_hold_at = $realtime;

  task automatic check_age(input string word, input realtime edge_at, input realtime changed_at);
    if (edge_at - changed_at < HOLD_DELAY_NS) begin
      misses++;
      if (word == "status")
        status_misses++;
      if (misses <= REPORT_LIMIT)
        $display("MISS %s word captured at %.3f ns, %.3f ns after it changed", word, edge_at, edge_at - changed_at);
    end
  endtask

  always @(posedge ring_clk) begin
    if (checking && dut.ring_rst_q && dut.status_req_ring != dut.status_ack_q) begin
      realtime edge_at;
      edge_at = $realtime;
      #0.001;
      status_captures++;
      check_age("status", edge_at, status_hold_at);
    end
  end

  always @(posedge core_clk) begin
    if (checking && core_rst_q && dut.cfg_req_core != dut.cfg_ack_q) begin
      realtime edge_at;
      edge_at = $realtime;
      #0.001;
      cfg_captures++;
      check_age("configuration", edge_at, cfg_hold_at);
    end
  end

  // RESETS
  // Each reset is driven on a falling edge of its own clock, held for its length in rising edges, and
  // released on a falling edge. The gaps are random, so the resets fall in every phase of the two clocks and
  // in every cycle of a transfer.
  int phase_count [PHASE_BINS];
  int empty_bins = 0;

  task automatic pulse_core();
    @(negedge core_clk);
    phase_count[int'($floor(($realtime - RING_PERIOD_NS / 2.0) / RING_PERIOD_NS * PHASE_BINS)) % PHASE_BINS]++;
    core_rst_n = 1'b0;
    repeat (core_reset_cycles) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_ring();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (ring_reset_cycles) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  task automatic gap();
    #(20.0 + ($urandom % 100000) / 1000.0);
  endtask

  initial begin
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("ring_reset_cycles=%d", ring_reset_cycles));
    void'($value$plusargs("resets=%d", resets_per_kind));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("core_rst_n %0d core_clk cycles, ring_rst_n %0d ring_clk cycles, %0d resets of each kind",
             core_reset_cycles, ring_reset_cycles, resets_per_kind);

    fork
      pulse_core();
      pulse_ring();
    join
    #(10 * RING_PERIOD_NS);
    checking = 1'b1;

    for (int i = 0; i < resets_per_kind; i++) begin
      gap();
      pulse_core();
    end
    for (int i = 0; i < resets_per_kind; i++) begin
      gap();
      pulse_ring();
    end
    for (int i = 0; i < resets_per_kind; i++) begin
      gap();
      fork
        pulse_core();
        pulse_ring();
      join
    end
    gap();

    $display("%0d status and %0d configuration captures checked", status_captures, cfg_captures);
    $write("core resets by ring_clk phase:");
    for (int b = 0; b < PHASE_BINS; b++)
      $write(" %0d", phase_count[b]);
    $write("\n");
    for (int b = 0; b < PHASE_BINS; b++)
      if (phase_count[b] == 0)
        empty_bins++;
    if (status_captures == 0 || cfg_captures == 0)
      $display("CROSSING FAIL: no capture was checked");
    else if (empty_bins > 0)
      $display("CROSSING FAIL: some ring_clk phase saw no core reset");
    else if (misses > 0)
      $display("CROSSING FAIL: %0d captures within %.3f ns of a change of the held word, %0d of them status",
               misses, HOLD_DELAY_NS, status_misses);
    else
      $display("CROSSING PASS");
    $finish;
  end

endmodule
