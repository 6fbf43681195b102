// Result collection from the tile hold registers, division by the softmax sum and output row writes.
module attn_normalizer
  import attn_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // PASS INFORMATION FROM THE GATHER
  input  logic                            info_write,
  input  logic [LANE_W-1:0]               info_lane,
  input  logic [POINT_W-1:0]              info_point,
  input  logic                            info_lane_valid,
  input  logic                            info_buf,
  input  logic                            info_head_last,

  // TILE RESULTS
  input  logic                            res_start,
  output logic [LANES-1:0][1:0]           res_beat,
  input  logic [LANES-1:0][4*ACC_W-1:0]   res_acc,
  input  logic [LANES-1:0][SUM_W-1:0]     res_sum,

  // OUTPUT ROW WRITES
  output logic [1:0]                      o_we,
  output logic [7:0]                      o_addr,
  output logic [ROW_W-1:0]                o_wdata,
  output logic                            row_written,
  output logic                            row_written_buf,
  output logic [POINT_W-1:0]              row_written_point,
  output logic                            head_done,
  output logic                            head_done_buf
);

  localparam int BANKS    = 3;
  localparam int BEATS    = LANES * 4;
  localparam int STEP_W   = LANE_W + 2;
  localparam int DIV_LAG  = 8;            // register stages of the divider
  localparam int ROWS     = LANES / 4;    // tile rows of four lanes

  // PASS INFORMATION
  // A pass's lane points are written during the gather in the pass before it and read until its
  // last row is written, about 190 cycles later, so three banks rotate. A bank is a shift
  // register: the gather shifts lanes 0 to 15 in at the top, and each row write shifts its lane
  // out at the bottom, so that both sides use a fixed position.
  logic [1:0]                  info_write_bank_q;
  logic [1:0]                  info_read_bank_q;
  logic [POINT_W:0]            bank_head [BANKS];             // {lane valid, point}
  logic [BANKS-1:0]            bank_buf_q;
  logic [BANKS-1:0]            bank_last_q;
  logic [BANKS-1:0]            bank_write;
  logic [BANKS-1:0]            bank_read;

  function automatic logic [1:0] next_bank(input logic [1:0] bank);
    return (bank == 2'(BANKS - 1)) ? 2'd0 : bank + 2'd1;
  endfunction

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic             bank_clock;
    logic [POINT_W:0] entry_q [LANES];

    assign bank_write[b] = info_write & (info_write_bank_q == 2'(b));

    attn_clock_gate u_bank_gate (
      .clock       (clk),
      .enable      (bank_write[b] | bank_read[b]),
      .test_enable (scan_en),
      .gated_clock (bank_clock)
    );

    always_ff @(posedge bank_clock) begin
      for (int l = 0; l < LANES - 1; l++) begin
        entry_q[l] <= entry_q[l+1];
      end
      entry_q[LANES-1] <= {info_lane_valid, info_point};
    end

    assign bank_head[b] = entry_q[0];

    always_ff @(posedge clk) begin
      if (bank_write[b]) begin
        bank_buf_q[b]  <= info_buf;
        bank_last_q[b] <= info_head_last;
      end
    end
  end

  // RESULT SCHEDULE
  // Step m reads beat m % 4 of lane m / 4. The tile samples its hold register for step m
  // RESULT_LAG edges after the res_beat register loads it.
  logic                        sched_active_q;
  logic [STEP_W-1:0]           sched_step_q;
  logic [1:0]                  sched_bank_q;
  logic                        sched_go;
  logic [STEP_W-1:0]           sched_step;
  logic [1:0]                  sched_bank;

  assign sched_go   = res_start | sched_active_q;
  assign sched_step = res_start ? '0 : sched_step_q;
  assign sched_bank = res_start ? info_read_bank_q : sched_bank_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sched_active_q    <= 1'b0;
      sched_step_q      <= '0;
      sched_bank_q      <= '0;
      info_write_bank_q <= '0;
      info_read_bank_q  <= '0;
    end else begin
      sched_active_q <= sched_go & (sched_step != STEP_W'(BEATS - 1));
      sched_step_q   <= sched_step + STEP_W'(1);
      sched_bank_q   <= sched_bank;
      if (res_start) begin
        info_read_bank_q <= next_bank(info_read_bank_q);
      end
      if (info_write & (info_lane == LANE_W'(LANES - 1))) begin
        info_write_bank_q <= next_bank(info_write_bank_q);
      end
    end
  end

  // Beat select to the tiles, one copy per half
  logic [1:0][1:0]             beat_q;

  for (genvar h = 0; h < 2; h++) begin : g_beat_copy
    (* keep *)
    always_ff @(posedge clk) begin
      beat_q[h] <= sched_step[1:0];
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_beat
    assign res_beat[l] = beat_q[l / (LANES / 2)];
  end

  // Step tags travel alongside the tiles' result path
  logic [RESULT_LAG:0]         tag_valid_q;
  logic [STEP_W-1:0]           tag_step_q [RESULT_LAG+1];
  logic [1:0]                  tag_bank_q [RESULT_LAG+1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid_q <= '0;
    end else begin
      tag_valid_q <= {tag_valid_q[RESULT_LAG-1:0], sched_go};
    end
  end

  always_ff @(posedge clk) begin
    tag_step_q[0] <= sched_step;
    tag_bank_q[0] <= sched_bank;
    for (int s = 1; s <= RESULT_LAG; s++) begin
      tag_step_q[s] <= tag_step_q[s-1];
      tag_bank_q[s] <= tag_bank_q[s-1];
    end
  end

  // LANE SELECT
  // The lane is decoded a cycle ahead into one select flop per lane and result word. A shared 4-bit select
  // fanned out across the die missed timing by 338 ps after global routing. Each tile row is merged in its own
  // attn_result_gather, which synthesis keeps whole, and the four rows meet in an OR. Merged flat, the lanes
  // formed one OR chain that ran through all four tile rows and missed setup by 798 ps after global routing.
  logic [LANE_W-1:0]           next_lane;
  logic [LANES-1:0][4:0]       select_q;
  logic [ROWS-1:0][3:0][ACC_W-1:0] row_acc;
  logic [ROWS-1:0][SUM_W-1:0]  row_sum;
  logic [3:0][ACC_W-1:0]       sel_acc_next;
  logic [SUM_W-1:0]            sel_sum_next;
  logic [3:0][ACC_W-1:0]       sel_acc_q;
  logic [SUM_W-1:0]            sel_sum_q;

  assign next_lane = tag_step_q[RESULT_LAG-1][STEP_W-1:2];

  for (genvar l = 0; l < LANES; l++) begin : g_select
    for (genvar w = 0; w < 5; w++) begin : g_word
      (* keep *)
      always_ff @(posedge clk) begin
        select_q[l][w] <= next_lane == LANE_W'(l);
      end
    end
  end

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    attn_result_gather u_gather (
      .res_acc (res_acc[4*r +: 4]),
      .res_sum (res_sum[4*r +: 4]),
      .select  (select_q[4*r +: 4]),
      .row_acc (row_acc[r]),
      .row_sum (row_sum[r])
    );
  end

  always_comb begin
    sel_acc_next = '0;
    sel_sum_next = '0;
    for (int r = 0; r < ROWS; r++) begin
      sel_acc_next = sel_acc_next | row_acc[r];
      sel_sum_next = sel_sum_next | row_sum[r];
    end
  end

  always_ff @(posedge clk) begin
    sel_acc_q <= sel_acc_next;
    sel_sum_q <= sel_sum_next;
  end

  // DIVISION
  logic [3:0][7:0]             quotient;

  attn_divider u_divider (
    .clk      (clk),
    .acc      (sel_acc_q),
    .sum      (sel_sum_q),
    .quotient (quotient)
  );

  logic [DIV_LAG:0]            div_valid_q;
  logic [STEP_W-1:0]           div_step_q [DIV_LAG+1];
  logic [1:0]                  div_bank_q [DIV_LAG+1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      div_valid_q <= '0;
    end else begin
      div_valid_q <= {div_valid_q[DIV_LAG-1:0], tag_valid_q[RESULT_LAG]};
    end
  end

  always_ff @(posedge clk) begin
    div_step_q[0] <= tag_step_q[RESULT_LAG];
    div_bank_q[0] <= tag_bank_q[RESULT_LAG];
    for (int s = 1; s <= DIV_LAG; s++) begin
      div_step_q[s] <= div_step_q[s-1];
      div_bank_q[s] <= div_bank_q[s-1];
    end
  end

  // ROW ASSEMBLY AND WRITE
  // Beat 3 writes the row at the point index that the pass carried from its gather.
  logic                        row_valid;
  logic [1:0]                  row_beat;
  logic [LANE_W-1:0]           row_lane;
  logic [1:0]                  row_bank;
  logic                        row_complete;
  logic                        row_lane_valid;
  logic                        row_buf;
  logic [POINT_W-1:0]          row_point;

  assign row_valid      = div_valid_q[DIV_LAG];
  assign row_beat       = div_step_q[DIV_LAG][1:0];
  assign row_lane       = div_step_q[DIV_LAG][STEP_W-1:2];
  assign row_bank       = div_bank_q[DIV_LAG];
  assign row_complete   = row_valid & (row_beat == 2'd3);
  assign row_lane_valid = bank_head[row_bank][POINT_W];
  assign row_buf        = bank_buf_q[row_bank];
  assign row_point      = bank_head[row_bank][POINT_W-1:0];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_read
    assign bank_read[b] = row_complete & (row_bank == 2'(b));
  end

  // The write data register shifts by one beat every cycle. After beat 3 it holds the row, and
  // the macro samples it on the next edge, before the following lane's beat 0 moves in.
  always_ff @(posedge clk) begin
    o_wdata <= {quotient, o_wdata[ROW_W-1:32]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      o_we        <= '0;
      row_written <= 1'b0;
      head_done   <= 1'b0;
    end else begin
      o_we[0]     <= row_complete & row_lane_valid & !row_buf;
      o_we[1]     <= row_complete & row_lane_valid & row_buf;
      row_written <= row_complete & row_lane_valid;
      head_done   <= row_complete & (row_lane == LANE_W'(LANES - 1)) & bank_last_q[row_bank];
    end
  end

  always_ff @(posedge clk) begin
    o_addr            <= row_point;
    row_written_buf   <= row_buf;
    row_written_point <= row_point;
    head_done_buf     <= row_buf;
  end

endmodule
