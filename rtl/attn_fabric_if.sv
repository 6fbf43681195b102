// Fabric write and drain ports, buffer states, run and drain queues, and the status word.
module attn_fabric_if
  import attn_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,           // boundary register of core_rst_n
  input  logic                 port_rst_n,      // core_rst_n itself, for the port handshakes
  input  logic                 scan_en,

  // FABRIC WRITE PORT
  input  logic                 fab_wr_valid,
  output logic                 fab_wr_ready,
  input  logic [ADDR_W-1:0]    fab_wr_addr,
  input  logic [ROW_W-1:0]     fab_wr_data,

  // DRAIN PORT
  output logic                 fab_rd_valid,
  input  logic                 fab_rd_ready,
  output logic [ROW_W-1:0]     fab_rd_data,
  output logic                 fab_rd_last,
  output logic                 done,

  // Q, K AND V WRITES
  output logic [1:0]           q_we,
  output logic [1:0]           k_we,
  output logic [1:0]           v_we,
  output logic [7:0]           qkv_addr,
  output logic [ROW_W-1:0]     qkv_wdata,

  // TABLE WRITES
  output logic [1:0]           t_we,
  output logic [7:0]           t_addr,
  output logic [TWORD_W-1:0]   t_wdata,

  // OUTPUT READS
  output logic [1:0]           o_ce,
  output logic [7:0]           o_addr,
  input  logic [ROW_W-1:0]     o_rdata0,
  input  logic [ROW_W-1:0]     o_rdata1,

  // SEQUENCER
  output logic                 run_valid,
  output logic                 run_buf,
  output logic [SCALE_W-1:0]   run_scale,
  output logic                 run_order,
  input  logic                 head_start,
  input  logic                 head_start_buf,
  input  logic                 head_keys,
  input  logic                 tbl_release,
  input  logic                 tbl_release_buf,
  input  logic                 qkv_release,
  input  logic                 qkv_release_buf,
  input  logic                 order_error_set,

  // NORMALIZER
  input  logic                 row_written,
  input  logic                 row_written_buf,
  input  logic [POINT_W-1:0]   row_written_point,
  input  logic                 head_done,
  input  logic                 head_done_buf,

  // CONFIGURATION AND STATUS
  input  logic                 cfg_table_check,
  input  logic                 cfg_error_clear,
  output logic [31:0]          status
);

  // WRITE PORT BOUNDARY AND SKID
  // The boundary register loads from the port only while ready is high. Ready is high only when
  // the boundary register will be empty or moving on at that edge, so the skid register holds
  // the one beat that a held-off target can leave behind.
  logic                 wr_ready_q;
  logic                 edge_valid_q;
  logic [ADDR_W-1:0]    edge_addr_q;
  logic [ROW_W-1:0]     edge_data_q;
  logic                 skid_valid_q;
  logic [ADDR_W-1:0]    skid_addr_q;
  logic [ROW_W-1:0]     skid_data_q;

  logic                 beat_valid;
  logic [ADDR_W-1:0]    beat_addr;
  logic [ROW_W-1:0]     beat_data;
  logic                 beat_take;
  logic                 skid_load;
  logic                 skid_valid_next;
  logic                 edge_valid_next;

  assign beat_valid = skid_valid_q | edge_valid_q;
  assign beat_addr  = skid_valid_q ? skid_addr_q : edge_addr_q;
  assign beat_data  = skid_valid_q ? skid_data_q : edge_data_q;

  assign skid_load = skid_valid_q ? beat_take : (edge_valid_q & !beat_take);

  always_comb begin
    skid_valid_next = skid_valid_q;
    if (skid_load) begin
      skid_valid_next = skid_valid_q ? edge_valid_q : 1'b1;
    end
    edge_valid_next = edge_valid_q;
    if (wr_ready_q) begin
      edge_valid_next = fab_wr_valid;
    end else if (skid_valid_q & beat_take) begin
      edge_valid_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      edge_valid_q <= edge_valid_next;
      skid_valid_q <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_ready_q) begin
      edge_addr_q <= fab_wr_addr;
      edge_data_q <= fab_wr_data;
    end
    if (skid_load) begin
      skid_addr_q <= edge_addr_q;
      skid_data_q <= edge_data_q;
    end
  end

  // Ready takes a beat in the boundary register for granted, so that fab_wr_valid reaches
  // nothing but that register. It falls on the first edge that samples core_rst_n low, and rises
  // only on the edge on which the logic behind it runs again.
  logic                 edge_full_next;

  assign edge_full_next = wr_ready_q | (edge_valid_q & !(skid_valid_q & beat_take));

  always_ff @(posedge clk) begin
    wr_ready_q <= port_rst_n & rst_n & !(edge_full_next & skid_valid_next);
  end

  assign fab_wr_ready = wr_ready_q;

  // BUFFER STATES
  logic [1:0]           qkv_busy_q;      // committed or running, Q/K/V not yet released
  logic [1:0]           tbl_busy_q;      // committed or running, table not yet released
  logic [1:0]           out_busy_q;      // output buffer written or not yet drained
  logic [1:0]           head_active_q;   // head issuing keys or its rows not all written
  logic [1:0]           tbl_check_q;     // table check of the head in each output buffer

  // DESCRIPTOR STORE
  logic [1:0]           desc_load;
  logic [SCALE_W-1:0]   desc_scale [2];
  logic [1:0]           desc_order;

  for (genvar b = 0; b < 2; b++) begin : g_desc
    logic                 desc_clock;
    logic [SCALE_W-1:0]   scale_q;
    logic                 order_q;

    attn_clock_gate u_desc_gate (
      .clock       (clk),
      .enable      (desc_load[b]),
      .test_enable (scan_en),
      .gated_clock (desc_clock)
    );

    always_ff @(posedge desc_clock) begin
      scale_q <= beat_data[SCALE_W-1:0];
      order_q <= beat_data[16];
    end

    assign desc_scale[b] = scale_q;
    assign desc_order[b] = order_q;
  end

  // BEAT DECODE
  logic [2:0]           beat_target;
  logic                 beat_buf;
  logic [7:0]           beat_row;
  logic                 stage_busy;
  logic                 stage_free;
  logic                 take_qkv;
  logic                 take_table;
  logic                 take_desc;
  logic                 take_error;

  assign beat_target = beat_addr[ADDR_W-1 -: 3];
  assign beat_buf    = beat_addr[8];
  assign beat_row    = beat_addr[7:0];

  always_comb begin
    take_qkv   = 1'b0;
    take_table = 1'b0;
    take_desc  = 1'b0;
    take_error = 1'b0;
    if (beat_valid) begin
      case (beat_target)
        TARGET_Q, TARGET_K, TARGET_V: begin
          take_qkv = !qkv_busy_q[beat_buf];
        end
        TARGET_TABLE: begin
          if (beat_row >= 8'(CHUNK / 4)) begin
            take_error = 1'b1;
          end else begin
            take_table = !tbl_busy_q[beat_buf] & stage_free;
          end
        end
        TARGET_DESC: begin
          take_desc = !qkv_busy_q[beat_buf] & !tbl_busy_q[beat_buf] & stage_free;
        end
        default: begin
          take_error = 1'b1;
        end
      endcase
    end
  end

  assign beat_take = take_qkv | take_table | take_desc | take_error;

  for (genvar b = 0; b < 2; b++) begin : g_desc_load
    assign desc_load[b] = take_desc & (beat_buf == 1'(b));
  end

  // Q, K AND V WRITE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_we <= '0;
      k_we <= '0;
      v_we <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        q_we[b] <= take_qkv & (beat_buf == 1'(b)) & (beat_target == TARGET_Q);
        k_we[b] <= take_qkv & (beat_buf == 1'(b)) & (beat_target == TARGET_K);
        v_we[b] <= take_qkv & (beat_buf == 1'(b)) & (beat_target == TARGET_V);
      end
    end
  end

  always_ff @(posedge clk) begin
    qkv_addr  <= beat_row;
    qkv_wdata <= beat_data;
  end

  // TABLE STAGING
  // A table beat waits here and is written one word per cycle, slot 4 * row + word. The next
  // table beat or a descriptor is taken on the edge that moves the last word to the write
  // registers, so a burst runs at one beat in four cycles. The macro takes that word at least
  // two edges before a started head can read the table.
  logic                 stage_clock;
  logic [ROW_W-1:0]     stage_data_q;
  logic                 stage_buf_q;
  logic [5:0]           stage_row_q;
  logic [1:0]           stage_word_q;

  assign stage_free = !stage_busy | (stage_word_q == 2'd3);

  attn_clock_gate u_stage_gate (
    .clock       (clk),
    .enable      (take_table),
    .test_enable (scan_en),
    .gated_clock (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    stage_data_q <= beat_data;
    stage_buf_q  <= beat_buf;
    stage_row_q  <= beat_row[5:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_busy   <= 1'b0;
      stage_word_q <= '0;
    end else if (take_table) begin
      stage_busy   <= 1'b1;
      stage_word_q <= '0;
    end else if (stage_busy) begin
      stage_busy   <= (stage_word_q != 2'd3);
      stage_word_q <= stage_word_q + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t_we <= '0;
    end else begin
      t_we[0] <= stage_busy & !stage_buf_q;
      t_we[1] <= stage_busy & stage_buf_q;
    end
  end

  always_ff @(posedge clk) begin
    t_addr  <= {stage_row_q, stage_word_q};
    t_wdata <= stage_data_q[TWORD_W*stage_word_q +: TWORD_W];
  end

  // RUN QUEUE
  // Doorbells append their buffer. A buffer is in the queue at most once, so two entries do.
  logic [1:0]           run_count_q;
  logic [1:0]           run_entry_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_count_q <= '0;
      run_entry_q <= '0;
    end else begin
      case ({take_desc, head_start})
        2'b10: begin
          run_entry_q[run_count_q[0]] <= beat_buf;
          run_count_q                 <= run_count_q + 2'd1;
        end
        2'b01: begin
          run_entry_q[0] <= run_entry_q[1];
          run_count_q    <= run_count_q - 2'd1;
        end
        2'b11: begin
          run_entry_q[0] <= (run_count_q == 2'd1) ? beat_buf : run_entry_q[1];
          run_entry_q[1] <= beat_buf;
        end
        default: begin
        end
      endcase
    end
  end

  assign run_buf   = run_entry_q[0];
  assign run_valid = (run_count_q != '0) & !out_busy_q[run_entry_q[0]];
  assign run_scale = desc_scale[run_entry_q[0]];
  assign run_order = desc_order[run_entry_q[0]];

  // DRAIN QUEUE
  logic [1:0]           drain_count_q;
  logic [1:0]           drain_entry_q;
  logic                 drain_finish;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_count_q <= '0;
      drain_entry_q <= '0;
    end else begin
      case ({head_done, drain_finish})
        2'b10: begin
          drain_entry_q[drain_count_q[0]] <= head_done_buf;
          drain_count_q                   <= drain_count_q + 2'd1;
        end
        2'b01: begin
          drain_entry_q[0] <= drain_entry_q[1];
          drain_count_q    <= drain_count_q - 2'd1;
        end
        2'b11: begin
          drain_entry_q[0] <= (drain_count_q == 2'd1) ? head_done_buf : drain_entry_q[1];
          drain_entry_q[1] <= head_done_buf;
        end
        default: begin
        end
      endcase
    end
  end

  // STATE UPDATES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      qkv_busy_q    <= '0;
      tbl_busy_q    <= '0;
      out_busy_q    <= '0;
      head_active_q <= '0;
      tbl_check_q   <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (desc_load[b]) begin
          qkv_busy_q[b] <= 1'b1;
        end else if (qkv_release & (qkv_release_buf == 1'(b))) begin
          qkv_busy_q[b] <= 1'b0;
        end
        if (desc_load[b]) begin
          tbl_busy_q[b] <= 1'b1;
        end else if (tbl_release & (tbl_release_buf == 1'(b))) begin
          tbl_busy_q[b] <= 1'b0;
        end
        if (head_start & (head_start_buf == 1'(b))) begin
          out_busy_q[b]  <= 1'b1;
          tbl_check_q[b] <= cfg_table_check;
        end else if (drain_finish & (drain_entry_q[0] == 1'(b))) begin
          out_busy_q[b]  <= 1'b0;
        end
        if (head_keys & (head_start_buf == 1'(b))) begin
          head_active_q[b] <= 1'b1;
        end else if (head_done & (head_done_buf == 1'(b))) begin
          head_active_q[b] <= 1'b0;
        end
      end
    end
  end

  // WRITTEN MASKS
  // One bit per output row, cleared at head start, so that a point no slot names drains as zero.
  logic [CHUNK-1:0]     written_q [2];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (head_start & (head_start_buf == 1'(b))) begin
        written_q[b] <= '0;
      end else if (row_written & (row_written_buf == 1'(b))) begin
        written_q[b][row_written_point] <= 1'b1;
      end
    end
  end

  // DRAIN ISSUE
  // Reads are issued ahead of the port. A row that reaches the capture register while the skid
  // register is full is dropped, and the issue pointer goes back to it, so the port never waits
  // on a deep buffer.
  logic                 drain_active_q;
  logic                 drain_buf_q;
  logic [8:0]           drain_next_q;
  logic                 issue;
  logic                 drop;
  logic                 issue_valid_q;
  logic [7:0]           issue_row_q;
  logic                 issue_zero_q;
  logic                 issue_buf_q;
  logic                 read_valid_q;
  logic [7:0]           read_row_q;
  logic                 read_zero_q;
  logic                 read_buf_q;
  logic                 cap_valid_q;
  logic [7:0]           cap_row_q;
  logic                 cap_zero_q;
  logic [ROW_W-1:0]     cap_data_q;
  logic                 out_valid_q;
  logic [ROW_W-1:0]     out_data_q;
  logic                 out_last_q;
  logic                 hold_valid_q;
  logic [ROW_W-1:0]     hold_data_q;
  logic                 hold_last_q;
  logic                 drain_start;
  logic                 pop;
  logic                 table_error_set;

  assign drain_start = !drain_active_q & (drain_count_q != '0);
  assign drop        = cap_valid_q & hold_valid_q;
  assign issue       = drain_active_q & !drain_next_q[8] & !hold_valid_q & !drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_active_q <= 1'b0;
      drain_buf_q    <= 1'b0;
      drain_next_q   <= '0;
    end else if (drain_start) begin
      drain_active_q <= 1'b1;
      drain_buf_q    <= drain_entry_q[0];
      drain_next_q   <= '0;
    end else if (drain_finish) begin
      drain_active_q <= 1'b0;
    end else if (drop) begin
      drain_next_q   <= {1'b0, cap_row_q};
    end else if (issue) begin
      drain_next_q   <= drain_next_q + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      o_ce          <= '0;
      issue_valid_q <= 1'b0;
      read_valid_q  <= 1'b0;
      cap_valid_q   <= 1'b0;
    end else begin
      o_ce[0]       <= issue & !drain_buf_q;
      o_ce[1]       <= issue & drain_buf_q;
      issue_valid_q <= issue;
      read_valid_q  <= issue_valid_q & !drop;
      cap_valid_q   <= read_valid_q & !drop;
    end
  end

  always_ff @(posedge clk) begin
    o_addr       <= drain_next_q[7:0];
    issue_row_q  <= drain_next_q[7:0];
    issue_zero_q <= !written_q[drain_buf_q][drain_next_q[7:0]];
    issue_buf_q  <= drain_buf_q;
    read_row_q   <= issue_row_q;
    read_zero_q  <= issue_zero_q;
    read_buf_q   <= issue_buf_q;
    cap_row_q    <= read_row_q;
    cap_zero_q   <= read_zero_q;
    cap_data_q   <= read_buf_q ? o_rdata1 : o_rdata0;
  end

  assign table_error_set = issue_valid_q & issue_zero_q & tbl_check_q[issue_buf_q];

  // DRAIN PORT REGISTER AND SKID
  // fab_rd_ready only enables the port and skid registers, and the capture stage sees the
  // registered skid state.
  logic                 cap_take;
  logic [ROW_W-1:0]     cap_row_data;
  logic                 cap_last;

  assign pop          = out_valid_q & fab_rd_ready;
  assign cap_take     = cap_valid_q & !hold_valid_q;
  assign cap_row_data = cap_zero_q ? '0 : cap_data_q;
  assign cap_last     = (cap_row_q == 8'(CHUNK - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_last_q   <= 1'b0;
      hold_valid_q <= 1'b0;
      hold_last_q  <= 1'b0;
    end else if (!out_valid_q | fab_rd_ready) begin
      out_last_q   <= hold_valid_q ? hold_last_q : (cap_take & cap_last);
      hold_valid_q <= 1'b0;
    end else if (cap_take) begin
      hold_valid_q <= 1'b1;
      hold_last_q  <= cap_last;
    end
  end

  always_ff @(posedge clk) begin
    out_valid_q <= port_rst_n & rst_n & (out_valid_q & !fab_rd_ready | hold_valid_q | cap_take);
  end

  always_ff @(posedge clk) begin
    if (!out_valid_q | fab_rd_ready) begin
      out_data_q <= hold_valid_q ? hold_data_q : cap_row_data;
    end else if (cap_take) begin
      hold_data_q <= cap_row_data;
    end
  end

  assign fab_rd_valid = out_valid_q;
  assign fab_rd_data  = out_data_q;
  assign fab_rd_last  = out_last_q;

  // The head's drain ends with the done pulse, one cycle after the last row's handshake, so that
  // fab_rd_ready reaches no more than the port, skid and done registers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= pop & out_last_q;
    end
  end

  assign drain_finish = done;

  // STICKY ERRORS AND STATUS
  // error_clear is sampled at each head start, like the rest of the configuration.
  logic                 error_clear_q;
  logic                 order_error_q;
  logic                 table_error_q;
  logic                 addr_error_q;
  logic [15:0]          heads_done_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_clear_q <= 1'b0;
      order_error_q <= 1'b0;
      table_error_q <= 1'b0;
      addr_error_q  <= 1'b0;
      heads_done_q  <= '0;
    end else begin
      if (head_start) begin
        error_clear_q <= cfg_error_clear;
      end
      order_error_q <= !error_clear_q & (order_error_q | order_error_set);
      table_error_q <= !error_clear_q & (table_error_q | table_error_set);
      addr_error_q  <= !error_clear_q & (addr_error_q | take_error);
      heads_done_q  <= heads_done_q + 16'(drain_finish);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= {heads_done_q, 10'd0, qkv_busy_q, |head_active_q, addr_error_q, table_error_q, order_error_q};
    end
  end

endmodule
