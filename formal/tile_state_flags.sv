// A tile against a mutant of its mark resets: each flag marks a register whose two copies are known to agree.
module tile_state_flags
  import attn_pkg::*;
#(
  parameter bit LIVE   = 1'b0,         // check that the flags rise under the top's drive, not what they mean
  parameter bit STICKY = 1'b1,         // the mutant makes no hold load of its own
  parameter bit SHAPE  = 1'b1,         // the keys of a pass come as the top sends them
  parameter int QUIET  = 30
)
(
  input  logic                   core_clk,
  input  logic                   rst_n,
  input  logic                   kv_valid,
  input  logic                   kv_pass_first,
  input  logic                   kv_group_last,
  input  logic                   kv_pass_last,
  input  logic [ROW_W-1:0]       kv_key,
  input  logic [ROW_W-1:0]       kv_value,
  input  logic                   q_load,
  input  logic [ROW_W-1:0]       q_row,
  input  logic [SCALE_W-1:0]     q_scale,
  input  logic [1:0]             res_beat,
  input  logic [TILE_CHAINS-1:0] scan_in
);

  logic [4*ACC_W-1:0] design_acc;
  logic [4*ACC_W-1:0] mutant_acc;
  logic [SUM_W-1:0]   design_sum;
  logic [SUM_W-1:0]   mutant_sum;

  attn_tile u_design (
    .core_clk (core_clk), .rst_n (rst_n),
    .kv_valid (kv_valid), .kv_pass_first (kv_pass_first), .kv_group_last (kv_group_last),
    .kv_pass_last (kv_pass_last), .kv_key (kv_key), .kv_value (kv_value),
    .q_load (q_load), .q_row (q_row), .q_scale (q_scale),
    .res_beat (res_beat), .res_acc (design_acc), .res_sum (design_sum),
    .scan_en (1'b0), .scan_in (scan_in), .scan_out ()
  );

  attn_tile_mutant u_mutant (
    .core_clk (core_clk), .rst_n (rst_n),
    .kv_valid (kv_valid), .kv_pass_first (kv_pass_first), .kv_group_last (kv_group_last),
    .kv_pass_last (kv_pass_last), .kv_key (kv_key), .kv_value (kv_value),
    .q_load (q_load), .q_row (q_row), .q_scale (q_scale),
    .res_beat (res_beat), .res_acc (mutant_acc), .res_sum (mutant_sum),
    .scan_en (1'b0), .scan_in (scan_in), .scan_out ()
  );

  // ENABLES OF BOTH
  // The marks and copies that load datapath registers, in the design and in the mutant.
  logic               same_load;
  logic               same_swap;
  logic               same_scale;
  logic               same_base;
  logic               same_commit;
  logic               same_select;
  logic               same_clear;
  logic               same_hold;

  assign same_load   = u_design.query_load == u_mutant.query_load;
  assign same_swap   = u_design.swap == u_mutant.swap;
  assign same_scale  = u_design.scale_first == u_mutant.scale_first;
  assign same_base   = u_design.max_pass_first == u_mutant.max_pass_first
                    && u_design.max_group_first == u_mutant.max_group_first;
  assign same_commit = u_design.max_group_last == u_mutant.max_group_last;
  assign same_select = u_design.group_first[18] == u_mutant.group_first[18];
  assign same_clear  = u_design.accum_pass_first == u_mutant.accum_pass_first;
  assign same_hold   = u_design.pass_last[22] == u_mutant.pass_last[22];

  // FLAGS
  // A flag rises when its register loads from registers whose flags are up, with the same enable in both, and
  // falls when the enables differ. All start low.
  logic ok_input, ok_select, ok_next, ok_active, ok_product, ok_partial, ok_score, ok_scale, ok_half;
  logic ok_scaled, ok_late, ok_running, ok_group, ok_rise, ok_shift_19, ok_table_19, ok_rescale_19;
  logic ok_value_20, ok_shift_20, ok_rescale_20, ok_probability, ok_rescale, ok_pv, ok_psum, ok_copies;
  logic ok_clears, ok_acc, ok_sum, ok_hold, ok_result;
  logic [GROUP-2:0] ok_delay;

  logic ok_base;
  logic ok_running_next;
  logic ok_acc_next;
  logic ok_sum_next;

  // Registers that load only the tile's inputs, the query rows and the score pipeline, are merged between the two,
  // so their flags start up.
  initial begin
    {ok_input, ok_select, ok_next, ok_active, ok_product, ok_partial, ok_score} = '1;
    {ok_scale, ok_half} = '0;
    {ok_scaled, ok_late, ok_running, ok_group, ok_rise, ok_shift_19, ok_table_19, ok_rescale_19} = '0;
    {ok_value_20, ok_shift_20, ok_rescale_20, ok_probability, ok_rescale, ok_pv, ok_psum, ok_copies} = '0;
    {ok_clears, ok_acc, ok_sum, ok_hold, ok_result} = '0;
    ok_delay = '0;
  end

  // The running maximum starts from the scaled score where every copy marks a pass's first key, from the group
  // maximum where one marks a group's first key, and from itself elsewhere.
  assign ok_base = same_base
                && (!(|(~u_design.max_pass_first & u_design.max_group_first)) || ok_group)
                && (!(|(~u_design.max_pass_first & ~u_design.max_group_first)) || ok_running);
  assign ok_running_next = ok_scaled && ok_base;
  assign ok_acc_next = ok_pv && ok_clears && ((&u_design.u_accum.clear_copy) || (ok_acc && ok_copies));
  assign ok_sum_next = ok_psum && ok_clears && ((&u_design.u_accum.sum_clear_copy) || (ok_sum && ok_copies));

  always_ff @(posedge core_clk) begin
    ok_input       <= 1'b1;
    ok_select      <= ok_input;
    ok_next        <= same_load && (u_design.query_load ? ok_input : ok_next);
    ok_active      <= same_swap && (u_design.swap ? ok_next : ok_active);
    ok_product     <= ok_input && ((&u_design.query_select) ? ok_next
                                 : ((|u_design.query_select) ? (ok_next && ok_active) : ok_active));
    ok_partial     <= ok_product;
    ok_score       <= ok_partial;
    ok_scale       <= same_scale && ((|u_design.scale_first) ? (ok_active && ((&u_design.scale_first) || ok_scale)) : ok_scale);
    ok_half        <= ok_score && ok_scale;
    ok_scaled      <= ok_half;
    ok_delay       <= {ok_delay[GROUP-3:0], ok_scaled};
    ok_late        <= ok_delay[GROUP-2];
    ok_running     <= ok_running_next;
    ok_group       <= same_commit && (u_design.max_group_last[0] ? ok_running_next : ok_group);
    ok_rise        <= same_commit && (u_design.max_group_last[1] ? (ok_running_next && ok_group) : ok_rise);
    ok_shift_19    <= ok_group && ok_late;
    ok_table_19    <= ok_late;
    ok_rescale_19  <= same_select && (!u_design.group_first[18] || ok_rise);
    ok_value_20    <= ok_table_19;
    ok_shift_20    <= ok_shift_19;
    ok_rescale_20  <= ok_rescale_19;
    ok_probability <= ok_value_20 && ok_shift_20;
    ok_rescale     <= ok_rescale_20;
    ok_pv          <= ok_input && ok_probability;
    ok_psum        <= ok_probability;
    ok_copies      <= ok_rescale;
    ok_clears      <= same_clear;
    ok_acc         <= ok_acc_next;
    ok_sum         <= ok_sum_next;
    ok_hold        <= same_hold && (u_design.pass_last[22] ? (ok_acc_next && ok_sum_next) : ok_hold);
    ok_result      <= ok_select && ok_hold;
  end

  // CHECKS
  // The accumulators are checked in accum_flags, from ok_probability and ok_rescale, and the hold and output
  // registers, on gated clocks, in result_flags, from ok_acc_next and ok_sum_next.
  if (!LIVE) begin : g_meaning
    always_comb begin
      if (ok_input) begin
        input_regs: assert (u_design.key == u_mutant.key && u_design.query_row == u_mutant.query_row
                         && u_design.query_scale == u_mutant.query_scale && u_design.value_low == u_mutant.value_low
                         && u_design.value_high == u_mutant.value_high && u_design.query_select == u_mutant.query_select
                         && u_design.u_result.beat == u_mutant.u_result.beat);
      end
      if (ok_select)      select_regs:  assert (u_design.u_result.select == u_mutant.u_result.select);
      if (ok_next)        next_regs:    assert (u_design.query_next == u_mutant.query_next && u_design.scale_next == u_mutant.scale_next);
      if (ok_active)      active_regs:  assert (u_design.query_active == u_mutant.query_active && u_design.scale_active == u_mutant.scale_active);
      if (ok_product)     product_regs: assert (u_design.u_score.product == u_mutant.u_score.product);
      if (ok_partial)     partial_regs: assert (u_design.u_score.partial == u_mutant.u_score.partial);
      if (ok_score)       score_reg:    assert (u_design.u_score.score == u_mutant.u_score.score);
      if (ok_scale)       scale_regs:   assert (u_design.u_scale.scale == u_mutant.u_scale.scale);
      if (ok_half)        half_regs:    assert (u_design.u_scale.product_low == u_mutant.u_scale.product_low
                                             && u_design.u_scale.product_high == u_mutant.u_scale.product_high);
      if (ok_scaled)      scaled_reg:   assert (u_design.u_scale.scaled == u_mutant.u_scale.scaled);
      for (int i = 0; i < GROUP - 1; i++) begin
        if (ok_delay[i]) assert (u_design.u_max.delay[i] == u_mutant.u_max.delay[i]);
      end
      if (ok_late)        late_regs:    assert (u_design.u_max.scaled_late == u_mutant.u_max.scaled_late
                                             && u_design.u_max.slope_index == u_mutant.u_max.slope_index);
      if (ok_running)     running_reg:  assert (u_design.u_max.running == u_mutant.u_max.running);
      if (ok_group)       group_reg:    assert (u_design.u_max.max_group == u_mutant.u_max.max_group);
      if (ok_rise)        rise_reg:     assert (u_design.u_max.rescale == u_mutant.u_max.rescale);
      if (ok_shift_19)    shift_19:     assert (u_design.u_exp2.shift_19 == u_mutant.u_exp2.shift_19);
      if (ok_table_19)    table_19:     assert (u_design.u_exp2.base_19 == u_mutant.u_exp2.base_19
                                             && u_design.u_exp2.fraction_19 == u_mutant.u_exp2.fraction_19);
      if (ok_rescale_19)  rescale_19:   assert (u_design.u_exp2.rescale_19 == u_mutant.u_exp2.rescale_19);
      if (ok_value_20)    value_20:     assert (u_design.u_exp2.value_20 == u_mutant.u_exp2.value_20);
      if (ok_shift_20)    shift_20:     assert (u_design.u_exp2.shift_20 == u_mutant.u_exp2.shift_20);
      if (ok_rescale_20)  rescale_20:   assert (u_design.u_exp2.rescale_20 == u_mutant.u_exp2.rescale_20);
      if (ok_probability) probability:  assert (u_design.u_exp2.probability == u_mutant.u_exp2.probability);
      if (ok_rescale)     rescale_regs: assert (u_design.u_exp2.rescale == u_mutant.u_exp2.rescale);
    end
  end else begin : g_live
    // MONITORS
    // The same counts as in tile_clear_hold and tile_reset_drain.
    localparam int COUNT_W  = 8;
    localparam int SETTLED  = 70;
    localparam int RESET_AT = 3;
    localparam int RESET_TO = 11;

    logic [4:0]         boot;
    logic [COUNT_W-1:0] since_first;
    logic [COUNT_W-1:0] since_reset;
    logic               loaded;
    logic               in_pass_now;
    logic               gap_seen;
    logic               load_seen;

    initial boot        = '0;
    initial since_first = '1;
    initial since_reset = '0;
    initial loaded      = 1'b0;
    initial gap_seen    = 1'b0;
    initial load_seen   = 1'b0;

    always_ff @(posedge core_clk) begin
      if (boot != '1) begin
        boot <= boot + 5'd1;
      end
      if (kv_valid & kv_pass_first) begin
        since_first <= COUNT_W'(1);
      end else if (since_first != '1) begin
        since_first <= since_first + COUNT_W'(1);
      end
      if (!rst_n) begin
        since_reset <= '0;
      end else if (since_reset != '1) begin
        since_reset <= since_reset + COUNT_W'(1);
      end
      load_seen <= boot >= 5'(RESET_TO) && u_design.pass_last[22];
      gap_seen  <= boot >= 5'(RESET_TO) && in_pass_now && (!kv_valid || kv_pass_first);
      if (load_seen) begin
        loaded <= 1'b1;
      end
    end

    // A pass under way since its first key, with rst_n high since before that key. The top cuts a pass only by
    // a reset, which reaches the tile one cycle after the first missing key.
    assign in_pass_now = since_first != '1 && since_first < COUNT_W'(PATCH)
                      && {1'b0, since_reset} > {1'b0, since_first} + 9'd2 && rst_n;

    // ENVIRONMENT
    // The top's drive, as top_pass_env proves it: a reset at power-up, passes of 64 keys in a row with a group's
    // last key every eight, the last key 63 cycles after the first, and no key while the tile's reset is low or
    // in the QUIET cycles after.
    always_comb begin
      if (boot >= 5'(RESET_AT) && boot < 5'(RESET_TO)) begin
        power_up_reset: assume (!rst_n);
      end
      if (SHAPE && boot >= 5'(RESET_TO) && kv_valid && kv_pass_last) begin
        pass_shape: assume (since_first == COUNT_W'(PATCH - 1) && since_reset >= COUNT_W'(SETTLED));
      end
      if (!rst_n || since_reset < COUNT_W'(QUIET)) begin
        quiet_after_reset: assume (!kv_valid);
      end
      if (SHAPE && boot >= 5'(RESET_TO) && kv_valid && !kv_pass_first) begin
        in_pass: assume (since_first != '1 && since_first < COUNT_W'(PATCH)
                         && kv_group_last == (since_first[2:0] == 3'(GROUP - 1))
                         && kv_pass_last == (since_first == COUNT_W'(PATCH - 1)));
      end
      if (SHAPE && boot >= 5'(RESET_TO) && kv_valid && kv_pass_first) begin
        pass_start: assume (!kv_group_last && !kv_pass_last);
      end
      if (SHAPE && gap_seen) begin
        keys_in_row: assume (!rst_n);
      end
    end

    // After each hold load of the design the hold registers agree. Unless the mutant makes hold loads of its
    // own, they agree from the first load after power-up on, and the outputs a cycle later.
    always_comb begin
      if (load_seen) begin
        hold_after_load: assert (ok_hold);
      end
      if (STICKY && loaded) begin
        hold_kept: assert (ok_hold);
      end
    end
  end

endmodule
