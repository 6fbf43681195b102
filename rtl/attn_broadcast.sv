// Register trees that carry K, V and query rows from the SRAM pairs to every tile.
module attn_broadcast
  import attn_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  // KEY STREAM (marks with the K read address, edge 1)
  input  logic                            key_valid,
  input  logic                            key_buf,
  input  logic                            key_pass_first,
  input  logic                            key_group_last,
  input  logic                            key_pass_last,
  input  logic [ROW_W-1:0]                k_rdata0,
  input  logic [ROW_W-1:0]                k_rdata1,

  // VALUE STREAM (buffer with the V read address, edge 17)
  input  logic                            value_buf,
  input  logic [ROW_W-1:0]                v_rdata0,
  input  logic [ROW_W-1:0]                v_rdata1,

  // QUERY BUS (gather marks with the Q read address)
  input  logic                            query_valid,
  input  logic                            query_buf,
  input  logic [LANE_W-1:0]               query_lane,
  input  logic [SCALE_W-1:0]              query_scale,
  input  logic [ROW_W-1:0]                q_rdata0,
  input  logic [ROW_W-1:0]                q_rdata1,

  // TILES
  output logic [LANES-1:0]                kv_valid,
  output logic [LANES-1:0]                kv_pass_first,
  output logic [LANES-1:0]                kv_group_last,
  output logic [LANES-1:0]                kv_pass_last,
  output logic [LANES-1:0][ROW_W-1:0]     kv_key,
  output logic [LANES-1:0][ROW_W-1:0]     kv_value,
  output logic [LANES-1:0]                q_load,
  output logic [LANES-1:0][ROW_W-1:0]     q_row,
  output logic [LANES-1:0][SCALE_W-1:0]   q_scale
);

  // Stage B1 has one copy per half of the array and stage B2 one per tile column and half, so
  // that each B2 bit drives the two tiles of its column. Lane l sits in half l / 8 and column
  // l % 4. The copies keep their own registers through synthesis.
  localparam int HALVES  = 2;
  localparam int COLUMNS = 4;
  localparam int COPIES  = HALVES * COLUMNS;

  // KEY STREAM
  logic                                   key_valid_q;
  logic                                   key_buf_q;
  logic                                   key_first_q;
  logic                                   key_group_last_q;
  logic                                   key_pass_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_valid_q <= 1'b0;
    end else begin
      key_valid_q <= key_valid;
    end
  end

  always_ff @(posedge clk) begin
    key_buf_q        <= key_buf;
    key_first_q      <= key_pass_first;
    key_group_last_q <= key_group_last;
    key_pass_last_q  <= key_pass_last;
  end

  // Stage B1 (edge 3)
  logic [HALVES-1:0]                      kb1_valid_q;
  logic [HALVES-1:0][2:0]                 kb1_marks_q;
  logic [HALVES-1:0][ROW_W-1:0]           kb1_key_q;

  for (genvar h = 0; h < HALVES; h++) begin : g_kb1
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        kb1_valid_q[h] <= 1'b0;
      end else begin
        kb1_valid_q[h] <= key_valid_q;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      kb1_marks_q[h] <= {key_pass_last_q, key_group_last_q, key_first_q};
      kb1_key_q[h]   <= key_buf_q ? k_rdata1 : k_rdata0;
    end
  end

  // Stage B2 (edge 4)
  logic [COPIES-1:0]                      kb2_valid_q;
  logic [COPIES-1:0][2:0]                 kb2_marks_q;
  logic [COPIES-1:0][ROW_W-1:0]           kb2_key_q;

  for (genvar c = 0; c < COPIES; c++) begin : g_kb2
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        kb2_valid_q[c] <= 1'b0;
      end else begin
        kb2_valid_q[c] <= kb1_valid_q[c / COLUMNS];
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      kb2_marks_q[c] <= kb1_marks_q[c / COLUMNS];
      kb2_key_q[c]   <= kb1_key_q[c / COLUMNS];
    end
  end

  // VALUE STREAM
  logic                                   value_buf_q;

  always_ff @(posedge clk) begin
    value_buf_q <= value_buf;
  end

  // Stage B1 (edge 19) and B2 (edge 20)
  logic [HALVES-1:0][ROW_W-1:0]           vb1_value_q;
  logic [COPIES-1:0][ROW_W-1:0]           vb2_value_q;

  for (genvar h = 0; h < HALVES; h++) begin : g_vb1
    (* keep *)
    always_ff @(posedge clk) begin
      vb1_value_q[h] <= value_buf_q ? v_rdata1 : v_rdata0;
    end
  end

  for (genvar c = 0; c < COPIES; c++) begin : g_vb2
    (* keep *)
    always_ff @(posedge clk) begin
      vb2_value_q[c] <= vb1_value_q[c / COLUMNS];
    end
  end

  // QUERY BUS
  // One row a cycle, at most once per lane and pass. Stage Q1 has one copy per half and stage Q2 one per
  // tile column and half, as for the keys, so that each Q2 bit drives only the two tiles of its column.
  logic                                   query_valid_q;
  logic                                   query_buf_q;
  logic [LANE_W-1:0]                      query_lane_q;
  logic [SCALE_W-1:0]                     query_scale_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      query_valid_q <= 1'b0;
    end else begin
      query_valid_q <= query_valid;
    end
  end

  always_ff @(posedge clk) begin
    query_buf_q   <= query_buf;
    query_lane_q  <= query_lane;
    query_scale_q <= query_scale;
  end

  // Stage Q1
  logic [HALVES-1:0][ROW_W-1:0]           qb1_row_q;
  logic [HALVES-1:0][SCALE_W-1:0]         qb1_scale_q;
  logic                                   qb1_valid_q;
  logic [LANE_W-1:0]                      qb1_lane_q;

  for (genvar h = 0; h < HALVES; h++) begin : g_qb1
    (* keep *)
    always_ff @(posedge clk) begin
      qb1_row_q[h]   <= query_buf_q ? q_rdata1 : q_rdata0;
      qb1_scale_q[h] <= query_scale_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      qb1_valid_q <= 1'b0;
    end else begin
      qb1_valid_q <= query_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    qb1_lane_q <= query_lane_q;
  end

  // Stage Q2
  logic [COPIES-1:0][ROW_W-1:0]           qb2_row_q;
  logic [COPIES-1:0][SCALE_W-1:0]         qb2_scale_q;
  logic [LANES-1:0]                       q_load_q;

  for (genvar c = 0; c < COPIES; c++) begin : g_qb2
    (* keep *)
    always_ff @(posedge clk) begin
      qb2_row_q[c]   <= qb1_row_q[c / COLUMNS];
      qb2_scale_q[c] <= qb1_scale_q[c / COLUMNS];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_load_q <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        q_load_q[l] <= qb1_valid_q & (qb1_lane_q == LANE_W'(l));
      end
    end
  end

  // TILE CONNECTIONS
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    localparam int HALF = l / (LANES / HALVES);
    localparam int COPY = HALF * COLUMNS + l % COLUMNS;

    assign kv_valid[l]      = kb2_valid_q[COPY];
    assign kv_pass_first[l] = kb2_marks_q[COPY][0];
    assign kv_group_last[l] = kb2_marks_q[COPY][1];
    assign kv_pass_last[l]  = kb2_marks_q[COPY][2];
    assign kv_key[l]        = kb2_key_q[COPY];
    assign kv_value[l]      = vb2_value_q[COPY];
    assign q_load[l]        = q_load_q[l];
    assign q_row[l]         = qb2_row_q[COPY];
    assign q_scale[l]       = qb2_scale_q[COPY];
  end

endmodule
