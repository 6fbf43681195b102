// Head frames, key stream and query gather, with the V delay line and the result timing.
module attn_sequencer
  import attn_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // HEAD QUEUE
  input  logic                 run_valid,
  input  logic                 run_buf,
  input  logic [SCALE_W-1:0]   run_scale,
  input  logic                 run_order,
  input  logic                 cfg_order_check,
  output logic                 head_start,
  output logic                 head_start_buf,
  output logic                 head_keys,
  output logic                 tbl_release,
  output logic                 tbl_release_buf,
  output logic                 qkv_release,
  output logic                 qkv_release_buf,
  output logic                 order_error,

  // SRAM READS
  output logic [1:0]           t_ce,
  output logic [SLOT_W-1:0]    t_addr,
  input  logic [TWORD_W-1:0]   t_rdata0,
  input  logic [TWORD_W-1:0]   t_rdata1,
  output logic [1:0]           q_ce,
  output logic [7:0]           q_addr,
  output logic [1:0]           k_ce,
  output logic [7:0]           k_addr,
  output logic [1:0]           v_ce,
  output logic [7:0]           v_addr,

  // KEY MARKS, WITH THE K READ ADDRESS
  output logic                 key_valid,
  output logic                 key_buf,
  output logic                 key_pass_first,
  output logic                 key_group_last,
  output logic                 key_pass_last,

  // V BUFFER, WITH THE V READ ADDRESS
  output logic                 value_buf,

  // QUERY GATHER, WITH THE Q READ ADDRESS
  output logic                 query_valid,
  output logic                 query_buf,
  output logic [LANE_W-1:0]    query_lane,
  output logic [SCALE_W-1:0]   query_scale,
  output logic                 query_lane_valid,
  output logic                 query_head_last,

  // RESULT SCHEDULE
  output logic                 res_start
);

  localparam int PASS_W       = (PASSES > 1) ? $clog2(PASSES) : 1;
  localparam int PATCH_W      = (PATCHES > 1) ? $clog2(PATCHES) : 1;
  localparam int GATHER_FIRST = PATCH / 2;
  localparam int DECIDE       = GATHER_FIRST - 1;
  localparam int ENTRY_W      = POINT_W + 1;
  // The top loads res_beat for lane 0, beat 0 on edge 23 + 1 - RESULT_LAG after the last key's
  // permutation read, so that the tile's result register samples the hold register on edge 24.
  localparam int RES_DELAY    = 6 - RESULT_LAG;

  // FRAMES
  // A frame is 64 cycles. A key frame issues the keys of one pass, and from cycle 32 it gathers
  // the queries of the pass that the next frame issues. A head that becomes startable at idle, or
  // during the last frame of a head after cycle 31, gathers at once and issues its first key 33
  // cycles after its start, behind a prologue frame without keys. Its first row then leaves the
  // drain port at the same distance from its doorbell as at idle.
  logic                 run_q;
  logic [5:0]           cycle_q;
  logic                 frame_keys_q;
  logic [PATCH_W-1:0]   frame_patch_q;
  logic [PASS_W-1:0]    frame_pass_q;
  logic                 frame_buf_q;
  logic                 frame_order_q;
  logic                 frame_check_q;
  logic                 frame_last_q;
  logic                 late_q;
  logic [5:0]           resume_q;

  logic                 gather_valid_q;
  logic [PATCH_W-1:0]   gather_patch_q;
  logic [PASS_W-1:0]    gather_pass_q;
  logic                 gather_buf_q;
  logic                 gather_order_q;
  logic                 gather_check_q;
  logic                 gather_last_q;
  logic [SCALE_W-1:0]   gather_scale_q;

  logic                 decide;
  logic                 late_window;
  logic                 start;
  logic                 late_start;
  logic                 frame_end;
  logic [PATCH_W-1:0]   next_patch;
  logic [PASS_W-1:0]    next_pass;

  assign decide      = run_q & frame_keys_q & (cycle_q == 6'(DECIDE));
  assign late_window = run_q & frame_keys_q & frame_last_q & (cycle_q > 6'(DECIDE)) & !gather_valid_q;
  assign start       = run_valid & !head_start & (!run_q | (decide & frame_last_q) | late_window);
  assign late_start  = start & late_window;
  assign frame_end   = run_q & (cycle_q == 6'(PATCH - 1));

  always_comb begin
    next_patch = frame_patch_q;
    next_pass  = frame_pass_q + PASS_W'(1);
    if (frame_pass_q == PASS_W'(PASSES - 1)) begin
      next_patch = frame_patch_q + PATCH_W'(1);
      next_pass  = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_q          <= 1'b0;
      cycle_q        <= '0;
      frame_keys_q   <= 1'b0;
      gather_valid_q <= 1'b0;
      late_q         <= 1'b0;
      head_start     <= 1'b0;
    end else begin
      head_start <= start;
      if (!run_q) begin
        if (start) begin
          run_q          <= 1'b1;
          cycle_q        <= 6'(GATHER_FIRST);
          frame_keys_q   <= 1'b0;
          gather_valid_q <= 1'b1;
        end
      end else begin
        cycle_q <= cycle_q + 6'd1;
        if (decide) begin
          gather_valid_q <= start | !frame_last_q;
        end
        if (late_start) begin
          gather_valid_q <= 1'b1;
          late_q         <= !frame_end;
          resume_q       <= 6'(PATCH + DECIDE) - cycle_q;
        end
        if (frame_end) begin
          if (late_q | late_start) begin
            frame_keys_q <= 1'b0;
            cycle_q      <= late_q ? resume_q : 6'(GATHER_FIRST);
            late_q       <= 1'b0;
          end else begin
            frame_keys_q <= gather_valid_q;
            run_q        <= gather_valid_q;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      head_start_buf <= run_buf;
      gather_patch_q <= '0;
      gather_pass_q  <= '0;
      gather_buf_q   <= run_buf;
      gather_order_q <= run_order;
      gather_check_q <= cfg_order_check;
      gather_scale_q <= run_scale;
      gather_last_q  <= (PATCHES == 1) && (PASSES == 1);
    end else if (decide) begin
      gather_patch_q <= next_patch;
      gather_pass_q  <= next_pass;
      gather_last_q  <= (next_patch == PATCH_W'(PATCHES - 1)) & (next_pass == PASS_W'(PASSES - 1));
    end
    if (frame_end & !late_q & !late_start) begin
      frame_patch_q <= gather_patch_q;
      frame_pass_q  <= gather_pass_q;
      frame_buf_q   <= gather_buf_q;
      frame_order_q <= gather_order_q;
      frame_check_q <= gather_check_q;
      frame_last_q  <= gather_last_q;
    end
  end

  // The busy flag of the status word runs from a head's first key to its last row.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_keys <= 1'b0;
    end else begin
      head_keys <= frame_end & !late_q & !late_start & gather_valid_q & (gather_patch_q == '0) & (gather_pass_q == '0);
    end
  end

  // GATHER WINDOW
  // Sixteen index reads, one per lane, from the cycle after a decision or a start.
  logic                 gather_active_q;
  logic [LANE_W-1:0]    gather_count_q;
  logic                 gather_go;

  assign gather_go = start | (decide & !frame_last_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_active_q <= 1'b0;
      gather_count_q  <= '0;
    end else if (gather_go) begin
      gather_active_q <= 1'b1;
      gather_count_q  <= '0;
    end else if (gather_active_q) begin
      gather_active_q <= gather_count_q != LANE_W'(LANES - 1);
      gather_count_q  <= gather_count_q + LANE_W'(1);
    end
  end

  // KEY ISSUE (edge -1)
  logic                 key_issue;
  logic                 key_from_table;

  assign key_issue      = run_q & frame_keys_q;
  assign key_from_table = frame_pass_q == '0;

  logic                 k0_valid_q;
  logic                 k0_table_q;
  logic                 k0_buf_q;
  logic                 k0_order_q;
  logic                 k0_first_q;
  logic                 k0_group_last_q;
  logic                 k0_pass_last_q;
  logic                 k0_head_last_q;
  logic                 k0_check_q;

  // The table is released with the issue of its last read, so the fabric may take a table beat
  // in the cycle after that read and write its first word two cycles later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      k0_valid_q  <= 1'b0;
      tbl_release <= 1'b0;
    end else begin
      k0_valid_q  <= key_issue;
      tbl_release <= key_issue & key_from_table & (frame_patch_q == PATCH_W'(PATCHES - 1)) & (cycle_q == 6'(PATCH - 1));
    end
  end

  always_ff @(posedge clk) begin
    tbl_release_buf <= frame_buf_q;
  end

  always_ff @(posedge clk) begin
    k0_table_q      <= key_from_table;
    k0_buf_q        <= frame_buf_q;
    k0_order_q      <= frame_order_q;
    k0_first_q      <= cycle_q == 6'd0;
    k0_group_last_q <= cycle_q[2:0] == 3'(GROUP - 1);
    k0_pass_last_q  <= cycle_q == 6'(PATCH - 1);
    k0_head_last_q  <= frame_last_q & (cycle_q == 6'(PATCH - 1));
    k0_check_q      <= frame_check_q & !frame_order_q & key_from_table & (cycle_q != 6'd0);
  end

  // GATHER ISSUE (edge G - 1)
  logic                 gather_issue;
  logic [5:0]           gather_lane;
  logic                 gather_from_table;
  logic [6:0]           gather_within;

  assign gather_lane       = 6'(gather_count_q);
  assign gather_issue      = gather_active_q;
  assign gather_from_table = gather_pass_q == '0;
  assign gather_within     = 7'(gather_pass_q) * 7'(LANES) + 7'(gather_lane);

  logic                 g0_valid_q;
  logic                 g0_table_q;
  logic [PASS_W-1:0]    g0_pass_q;
  logic [LANE_W-1:0]    g0_lane_q;
  logic                 g0_lane_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      g0_valid_q <= 1'b0;
    end else begin
      g0_valid_q <= gather_issue;
    end
  end

  always_ff @(posedge clk) begin
    g0_table_q      <= gather_from_table;
    g0_pass_q       <= gather_pass_q;
    g0_lane_q       <= gather_lane[LANE_W-1:0];
    g0_lane_valid_q <= gather_within < 7'(PATCH);
  end

  // TABLE READ REGISTERS
  // Key reads of pass 0 and gather reads of a next pass 0 fall in frames of different passes, so
  // they never meet on one macro.
  logic                 key_table_read;
  logic                 gather_table_read;

  assign key_table_read    = key_issue & key_from_table;
  assign gather_table_read = gather_issue & gather_from_table;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t_ce <= '0;
    end else begin
      t_ce[0] <= key_table_read & !frame_buf_q | gather_table_read & !gather_buf_q;
      t_ce[1] <= key_table_read & frame_buf_q | gather_table_read & gather_buf_q;
    end
  end

  always_ff @(posedge clk) begin
    if (key_table_read) begin
      t_addr <= {frame_patch_q, cycle_q};
    end else begin
      t_addr <= {gather_patch_q, gather_lane};
    end
  end

  // INDEX CAPTURE
  // A ring of 64 entries that turns by one with every key at edge 2, so once per key frame. In
  // pass 0 a key's point index and buffer enter it, and in later passes the entry leaving the
  // ring enters it again. Entry k therefore stands at position 2 when key k is read at edge 0, and
  // the gather, which reads lane i with key 32 + i, finds its entry at a fixed position per pass.
  localparam int KEY_TAP = 2;

  function automatic int gather_tap(input int pass);
    return (KEY_TAP + LANES * pass - GATHER_FIRST + PATCH) % PATCH;
  endfunction

  logic                 capture_clock;
  logic [ENTRY_W-1:0]   capture_q [PATCH];
  logic [ENTRY_W-1:0]   k1_capture_q;
  logic [POINT_W-1:0]   g1_capture_q;
  logic [POINT_W-1:0]   gather_capture;

  always_comb begin
    gather_capture = capture_q[gather_tap(1)][POINT_W-1:0];
    for (int p = 2; p < PASSES; p++) begin
      if (g0_pass_q == PASS_W'(p)) begin
        gather_capture = capture_q[gather_tap(p)][POINT_W-1:0];
      end
    end
  end

  // PERMUTATION READ (edge 0)
  logic                 k1_valid_q;
  logic                 k1_table_q;
  logic                 k1_buf_q;
  logic                 k1_order_q;
  logic                 k1_first_q;
  logic                 k1_group_last_q;
  logic                 k1_pass_last_q;
  logic                 k1_head_last_q;
  logic                 k1_check_q;
  logic                 g1_valid_q;
  logic                 g1_table_q;
  logic [LANE_W-1:0]    g1_lane_q;
  logic                 g1_lane_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      k1_valid_q <= 1'b0;
      g1_valid_q <= 1'b0;
    end else begin
      k1_valid_q <= k0_valid_q;
      g1_valid_q <= g0_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    k1_table_q      <= k0_table_q;
    k1_buf_q        <= k0_buf_q;
    k1_order_q      <= k0_order_q;
    k1_first_q      <= k0_first_q;
    k1_group_last_q <= k0_group_last_q;
    k1_pass_last_q  <= k0_pass_last_q;
    k1_head_last_q  <= k0_head_last_q;
    k1_check_q      <= k0_check_q;
    k1_capture_q    <= capture_q[KEY_TAP];
    g1_table_q      <= g0_table_q;
    g1_lane_q       <= g0_lane_q;
    g1_lane_valid_q <= g0_lane_valid_q;
    g1_capture_q    <= gather_capture;
  end

  // POINT INDEX (edge 1)
  logic [TWORD_W-1:0]   key_word;
  logic [15:0]          gather_word;
  logic [POINT_W-1:0]   key_point;
  logic                 key_point_buf;
  logic [POINT_W-1:0]   gather_point;

  assign key_word      = k1_buf_q ? t_rdata1 : t_rdata0;
  assign gather_word   = gather_buf_q ? t_rdata1[15:0] : t_rdata0[15:0];
  assign key_point     = !k1_table_q ? k1_capture_q[POINT_W-1:0] :
                         k1_order_q ? key_word[7:0] : key_word[15:8];
  assign key_point_buf = k1_table_q ? k1_buf_q : k1_capture_q[POINT_W];
  assign gather_point  = !g1_table_q ? g1_capture_q :
                         gather_order_q ? gather_word[7:0] : gather_word[15:8];

  logic                 k2_valid_q;
  logic                 k2_table_q;
  logic                 k2_pass_last_q;
  logic                 k2_head_last_q;
  logic                 k2_check_q;
  logic [15:0]          k2_tag_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      k2_valid_q  <= 1'b0;
      k_ce        <= '0;
      q_ce        <= '0;
      query_valid <= 1'b0;
    end else begin
      k2_valid_q  <= k1_valid_q;
      k_ce[0]     <= k1_valid_q & !key_point_buf;
      k_ce[1]     <= k1_valid_q & key_point_buf;
      q_ce[0]     <= g1_valid_q & !gather_buf_q;
      q_ce[1]     <= g1_valid_q & gather_buf_q;
      query_valid <= g1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    k_addr           <= key_point;
    key_buf          <= key_point_buf;
    key_pass_first   <= k1_first_q;
    key_group_last   <= k1_group_last_q;
    key_pass_last    <= k1_pass_last_q;
    k2_table_q       <= k1_table_q;
    k2_pass_last_q   <= k1_pass_last_q;
    k2_head_last_q   <= k1_head_last_q;
    k2_check_q       <= k1_check_q;
    k2_tag_q         <= key_word[31:16];
    q_addr           <= gather_point;
    query_buf        <= gather_buf_q;
    query_lane       <= g1_lane_q;
    query_scale      <= gather_scale_q;
    query_lane_valid <= g1_lane_valid_q;
    query_head_last  <= gather_last_q;
  end

  assign key_valid = k2_valid_q;

  // CAPTURE WRITE AND ORDER CHECK (edge 2)
  logic [15:0]          prev_tag_q;

  attn_clock_gate u_capture_gate (
    .clock       (clk),
    .enable      (k2_valid_q),
    .test_enable (scan_en),
    .gated_clock (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    for (int e = 0; e < PATCH - 1; e++) begin
      capture_q[e] <= capture_q[e+1];
    end
    capture_q[PATCH-1] <= k2_table_q ? {key_buf, k_addr} : capture_q[0];
  end

  always_ff @(posedge clk) begin
    if (k2_valid_q & k2_table_q) begin
      prev_tag_q <= k2_tag_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_error <= 1'b0;
    end else begin
      order_error <= k2_valid_q & k2_check_q & (k2_tag_q < prev_tag_q);
    end
  end

  // V DELAY LINE (edges 2 to 16)
  localparam int V_STAGES = V_DELAY - 1;

  logic [V_STAGES:1]    vd_valid_q;
  logic [V_STAGES:1]    vd_buf_q;
  logic [V_STAGES:1]    vd_pass_last_q;
  logic [V_STAGES:1]    vd_head_last_q;
  logic [POINT_W-1:0]   vd_point_q [1:V_STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vd_valid_q <= '0;
    end else begin
      vd_valid_q <= {vd_valid_q[V_STAGES-1:1], k2_valid_q};
    end
  end

  always_ff @(posedge clk) begin
    vd_buf_q       <= {vd_buf_q[V_STAGES-1:1], key_buf};
    vd_pass_last_q <= {vd_pass_last_q[V_STAGES-1:1], k2_pass_last_q};
    vd_head_last_q <= {vd_head_last_q[V_STAGES-1:1], k2_head_last_q};
    for (int s = V_STAGES; s > 1; s--) begin
      vd_point_q[s] <= vd_point_q[s-1];
    end
    vd_point_q[1] <= k_addr;
  end

  // V READ REGISTERS (edge 17)
  logic                 v_pass_last_q;
  logic                 v_head_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      v_ce          <= '0;
      v_pass_last_q <= 1'b0;
      v_head_last_q <= 1'b0;
    end else begin
      v_ce[0]       <= vd_valid_q[V_STAGES] & !vd_buf_q[V_STAGES];
      v_ce[1]       <= vd_valid_q[V_STAGES] & vd_buf_q[V_STAGES];
      v_pass_last_q <= vd_valid_q[V_STAGES] & vd_pass_last_q[V_STAGES];
      v_head_last_q <= vd_valid_q[V_STAGES] & vd_head_last_q[V_STAGES];
    end
  end

  always_ff @(posedge clk) begin
    v_addr    <= vd_point_q[V_STAGES];
    value_buf <= vd_buf_q[V_STAGES];
  end

  // RELEASE OF Q, K AND V
  // The head's last V read is sampled by the macro at the end of the cycle in which the release
  // shows, so the fabric may take a Q, K or V beat for the buffer from the next cycle on.
  assign qkv_release     = v_head_last_q;
  assign qkv_release_buf = value_buf;

  // RESULT START
  logic [RES_DELAY:1]   res_delay_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_delay_q <= '0;
    end else begin
      res_delay_q <= {res_delay_q[RES_DELAY-1:1], v_pass_last_q};
    end
  end

  assign res_start = res_delay_q[RES_DELAY];

endmodule
