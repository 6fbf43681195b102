`timescale 1ns / 1ps

module reset_xcheck_tb;

  // The bench reads no package, so that it also runs on netlists.
  localparam int  ADDR_W = 12;
  localparam int  ROW_W = 128;
  localparam int  TOP_CHAINS = 9;
  localparam real CORE_HALF_NS = 0.4705;
  localparam real RING_HALF_NS = 2.5;
  localparam int  CORE_RESET_CYCLES = 24;
  localparam int  RING_RESET_CYCLES = 4;
  localparam int  CORE_CHECK_CYCLES = 2000;   // about 380 ring_clk cycles alongside
  localparam int  REPORT_LIMIT = 20;

  // CLOCKS
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  always #(CORE_HALF_NS) core_clk = ~core_clk;
  always #(RING_HALF_NS) ring_clk = ~ring_clk;

  // IDLE INPUTS
  logic                  core_rst_n = 1'b0;
  logic                  ring_rst_n = 1'b0;
  logic                  fab_wr_valid = 1'b0;
  logic [ADDR_W-1:0]     fab_wr_addr = '0;
  logic [ROW_W-1:0]      fab_wr_data = '0;
  logic                  fab_rd_ready = 1'b0;
  logic                  ring_in = 1'b0;
  logic                  ring_shift = 1'b0;
  logic                  ring_capture = 1'b0;
  logic                  ring_update = 1'b0;
  logic                  scan_en = 1'b0;
  logic [TOP_CHAINS-1:0] scan_in = '0;

  wire                   fab_wr_ready;
  wire                   fab_rd_valid;
  wire [ROW_W-1:0]       fab_rd_data;
  wire                   fab_rd_last;
  wire                   done;
  wire                   ring_out;
  wire [TOP_CHAINS-1:0]  scan_out;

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

  // RESETS
  // Each reset is held low for its minimum length and released on a falling edge, so the rising
  // edges see exactly that many low samples.
  logic core_released = 1'b0;
  logic ring_released = 1'b0;

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_released = 1'b1;
  end

  initial begin
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_released = 1'b1;
  end

  // CHECKS
  // Icarus mis-evaluates $isunknown on a concatenation, so each signal is tested on its own.
  int unknowns = 0;
  int core_checks = 0;
  int ring_checks = 0;

  task automatic expect_known(input string name, input logic value);
    if ((^value) === 1'bx) begin
      unknowns++;
      if (unknowns <= REPORT_LIMIT)
        $display("%.3f ns: %s is %b after reset", $realtime, name, value);
    end
  endtask

  always @(negedge core_clk) begin
    if (core_released && ring_released) begin
      expect_known("fab_wr_ready", fab_wr_ready);
      expect_known("fab_rd_valid", fab_rd_valid);
      expect_known("fab_rd_last", fab_rd_last);
      expect_known("done", done);
      for (int c = 0; c < TOP_CHAINS; c++)
        expect_known($sformatf("scan_out[%0d]", c), scan_out[c]);
      core_checks++;
    end
  end

  always @(negedge ring_clk) begin
    if (core_released && ring_released) begin
      expect_known("ring_out", ring_out);
      ring_checks++;
    end
  end

  initial begin
    wait (core_released && ring_released);
    repeat (CORE_CHECK_CYCLES) @(posedge core_clk);
    $display("checked %0d core_clk and %0d ring_clk cycles after reset", core_checks, ring_checks);
    if (unknowns == 0)
      $display("RESET XCHECK PASS");
    else
      $display("RESET XCHECK FAIL: %0d unknown control outputs", unknowns);
    $finish;
  end

endmodule
