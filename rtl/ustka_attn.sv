// Window attention unit: control top with sixteen query-lane tiles and ten SRAM macros.
module ustka_attn
  import attn_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  ring_clk,
  input  logic                  ring_rst_n,

  // FABRIC WRITE
  input  logic                  fab_wr_valid,
  output logic                  fab_wr_ready,
  input  logic [ADDR_W-1:0]     fab_wr_addr,
  input  logic [ROW_W-1:0]      fab_wr_data,

  // FABRIC DRAIN
  output logic                  fab_rd_valid,
  input  logic                  fab_rd_ready,
  output logic [ROW_W-1:0]      fab_rd_data,
  output logic                  fab_rd_last,
  output logic                  done,

  // CONTROL RING
  input  logic                  ring_in,
  input  logic                  ring_shift,
  input  logic                  ring_capture,
  input  logic                  ring_update,
  output logic                  ring_out,

  // TEST
  // Chain 8 and the ends of the tile chains are stitched by the flow.
  input  logic                  scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TOP_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TOP_CHAINS-1:0] scan_out
);

  // CORE RESET
  // core_rst_n is registered once at the boundary. The tiles get it through a tree of equal
  // depth, one register per half and one per tile.
  logic                         core_rst_q;
  logic [1:0]                   tile_rst_half_q;
  logic [LANES-1:0]             tile_rst_q;

  always_ff @(posedge core_clk) begin
    core_rst_q <= core_rst_n;
  end

  // CHECK WINDOW
  // The checks count their own cycles since the core_rst_n port rose and stay off for the first
  // 31, so that nothing is judged from a random start or across a reset. This counter drives
  // nothing else and is removed in synthesis.
  logic [4:0] checks_settle;
  logic       checks_on;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      checks_settle <= '0;
    end else if (checks_settle != '1) begin
      checks_settle <= checks_settle + 5'd1;
    end
  end

  assign checks_on = core_rst_n & (&checks_settle);

  for (genvar h = 0; h < 2; h++) begin : g_rst_half
    (* keep *)
    always_ff @(posedge core_clk) begin
      tile_rst_half_q[h] <= core_rst_q;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_rst_tile
    (* keep *)
    always_ff @(posedge core_clk) begin
      tile_rst_q[l] <= tile_rst_half_q[l / (LANES / 2)];
    end
  end

  // SRAM PORTS
  logic [1:0]                   q_we;
  logic [1:0]                   k_we;
  logic [1:0]                   v_we;
  logic [7:0]                   qkv_addr;
  logic [ROW_W-1:0]             qkv_wdata;
  logic [1:0]                   t_we;
  logic [7:0]                   t_wr_addr;
  logic [TWORD_W-1:0]           t_wdata;
  logic [1:0]                   t_ce;
  logic [7:0]                   t_rd_addr;
  logic [1:0]                   q_ce;
  logic [7:0]                   q_rd_addr;
  logic [1:0]                   k_ce;
  logic [7:0]                   k_rd_addr;
  logic [1:0]                   v_ce;
  logic [7:0]                   v_rd_addr;
  logic [1:0]                   o_we;
  logic [7:0]                   o_wr_addr;
  logic [ROW_W-1:0]             o_wdata;
  logic [1:0]                   o_ce;
  logic [7:0]                   o_rd_addr;

  logic [TWORD_W-1:0]           t_rdata [2];
  logic [ROW_W-1:0]             q_rdata [2];
  logic [ROW_W-1:0]             k_rdata [2];
  logic [ROW_W-1:0]             v_rdata [2];
  logic [ROW_W-1:0]             o_rdata [2];

  // SEQUENCER AND BUFFER CONTROL
  logic                         run_valid;
  logic                         run_buf;
  logic [SCALE_W-1:0]           run_scale;
  logic                         run_order;
  logic                         head_start;
  logic                         head_start_buf;
  logic                         head_keys;
  logic                         tbl_release;
  logic                         tbl_release_buf;
  logic                         qkv_release;
  logic                         qkv_release_buf;
  logic                         order_error;
  logic                         key_valid;
  logic                         key_buf;
  logic                         key_pass_first;
  logic                         key_group_last;
  logic                         key_pass_last;
  logic                         value_buf;
  logic                         query_valid;
  logic                         query_buf;
  logic [LANE_W-1:0]            query_lane;
  logic [SCALE_W-1:0]           query_scale;
  logic                         query_lane_valid;
  logic                         query_head_last;
  logic                         res_start;
  logic                         row_written;
  logic                         row_written_buf;
  logic [POINT_W-1:0]           row_written_point;
  logic                         head_done;
  logic                         head_done_buf;
  logic                         cfg_order_check;
  logic                         cfg_table_check;
  logic                         cfg_error_clear;
  logic [31:0]                  status;

  // TILE SIGNALS
  logic [LANES-1:0]             kv_valid;
  logic [LANES-1:0]             kv_pass_first;
  logic [LANES-1:0]             kv_group_last;
  logic [LANES-1:0]             kv_pass_last;
  logic [LANES-1:0][ROW_W-1:0]  kv_key;
  logic [LANES-1:0][ROW_W-1:0]  kv_value;
  logic [LANES-1:0]             q_load;
  logic [LANES-1:0][ROW_W-1:0]  q_row;
  logic [LANES-1:0][SCALE_W-1:0] q_scale;
  logic [LANES-1:0][1:0]        res_beat;
  logic [LANES-1:0][4*ACC_W-1:0] res_acc;
  logic [LANES-1:0][SUM_W-1:0]  res_sum;

  // UNITS
  attn_fabric_if u_fabric_if (
    .clk               (core_clk),
    .rst_n             (core_rst_q),
    .port_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .fab_wr_valid      (fab_wr_valid),
    .fab_wr_ready      (fab_wr_ready),
    .fab_wr_addr       (fab_wr_addr),
    .fab_wr_data       (fab_wr_data),
    .fab_rd_valid      (fab_rd_valid),
    .fab_rd_ready      (fab_rd_ready),
    .fab_rd_data       (fab_rd_data),
    .fab_rd_last       (fab_rd_last),
    .done              (done),
    .q_we              (q_we),
    .k_we              (k_we),
    .v_we              (v_we),
    .qkv_addr          (qkv_addr),
    .qkv_wdata         (qkv_wdata),
    .t_we              (t_we),
    .t_addr            (t_wr_addr),
    .t_wdata           (t_wdata),
    .o_ce              (o_ce),
    .o_addr            (o_rd_addr),
    .o_rdata0          (o_rdata[0]),
    .o_rdata1          (o_rdata[1]),
    .run_valid         (run_valid),
    .run_buf           (run_buf),
    .run_scale         (run_scale),
    .run_order         (run_order),
    .head_start        (head_start),
    .head_start_buf    (head_start_buf),
    .head_keys         (head_keys),
    .tbl_release       (tbl_release),
    .tbl_release_buf   (tbl_release_buf),
    .qkv_release       (qkv_release),
    .qkv_release_buf   (qkv_release_buf),
    .order_error_set   (order_error),
    .row_written       (row_written),
    .row_written_buf   (row_written_buf),
    .row_written_point (row_written_point),
    .head_done         (head_done),
    .head_done_buf     (head_done_buf),
    .cfg_table_check   (cfg_table_check),
    .cfg_error_clear   (cfg_error_clear),
    .status            (status)
  );

  attn_sequencer u_sequencer (
    .clk               (core_clk),
    .rst_n             (core_rst_q),
    .scan_en           (scan_en),
    .run_valid         (run_valid),
    .run_buf           (run_buf),
    .run_scale         (run_scale),
    .run_order         (run_order),
    .cfg_order_check   (cfg_order_check),
    .head_start        (head_start),
    .head_start_buf    (head_start_buf),
    .head_keys         (head_keys),
    .tbl_release       (tbl_release),
    .tbl_release_buf   (tbl_release_buf),
    .qkv_release       (qkv_release),
    .qkv_release_buf   (qkv_release_buf),
    .order_error       (order_error),
    .t_ce              (t_ce),
    .t_addr            (t_rd_addr),
    .t_rdata0          (t_rdata[0]),
    .t_rdata1          (t_rdata[1]),
    .q_ce              (q_ce),
    .q_addr            (q_rd_addr),
    .k_ce              (k_ce),
    .k_addr            (k_rd_addr),
    .v_ce              (v_ce),
    .v_addr            (v_rd_addr),
    .key_valid         (key_valid),
    .key_buf           (key_buf),
    .key_pass_first    (key_pass_first),
    .key_group_last    (key_group_last),
    .key_pass_last     (key_pass_last),
    .value_buf         (value_buf),
    .query_valid       (query_valid),
    .query_buf         (query_buf),
    .query_lane        (query_lane),
    .query_scale       (query_scale),
    .query_lane_valid  (query_lane_valid),
    .query_head_last   (query_head_last),
    .res_start         (res_start)
  );

  attn_broadcast u_broadcast (
    .clk               (core_clk),
    .rst_n             (core_rst_q),
    .key_valid         (key_valid),
    .key_buf           (key_buf),
    .key_pass_first    (key_pass_first),
    .key_group_last    (key_group_last),
    .key_pass_last     (key_pass_last),
    .k_rdata0          (k_rdata[0]),
    .k_rdata1          (k_rdata[1]),
    .value_buf         (value_buf),
    .v_rdata0          (v_rdata[0]),
    .v_rdata1          (v_rdata[1]),
    .query_valid       (query_valid),
    .query_buf         (query_buf),
    .query_lane        (query_lane),
    .query_scale       (query_scale),
    .q_rdata0          (q_rdata[0]),
    .q_rdata1          (q_rdata[1]),
    .kv_valid          (kv_valid),
    .kv_pass_first     (kv_pass_first),
    .kv_group_last     (kv_group_last),
    .kv_pass_last      (kv_pass_last),
    .kv_key            (kv_key),
    .kv_value          (kv_value),
    .q_load            (q_load),
    .q_row             (q_row),
    .q_scale           (q_scale)
  );

  attn_normalizer u_normalizer (
    .clk               (core_clk),
    .rst_n             (core_rst_q),
    .scan_en           (scan_en),
    .info_write        (query_valid),
    .info_lane         (query_lane),
    .info_point        (q_rd_addr),
    .info_lane_valid   (query_lane_valid),
    .info_buf          (query_buf),
    .info_head_last    (query_head_last),
    .res_start         (res_start),
    .res_beat          (res_beat),
    .res_acc           (res_acc),
    .res_sum           (res_sum),
    .o_we              (o_we),
    .o_addr            (o_wr_addr),
    .o_wdata           (o_wdata),
    .row_written       (row_written),
    .row_written_buf   (row_written_buf),
    .row_written_point (row_written_point),
    .head_done         (head_done),
    .head_done_buf     (head_done_buf)
  );

  attn_ring u_ring (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .ring_in           (ring_in),
    .ring_shift        (ring_shift),
    .ring_capture      (ring_capture),
    .ring_update       (ring_update),
    .ring_out          (ring_out),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_q),
    .status            (status),
    .cfg_order_check   (cfg_order_check),
    .cfg_table_check   (cfg_table_check),
    .cfg_error_clear   (cfg_error_clear),
    .scan_en           (scan_en)
  );

  // SRAMS
  // Each macro has one writer and one reader, which the buffer states keep apart, so the
  // address needs only a select by the writer's enable.
  for (genvar b = 0; b < 2; b++) begin : g_buf
    attn_sram_256x128 u_q_ram (
      .clk   (core_clk),
      .ce    (q_we[b] | q_ce[b]),
      .we    (q_we[b]),
      .addr  (q_we[b] ? qkv_addr : q_rd_addr),
      .wdata (qkv_wdata),
      .rdata (q_rdata[b])
    );

    attn_sram_256x128 u_k_ram (
      .clk   (core_clk),
      .ce    (k_we[b] | k_ce[b]),
      .we    (k_we[b]),
      .addr  (k_we[b] ? qkv_addr : k_rd_addr),
      .wdata (qkv_wdata),
      .rdata (k_rdata[b])
    );

    attn_sram_256x128 u_v_ram (
      .clk   (core_clk),
      .ce    (v_we[b] | v_ce[b]),
      .we    (v_we[b]),
      .addr  (v_we[b] ? qkv_addr : v_rd_addr),
      .wdata (qkv_wdata),
      .rdata (v_rdata[b])
    );

    attn_sram_256x128 u_o_ram (
      .clk   (core_clk),
      .ce    (o_we[b] | o_ce[b]),
      .we    (o_we[b]),
      .addr  (o_we[b] ? o_wr_addr : o_rd_addr),
      .wdata (o_wdata),
      .rdata (o_rdata[b])
    );

    attn_sram_256x32 u_t_ram (
      .clk   (core_clk),
      .ce    (t_we[b] | t_ce[b]),
      .we    (t_we[b]),
      .addr  (t_we[b] ? t_wr_addr : t_rd_addr),
      .wdata (t_wdata),
      .rdata (t_rdata[b])
    );

    q_port_free: assert property (@(posedge core_clk) disable iff (!checks_on) !(q_we[b] & q_ce[b]));
    k_port_free: assert property (@(posedge core_clk) disable iff (!checks_on) !(k_we[b] & k_ce[b]));
    v_port_free: assert property (@(posedge core_clk) disable iff (!checks_on) !(v_we[b] & v_ce[b]));
    o_port_free: assert property (@(posedge core_clk) disable iff (!checks_on) !(o_we[b] & o_ce[b]));
    t_port_free: assert property (@(posedge core_clk) disable iff (!checks_on) !(t_we[b] & t_ce[b]));
  end

  // TILES
  // Top chain c runs through both chains of tiles 2c and 2c + 1, then through the top's own
  // flops, which the flow stitches after the last tile chain.
  logic [LANES-1:0][TILE_CHAINS-1:0] tile_scan_in;
  logic [LANES-1:0][TILE_CHAINS-1:0] tile_scan_out;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    attn_tile u_tile (
      .core_clk      (core_clk),
      .rst_n         (tile_rst_q[l]),
      .kv_valid      (kv_valid[l]),
      .kv_pass_first (kv_pass_first[l]),
      .kv_group_last (kv_group_last[l]),
      .kv_pass_last  (kv_pass_last[l]),
      .kv_key        (kv_key[l]),
      .kv_value      (kv_value[l]),
      .q_load        (q_load[l]),
      .q_row         (q_row[l]),
      .q_scale       (q_scale[l]),
      .res_beat      (res_beat[l]),
      .res_acc       (res_acc[l]),
      .res_sum       (res_sum[l]),
      .scan_en       (scan_en),
      .scan_in       (tile_scan_in[l]),
      .scan_out      (tile_scan_out[l])
    );
  end

  for (genvar l = 0; l < LANES; l++) begin : g_chain
    if (l % 2 == 0) begin : g_first
      assign tile_scan_in[l][0] = scan_in[l / 2];
    end else begin : g_second
      assign tile_scan_in[l][0] = tile_scan_out[l-1][TILE_CHAINS-1];
    end
    for (genvar c = 1; c < TILE_CHAINS; c++) begin : g_link
      assign tile_scan_in[l][c] = tile_scan_out[l][c-1];
    end
  end

  assign scan_out = '0;

  // FIXED LATENCY
  // A pass's last key stands at the tile inputs in cycle 5 and the tile writes its hold register
  // on edge KEY_LATENCY. The schedule must load res_beat for lane 0, beat 0 on edge
  // KEY_LATENCY + 1 - RESULT_LAG, so that the tile samples the new hold for its first beat and
  // the old hold is still there for the last beat of the previous pass.

  // CHECKS
  localparam int RESULT_DELAY = KEY_LATENCY - RESULT_LAG - 4;
  localparam int KEY_DELAY    = KEY_LATENCY + 1 - RESULT_LAG;

  /* verilator lint_off TICKCOUNT */
  result_schedule: assert property (@(posedge core_clk) disable iff (!checks_on)
    res_start == $past(kv_valid[0] & kv_pass_last[0], RESULT_DELAY));

  key_latency: assert property (@(posedge core_clk) disable iff (!checks_on)
    u_sequencer.res_start == $past(u_sequencer.k0_valid_q & u_sequencer.k0_pass_last_q, KEY_DELAY));
  /* verilator lint_on TICKCOUNT */

  table_port_free: assert property (@(posedge core_clk) disable iff (!checks_on)
    !(u_sequencer.key_table_read & u_sequencer.gather_table_read));

  // A lane's query row must reach its tile at least one cycle before the pass's first key, and the lane
  // takes no second row before that key. These flags drive nothing else and are removed in synthesis.
  logic [LANES-1:0] query_waiting;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      query_waiting <= '0;
    end else begin
      query_waiting <= (query_waiting | q_load) & ~(kv_valid & kv_pass_first);
    end
  end

  query_before_keys: assert property (@(posedge core_clk) disable iff (!checks_on)
    (kv_valid & kv_pass_first & ~query_waiting) == '0);

  query_once: assert property (@(posedge core_clk) disable iff (!checks_on)
    (q_load & query_waiting) == '0);

  // The gather of pass n + 3 refills a bank two cycles after the last row of pass n has left it.
  bank_free: assert property (@(posedge core_clk) disable iff (!checks_on)
    !(|(u_normalizer.bank_write & u_normalizer.bank_read)));

endmodule
