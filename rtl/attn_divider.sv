// Four pipelined restoring dividers that share one softmax sum, rounding to nearest even.
module attn_divider
  import attn_pkg::*;
(
  input  logic                      clk,
  input  logic [3:0][ACC_W-1:0]     acc,        // select register
  input  logic [SUM_W-1:0]          sum,
  output logic [3:0][7:0]           quotient    // DIV_STAGES edges later, before the output register
);

  // A magnitude of at least 128 * sum saturates either way, to 127 or to -128, so seven quotient
  // bits and that overflow compare give every result exactly. Each stage resolves one bit on the
  // slice of the remainder that can still be nonzero, one subtraction per cycle. The sign is
  // applied after rounding the magnitude, which is the same as rounding the signed quotient
  // because ties go to even.
  localparam int PART_W     = SUM_W + 1;
  localparam int DIV_STAGES = 8;

  function automatic logic [ACC_W:0] divide_step(input logic [ACC_W-1:0] remainder,
                                                 input logic [SUM_W-1:0] divisor,
                                                 input logic [4:0]      position);
    logic [PART_W-1:0] part;
    logic [PART_W:0]   difference;
    logic [ACC_W-1:0]  result;
    part       = remainder[position +: PART_W];
    difference = {1'b0, part} - {2'b00, divisor};
    result     = remainder;
    if (!difference[PART_W]) begin
      result[position +: PART_W] = difference[PART_W-1:0];
    end
    return {!difference[PART_W], result};
  endfunction

  // SUM PIPELINE
  logic [SUM_W-1:0]       sum_q [DIV_STAGES];

  always_ff @(posedge clk) begin
    sum_q[0] <= sum;
    for (int s = 1; s < DIV_STAGES; s++) begin
      sum_q[s] <= sum_q[s-1];
    end
  end

  // QUOTIENT PIPELINES
  // Stage A forms the magnitude, stage B the overflow compare and quotient bit 6, and each later
  // stage one more bit, down to bit 0 in stage H.
  for (genvar i = 0; i < 4; i++) begin : g_lane
    logic [ACC_W-1:0]   magnitude_q;
    logic [DIV_STAGES-1:0] sign_q;
    logic [DIV_STAGES-1:1] over_q;
    logic [6:0]         quot_q [1:DIV_STAGES-1];
    logic [ACC_W-1:0]   rem_q  [1:DIV_STAGES-1];
    logic [ACC_W:0]     step   [1:DIV_STAGES-1];

    always_ff @(posedge clk) begin
      sign_q[0]   <= acc[i][ACC_W-1];
      magnitude_q <= acc[i][ACC_W-1] ? ACC_W'(-acc[i]) : acc[i];
      for (int s = 1; s < DIV_STAGES; s++) begin
        sign_q[s] <= sign_q[s-1];
      end
    end

    assign step[1] = divide_step(magnitude_q, sum_q[0], 5'd6);

    always_ff @(posedge clk) begin
      over_q[1] <= magnitude_q[ACC_W-1:7] >= {1'b0, sum_q[0]};
      quot_q[1] <= {6'd0, step[1][ACC_W]};
      rem_q[1]  <= ACC_W'(step[1][SUM_W+5:0]);
    end

    for (genvar s = 2; s < DIV_STAGES; s++) begin : g_stage
      localparam int POSITION = DIV_STAGES - 1 - s;

      assign step[s] = divide_step(rem_q[s-1], sum_q[s-1], 5'(POSITION));

      // After bit b the remainder is below sum * 2^b, so only its low SUM_W + b bits are kept.
      always_ff @(posedge clk) begin
        over_q[s] <= over_q[s-1];
        quot_q[s] <= {quot_q[s-1][5:0], step[s][ACC_W]};
        rem_q[s]  <= ACC_W'(step[s][SUM_W+POSITION-1:0]);
      end
    end

    // Round, sign and saturate
    // A rounded magnitude of 128 saturates to 127 when positive and stays -128 when negative.
    logic [SUM_W:0]     twice;
    logic               round_up;
    logic [7:0]         rounded;

    assign twice    = {rem_q[DIV_STAGES-1][SUM_W-1:0], 1'b0};
    assign round_up = (twice > {1'b0, sum_q[DIV_STAGES-1]}) |
                      ((twice == {1'b0, sum_q[DIV_STAGES-1]}) & quot_q[DIV_STAGES-1][0]);
    assign rounded  = {1'b0, quot_q[DIV_STAGES-1]} + 8'(round_up);

    always_comb begin
      if (sign_q[DIV_STAGES-1]) begin
        quotient[i] = over_q[DIV_STAGES-1] ? 8'h80 : 8'(-rounded);
      end else begin
        quotient[i] = (over_q[DIV_STAGES-1] | rounded[7]) ? 8'h7f : rounded;
      end
    end
  end

endmodule
