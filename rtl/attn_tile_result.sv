// Result hold register of the tile, read out four accumulators and the sum per beat.
module attn_tile_result
  import attn_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      scan_en,
  input  logic                      hold_load,     // stage 22 mark of a pass's last key
  input  logic [DIM-1:0][ACC_W-1:0] acc_next,
  input  logic [SUM_W-1:0]          sum_next,
  input  logic [1:0]                res_beat,
  output logic [4*ACC_W-1:0]        res_acc,
  output logic [SUM_W-1:0]          res_sum
);

  localparam int BEATS = DIM / 4;

  // HOLD REGISTER
  // It loads with the accumulators on the last key's update and keeps the pass's result for the
  // next 64 cycles while the top reads it.
  logic                      hold_clock;
  logic [DIM-1:0][ACC_W-1:0] hold_acc;
  logic [SUM_W-1:0]          hold_sum;

  attn_clock_gate u_hold_gate (
    .clock       (core_clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clock (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    hold_acc <= acc_next;
    hold_sum <= sum_next;
  end

  // BEAT SELECT
  // The beat is decoded once behind its input register, and each output position gets its own copy of the
  // one-hot select.
  logic [1:0]                  beat;
  logic [3:0][BEATS-1:0]       select;

  always_ff @(posedge core_clk) begin
    beat <= res_beat;
  end

  for (genvar i = 0; i < 4; i++) begin : g_select
    for (genvar b = 0; b < BEATS; b++) begin : g_beat
      (* keep *)
      always_ff @(posedge core_clk) begin
        select[i][b] <= (beat == 2'(b));
      end
    end
  end

  // OUTPUT REGISTERS
  logic [ACC_W-1:0] beat_acc [4];

  for (genvar i = 0; i < 4; i++) begin : g_output
    always_comb begin
      beat_acc[i] = '0;
      for (int b = 0; b < BEATS; b++) begin
        if (select[i][b]) begin
          beat_acc[i] = beat_acc[i] | hold_acc[4*b+i];
        end
      end
    end

    always_ff @(posedge core_clk) begin
      res_acc[ACC_W*i +: ACC_W] <= beat_acc[i];
    end
  end

  always_ff @(posedge core_clk) begin
    res_sum <= hold_sum;
  end

endmodule
