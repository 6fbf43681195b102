// Query-lane tile: one query row against the broadcast key stream, with its softmax accumulators.
module attn_tile
  import attn_pkg::*;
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
  output logic [4*ACC_W-1:0]     res_acc,
  output logic [SUM_W-1:0]       res_sum,

  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TILE_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TILE_CHAINS-1:0] scan_out
);

  // RESET TREE
  // Only control flops take the reset. It is registered once and fanned out through four copies.
  localparam int RESET_COPIES = 4;

  logic                    reset_n_in;
  logic [RESET_COPIES-1:0] reset_n;

  always_ff @(posedge core_clk) begin
    reset_n_in <= rst_n;
  end

  for (genvar c = 0; c < RESET_COPIES; c++) begin : g_reset
    (* keep *)
    always_ff @(posedge core_clk) begin
      reset_n[c] <= reset_n_in;
    end
  end

  // TILE INPUT REGISTERS (stage 5)
  logic                key_valid;
  logic                key_pass_first;
  logic                key_group_last;
  logic                key_pass_last;
  logic [ROW_W-1:0]    key;
  logic [ROW_W-1:0]    value_low;
  logic [ROW_W-1:0]    value_high;
  logic                query_load;
  logic [ROW_W-1:0]    query_row;
  logic [SCALE_W-1:0]  query_scale;
  logic [DIM-1:0]      query_select;

  always_ff @(posedge core_clk) begin
    if (!reset_n[0]) begin
      key_valid      <= 1'b0;
      key_pass_first <= 1'b0;
      key_group_last <= 1'b0;
      key_pass_last  <= 1'b0;
      query_load     <= 1'b0;
    end else begin
      key_valid      <= kv_valid;
      key_pass_first <= kv_pass_first;
      key_group_last <= kv_group_last;
      key_pass_last  <= kv_pass_last;
      query_load     <= q_load;
    end
  end

  always_ff @(posedge core_clk) begin
    key         <= kv_key;
    query_row   <= q_row;
    query_scale <= q_scale;
  end

  // V is captured twice, once for the low and once for the high half of the p x v partial products.
  (* keep *)
  always_ff @(posedge core_clk) begin
    value_low  <= kv_value;
    value_high <= kv_value;
  end

  // The query operand select is a second capture of kv_pass_first, copied because it drives 128 muxes.
  for (genvar c = 0; c < DIM; c++) begin : g_query_select
    (* keep *)
    always_ff @(posedge core_clk) begin
      query_select[c] <= kv_pass_first;
    end
  end

  // MARK PIPELINE (stages 6 to 22)
  // Marks are qualified by kv_valid here. Keys of a pass arrive on consecutive cycles, so the
  // previous key's group-last mark makes this key a group's first.
  logic        swap;
  logic [20:6] pass_first;
  logic [18:6] group_first;
  logic [9:6]  group_last;
  logic [22:6] pass_last;

  assign swap = key_valid & key_pass_first;

  always_ff @(posedge core_clk) begin
    if (!reset_n[1]) begin
      pass_first <= '0;
    end else begin
      pass_first <= {pass_first[19:6], swap};
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n[2]) begin
      group_first <= '0;
      group_last  <= '0;
    end else begin
      group_first <= {group_first[17:6], key_valid & (key_pass_first | group_last[6])};
      group_last  <= {group_last[8:6], key_valid & key_group_last};
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n[3]) begin
      pass_last <= '0;
    end else begin
      pass_last <= {pass_last[21:6], key_valid & key_pass_last};
    end
  end

  // MARK COPIES
  // Where a mark selects across a whole datapath word it is registered again in copies, each with the
  // reset of its own mark.
  logic [2:0]         scale_first;        // stage 7, one per scale copy
  logic [MAX_W/4-1:0] max_pass_first;     // stage 10, one per four bits of the running maximum
  logic [MAX_W/4-1:0] max_group_first;
  logic [1:0]         max_group_last;     // stage 10, group maximum and rescale amount
  logic [DIM/4-1:0]   accum_pass_first;   // stage 21, one per four accumulators

  for (genvar c = 0; c < 3; c++) begin : g_scale_copy
    (* keep *)
    always_ff @(posedge core_clk) begin
      if (!reset_n[1]) begin
        scale_first[c] <= 1'b0;
      end else begin
        scale_first[c] <= pass_first[6];
      end
    end
  end

  for (genvar c = 0; c < MAX_W/4; c++) begin : g_max_copy
    (* keep *)
    always_ff @(posedge core_clk) begin
      if (!reset_n[1]) begin
        max_pass_first[c] <= 1'b0;
      end else begin
        max_pass_first[c] <= pass_first[9];
      end
    end

    (* keep *)
    always_ff @(posedge core_clk) begin
      if (!reset_n[2]) begin
        max_group_first[c] <= 1'b0;
      end else begin
        max_group_first[c] <= group_first[9];
      end
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_last_copy
    (* keep *)
    always_ff @(posedge core_clk) begin
      if (!reset_n[2]) begin
        max_group_last[c] <= 1'b0;
      end else begin
        max_group_last[c] <= group_last[9];
      end
    end
  end

  for (genvar c = 0; c < DIM/4; c++) begin : g_accum_copy
    (* keep *)
    always_ff @(posedge core_clk) begin
      if (!reset_n[1]) begin
        accum_pass_first[c] <= 1'b0;
      end else begin
        accum_pass_first[c] <= pass_first[20];
      end
    end
  end

  // SHADOW QUERY
  logic               shadow_clock;
  logic [ROW_W-1:0]   query_next;
  logic [SCALE_W-1:0] scale_next;

  attn_clock_gate u_shadow_gate (
    .clock       (core_clk),
    .enable      (query_load),
    .test_enable (scan_en),
    .gated_clock (shadow_clock)
  );

  always_ff @(posedge shadow_clock) begin
    query_next <= query_row;
    scale_next <= query_scale;
  end

  // ACTIVE QUERY
  // The shadow moves in on the edge that ends a pass's first key at stage 5.
  logic               active_clock;
  logic [ROW_W-1:0]   query_active;
  logic [SCALE_W-1:0] scale_active;

  attn_clock_gate u_active_gate (
    .clock       (core_clk),
    .enable      (swap),
    .test_enable (scan_en),
    .gated_clock (active_clock)
  );

  always_ff @(posedge active_clock) begin
    query_active <= query_next;
    scale_active <= scale_next;
  end

  // DATAPATH
  logic signed [SCORE_W-1:0]      score;
  logic signed [T_W-1:0]          scaled;
  logic signed [T_W-1:0]          scaled_late;
  logic signed [MAX_W-1:0]        max_group;
  logic [SHIFT_W-1:0]             rescale_group;
  logic [3:0]                     slope_index;
  logic [DIM/2:0][P_W-1:0]        probability;
  logic [DIM/4-1:0][SHIFT_W-1:0]  rescale;
  logic [DIM-1:0][ACC_W-1:0]      acc_next;
  logic [SUM_W-1:0]               sum_next;

  attn_tile_score u_score (
    .core_clk     (core_clk),
    .key          (key),
    .query_active (query_active),
    .query_next   (query_next),
    .query_select (query_select),
    .score        (score)
  );

  attn_tile_scale u_scale (
    .core_clk     (core_clk),
    .score        (score),
    .scale_active (scale_active),
    .pass_first   (scale_first),
    .scaled       (scaled)
  );

  attn_tile_max u_max (
    .core_clk     (core_clk),
    .scaled       (scaled),
    .pass_first   (max_pass_first),
    .group_first  (max_group_first),
    .group_last   (max_group_last),
    .scaled_late  (scaled_late),
    .slope_index  (slope_index),
    .max_group    (max_group),
    .rescale      (rescale_group)
  );

  attn_tile_exp2 u_exp2 (
    .core_clk      (core_clk),
    .scaled        (scaled_late),
    .slope_index   (slope_index),
    .group_first   (group_first[18]),
    .max_group     (max_group),
    .rescale_group (rescale_group),
    .probability   (probability),
    .rescale       (rescale)
  );

  attn_tile_accum u_accum (
    .core_clk     (core_clk),
    .probability  (probability),
    .rescale      (rescale),
    .pass_first   (accum_pass_first),
    .value_low    (value_low),
    .value_high   (value_high),
    .acc_next     (acc_next),
    .sum_next     (sum_next)
  );

  attn_tile_result u_result (
    .core_clk     (core_clk),
    .scan_en      (scan_en),
    .hold_load    (pass_last[22]),
    .acc_next     (acc_next),
    .sum_next     (sum_next),
    .res_beat     (res_beat),
    .res_acc      (res_acc),
    .res_sum      (res_sum)
  );

  // SCAN
  // Scan flops and chains are inserted by the flow, which connects scan_in and scan_out.
  assign scan_out = '0;

endmodule
