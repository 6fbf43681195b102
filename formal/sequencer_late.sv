// The sequencer against its late_q mutant: every output agrees, and the table release buffer wherever a release shows.
module sequencer_late
  import attn_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 run_valid,
  input  logic                 run_buf,
  input  logic [SCALE_W-1:0]   run_scale,
  input  logic                 run_order,
  input  logic                 cfg_order_check,
  input  logic [TWORD_W-1:0]   t_rdata0,
  input  logic [TWORD_W-1:0]   t_rdata1
);

  // OUTPUTS OF BOTH
  typedef struct packed {
    logic                 head_start;
    logic                 head_start_buf;
    logic                 head_keys;
    logic                 tbl_release;
    logic                 qkv_release;
    logic                 qkv_release_buf;
    logic                 order_error;
    logic [1:0]           t_ce;
    logic [SLOT_W-1:0]    t_addr;
    logic [1:0]           q_ce;
    logic [7:0]           q_addr;
    logic [1:0]           k_ce;
    logic [7:0]           k_addr;
    logic [1:0]           v_ce;
    logic [7:0]           v_addr;
    logic                 key_valid;
    logic                 key_buf;
    logic                 key_pass_first;
    logic                 key_group_last;
    logic                 key_pass_last;
    logic                 value_buf;
    logic                 query_valid;
    logic                 query_buf;
    logic [LANE_W-1:0]    query_lane;
    logic [SCALE_W-1:0]   query_scale;
    logic                 query_lane_valid;
    logic                 query_head_last;
    logic                 res_start;
  } outputs_t;

  outputs_t original;
  outputs_t mutant;
  logic     original_release_buf;
  logic     mutant_release_buf;

  attn_sequencer u_design (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .run_valid (run_valid), .run_buf (run_buf), .run_scale (run_scale), .run_order (run_order),
    .cfg_order_check (cfg_order_check),
    .head_start (original.head_start), .head_start_buf (original.head_start_buf), .head_keys (original.head_keys),
    .tbl_release (original.tbl_release), .tbl_release_buf (original_release_buf),
    .qkv_release (original.qkv_release), .qkv_release_buf (original.qkv_release_buf), .order_error (original.order_error),
    .t_ce (original.t_ce), .t_addr (original.t_addr), .t_rdata0 (t_rdata0), .t_rdata1 (t_rdata1),
    .q_ce (original.q_ce), .q_addr (original.q_addr), .k_ce (original.k_ce), .k_addr (original.k_addr),
    .v_ce (original.v_ce), .v_addr (original.v_addr),
    .key_valid (original.key_valid), .key_buf (original.key_buf), .key_pass_first (original.key_pass_first),
    .key_group_last (original.key_group_last), .key_pass_last (original.key_pass_last), .value_buf (original.value_buf),
    .query_valid (original.query_valid), .query_buf (original.query_buf), .query_lane (original.query_lane),
    .query_scale (original.query_scale), .query_lane_valid (original.query_lane_valid),
    .query_head_last (original.query_head_last), .res_start (original.res_start)
  );

  attn_sequencer_mutant u_mutant (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .run_valid (run_valid), .run_buf (run_buf), .run_scale (run_scale), .run_order (run_order),
    .cfg_order_check (cfg_order_check),
    .head_start (mutant.head_start), .head_start_buf (mutant.head_start_buf), .head_keys (mutant.head_keys),
    .tbl_release (mutant.tbl_release), .tbl_release_buf (mutant_release_buf),
    .qkv_release (mutant.qkv_release), .qkv_release_buf (mutant.qkv_release_buf), .order_error (mutant.order_error),
    .t_ce (mutant.t_ce), .t_addr (mutant.t_addr), .t_rdata0 (t_rdata0), .t_rdata1 (t_rdata1),
    .q_ce (mutant.q_ce), .q_addr (mutant.q_addr), .k_ce (mutant.k_ce), .k_addr (mutant.k_addr),
    .v_ce (mutant.v_ce), .v_addr (mutant.v_addr),
    .key_valid (mutant.key_valid), .key_buf (mutant.key_buf), .key_pass_first (mutant.key_pass_first),
    .key_group_last (mutant.key_group_last), .key_pass_last (mutant.key_pass_last), .value_buf (mutant.value_buf),
    .query_valid (mutant.query_valid), .query_buf (mutant.query_buf), .query_lane (mutant.query_lane),
    .query_scale (mutant.query_scale), .query_lane_valid (mutant.query_lane_valid),
    .query_head_last (mutant.query_head_last), .res_start (mutant.res_start)
  );

  // STATE
  // Every register of the two agrees but the mutant's frame buffer and the registers that copy it. Those differ
  // only between a late frame end and the next frame end, while no key issues and pass 0's table is not read.
  logic same_state;
  logic same_rings;

  always_comb begin
    same_rings = 1'b1;
    for (int e = 0; e < PATCH; e++) begin
      same_rings &= u_design.capture_q[e] == u_mutant.capture_q[e];
    end
    for (int s = 1; s < V_DELAY; s++) begin
      same_rings &= u_design.vd_point_q[s] == u_mutant.vd_point_q[s];
    end
  end

  assign same_state = u_design.run_q == u_mutant.run_q && u_design.cycle_q == u_mutant.cycle_q
                   && u_design.frame_keys_q == u_mutant.frame_keys_q && u_design.frame_patch_q == u_mutant.frame_patch_q
                   && u_design.frame_pass_q == u_mutant.frame_pass_q && u_design.frame_order_q == u_mutant.frame_order_q
                   && u_design.frame_check_q == u_mutant.frame_check_q && u_design.frame_last_q == u_mutant.frame_last_q
                   && u_design.late_q == u_mutant.late_q && u_design.resume_q == u_mutant.resume_q
                   && u_design.gather_valid_q == u_mutant.gather_valid_q && u_design.gather_patch_q == u_mutant.gather_patch_q
                   && u_design.gather_pass_q == u_mutant.gather_pass_q && u_design.gather_buf_q == u_mutant.gather_buf_q
                   && u_design.gather_order_q == u_mutant.gather_order_q && u_design.gather_check_q == u_mutant.gather_check_q
                   && u_design.gather_last_q == u_mutant.gather_last_q && u_design.gather_scale_q == u_mutant.gather_scale_q
                   && u_design.head_start == u_mutant.head_start && u_design.head_start_buf == u_mutant.head_start_buf
                   && u_design.head_keys == u_mutant.head_keys && u_design.gather_active_q == u_mutant.gather_active_q
                   && u_design.gather_count_q == u_mutant.gather_count_q && u_design.k0_valid_q == u_mutant.k0_valid_q
                   && u_design.tbl_release == u_mutant.tbl_release && u_design.k0_table_q == u_mutant.k0_table_q
                   && u_design.k0_order_q == u_mutant.k0_order_q && u_design.k0_first_q == u_mutant.k0_first_q
                   && u_design.k0_group_last_q == u_mutant.k0_group_last_q && u_design.k0_pass_last_q == u_mutant.k0_pass_last_q
                   && u_design.k0_head_last_q == u_mutant.k0_head_last_q && u_design.k0_check_q == u_mutant.k0_check_q
                   && u_design.g0_valid_q == u_mutant.g0_valid_q && u_design.g0_table_q == u_mutant.g0_table_q
                   && u_design.g0_pass_q == u_mutant.g0_pass_q && u_design.g0_lane_q == u_mutant.g0_lane_q
                   && u_design.g0_lane_valid_q == u_mutant.g0_lane_valid_q && u_design.t_ce == u_mutant.t_ce
                   && u_design.t_addr == u_mutant.t_addr && u_design.k1_capture_q == u_mutant.k1_capture_q
                   && u_design.g1_capture_q == u_mutant.g1_capture_q && u_design.k1_valid_q == u_mutant.k1_valid_q
                   && u_design.g1_valid_q == u_mutant.g1_valid_q && u_design.k1_table_q == u_mutant.k1_table_q
                   && u_design.k1_order_q == u_mutant.k1_order_q && u_design.k1_first_q == u_mutant.k1_first_q
                   && u_design.k1_group_last_q == u_mutant.k1_group_last_q && u_design.k1_pass_last_q == u_mutant.k1_pass_last_q
                   && u_design.k1_head_last_q == u_mutant.k1_head_last_q && u_design.k1_check_q == u_mutant.k1_check_q
                   && u_design.g1_table_q == u_mutant.g1_table_q && u_design.g1_lane_q == u_mutant.g1_lane_q
                   && u_design.g1_lane_valid_q == u_mutant.g1_lane_valid_q && u_design.k2_valid_q == u_mutant.k2_valid_q
                   && u_design.k_ce == u_mutant.k_ce && u_design.q_ce == u_mutant.q_ce
                   && u_design.query_valid == u_mutant.query_valid && u_design.k_addr == u_mutant.k_addr
                   && u_design.key_buf == u_mutant.key_buf && u_design.key_pass_first == u_mutant.key_pass_first
                   && u_design.key_group_last == u_mutant.key_group_last && u_design.key_pass_last == u_mutant.key_pass_last
                   && u_design.k2_table_q == u_mutant.k2_table_q && u_design.k2_pass_last_q == u_mutant.k2_pass_last_q
                   && u_design.k2_head_last_q == u_mutant.k2_head_last_q && u_design.k2_check_q == u_mutant.k2_check_q
                   && u_design.q_addr == u_mutant.q_addr && u_design.query_buf == u_mutant.query_buf
                   && u_design.query_lane == u_mutant.query_lane && u_design.query_scale == u_mutant.query_scale
                   && u_design.query_lane_valid == u_mutant.query_lane_valid && u_design.query_head_last == u_mutant.query_head_last
                   && u_design.prev_tag_q == u_mutant.prev_tag_q && u_design.order_error == u_mutant.order_error
                   && u_design.vd_valid_q == u_mutant.vd_valid_q && u_design.vd_buf_q == u_mutant.vd_buf_q
                   && u_design.vd_pass_last_q == u_mutant.vd_pass_last_q && u_design.vd_head_last_q == u_mutant.vd_head_last_q
                   && u_design.v_ce == u_mutant.v_ce && u_design.v_pass_last_q == u_mutant.v_pass_last_q
                   && u_design.v_head_last_q == u_mutant.v_head_last_q && u_design.v_addr == u_mutant.v_addr
                   && u_design.value_buf == u_mutant.value_buf && u_design.res_delay_q == u_mutant.res_delay_q
                   && same_rings;

  always_comb begin
    state: assert (same_state);
    last_frame:  assert (!u_design.frame_last_q || u_design.frame_pass_q == PASSES - 1);
    last_gather: assert (!u_design.gather_last_q || u_design.gather_pass_q == PASSES - 1);
    late_frame:  assert (!u_design.late_q || (u_design.run_q && u_design.frame_keys_q && u_design.frame_last_q));
    if (u_design.frame_buf_q != u_mutant.frame_buf_q) begin
      frame_buf: assert (!u_design.frame_keys_q && !u_design.late_q && u_design.frame_pass_q != '0);
    end
    if (u_design.k0_buf_q != u_mutant.k0_buf_q) begin
      k0_buf: assert (!u_design.k0_valid_q && !u_design.k0_table_q);
    end
    if (u_design.k1_buf_q != u_mutant.k1_buf_q) begin
      k1_buf: assert (!u_design.k1_valid_q && !u_design.k1_table_q);
    end
    if (u_design.k2_tag_q != u_mutant.k2_tag_q) begin
      k2_tag: assert (!u_design.k2_valid_q);
    end
    if (original_release_buf != mutant_release_buf) begin
      release_buf: assert (!original.tbl_release);
    end
  end

  // CHECKS
  // The fabric interface reads tbl_release_buf only together with tbl_release.
  always_comb begin
    same_outputs: assert (original == mutant);
    if (original.tbl_release) begin
      same_release_buf: assert (original_release_buf == mutant_release_buf);
    end
  end

endmodule
