// Every tile of the top gets each pass as 64 keys in a row with its marks, and no key while or soon after it is reset.
module top_pass_env
  import attn_pkg::*;
#(
  parameter int PASS_LENGTH = PATCH
)
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  ring_clk,
  input  logic                  ring_rst_n,
  input  logic                  fab_wr_valid,
  input  logic [ADDR_W-1:0]     fab_wr_addr,
  input  logic [ROW_W-1:0]      fab_wr_data,
  input  logic                  fab_rd_ready,
  input  logic                  ring_in,
  input  logic                  ring_shift,
  input  logic                  ring_capture,
  input  logic                  ring_update,
  input  logic [TOP_CHAINS-1:0] scan_in
);

  localparam int COUNT_W  = 8;
  localparam int SETTLED  = 70;
  localparam int RESET_TO = 8;         // power-up reset of at least 8 cycles, shorter than the minimum
  localparam int CHECK_AT = 11;
  localparam int QUIET    = 30;        // no key in the cycles after a tile's reset

  ustka_attn dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .fab_wr_valid (fab_wr_valid),
    .fab_wr_ready (),
    .fab_wr_addr  (fab_wr_addr),
    .fab_wr_data  (fab_wr_data),
    .fab_rd_valid (),
    .fab_rd_ready (fab_rd_ready),
    .fab_rd_data  (),
    .fab_rd_last  (),
    .done         (),
    .ring_in      (ring_in),
    .ring_shift   (ring_shift),
    .ring_capture (ring_capture),
    .ring_update  (ring_update),
    .ring_out     (),
    .scan_en      (1'b0),
    .scan_in      (scan_in),
    .scan_out     ()
  );

  // MONITORS
  // The same counts as in tile_clear_hold, at lane 0. Every other lane has copies of lane 0's signals.
  logic [4:0]         boot;
  logic [COUNT_W-1:0] since_first;
  logic [COUNT_W-1:0] since_reset;
  logic               in_pass_now;
  logic               gap_seen;

  initial boot        = '0;
  initial since_first = '1;
  initial since_reset = '0;
  initial gap_seen    = 1'b0;

  always_ff @(posedge core_clk) begin
    if (boot != '1) begin
      boot <= boot + 5'd1;
    end
    if (dut.kv_valid[0] & dut.kv_pass_first[0]) begin
      since_first <= COUNT_W'(1);
    end else if (since_first != '1) begin
      since_first <= since_first + COUNT_W'(1);
    end
    gap_seen <= boot >= 5'(CHECK_AT) && in_pass_now && (!dut.kv_valid[0] || dut.kv_pass_first[0]);
    if (!dut.tile_rst_q[0]) begin
      since_reset <= '0;
    end else if (since_reset != '1) begin
      since_reset <= since_reset + COUNT_W'(1);
    end
  end

  // A pass under way since its first key, with the tile's reset high since before that key. A reset cuts a pass,
  // and reaches the tile one cycle after the first missing key.
  assign in_pass_now = since_first != '1 && since_first < COUNT_W'(PATCH)
                    && {1'b0, since_reset} > {1'b0, since_first} + 9'd2 && dut.tile_rst_q[0];

  // ENVIRONMENT
  always_comb begin
    if (boot < 5'(RESET_TO)) begin
      power_up_reset: assume (!core_rst_n);
    end
  end

  // CHECKS
  always_comb begin
    if (boot >= 5'(CHECK_AT)) begin
      same_valid:  assert (dut.kv_valid == {LANES{dut.kv_valid[0]}});
      same_first:  assert (dut.kv_pass_first == {LANES{dut.kv_pass_first[0]}});
      same_last:   assert (dut.kv_pass_last == {LANES{dut.kv_pass_last[0]}});
      same_group:  assert (dut.kv_group_last == {LANES{dut.kv_group_last[0]}});
      same_reset:  assert (dut.tile_rst_q == {LANES{dut.tile_rst_q[0]}});
      if (dut.kv_valid[0] && dut.kv_pass_last[0]) begin
        pass_shape: assert (since_first == COUNT_W'(PASS_LENGTH - 1) && since_reset >= COUNT_W'(SETTLED));
      end
      if (!dut.tile_rst_q[0] || since_reset < COUNT_W'(QUIET)) begin
        quiet_after_reset: assert (!dut.kv_valid[0]);
      end
      if (dut.kv_valid[0] && !dut.kv_pass_first[0]) begin
        in_pass: assert (since_first != '1 && since_first < COUNT_W'(PATCH)
                         && dut.kv_group_last[0] == (since_first[2:0] == 3'(GROUP - 1))
                         && dut.kv_pass_last[0] == (since_first == COUNT_W'(PATCH - 1)));
      end
      if (dut.kv_valid[0] && dut.kv_pass_first[0]) begin
        pass_start: assert (!dut.kv_group_last[0] && !dut.kv_pass_last[0]);
      end
      if (gap_seen) begin
        keys_in_row: assert (!dut.tile_rst_q[0]);
      end
    end
  end

endmodule
