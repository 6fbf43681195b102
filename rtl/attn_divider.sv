// Four pipelined restoring dividers that share one softmax sum, rounding to nearest even.
module attn_divider
  import attn_pkg::*;
(
  input  logic                      clk,
  input  logic [3:0][ACC_W-1:0]     acc,        // select register
  input  logic [SUM_W-1:0]          sum,
  output logic [3:0][7:0]           quotient    // five edges later, before the output register
);

  // The quotient magnitude |acc| / sum stays below 129, so eight quotient bits and an overflow
  // compare against 256 * sum are enough. Each stage resolves two bits on the slice of the
  // remainder that can still be nonzero.
  localparam int PART_W = SUM_W + 1;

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
  logic [SUM_W-1:0]       a_sum_q;
  logic [SUM_W-1:0]       b_sum_q;
  logic [SUM_W-1:0]       c_sum_q;
  logic [SUM_W-1:0]       d_sum_q;
  logic [SUM_W-1:0]       e_sum_q;

  always_ff @(posedge clk) begin
    a_sum_q <= sum;
    b_sum_q <= a_sum_q;
    c_sum_q <= b_sum_q;
    d_sum_q <= c_sum_q;
    e_sum_q <= d_sum_q;
  end

  // QUOTIENT PIPELINES
  logic [3:0][SUM_W-1:0]  e_rem_q;
  logic [3:0][7:0]        e_quot_q;
  logic [3:0]             e_over_q;
  logic [3:0]             e_sign_q;

  for (genvar i = 0; i < 4; i++) begin : g_lane
    logic [ACC_W-1:0]   a_magnitude_q;
    logic               a_sign_q;
    logic [SUM_W+5:0]   b_rem_q;
    logic [1:0]         b_quot_q;
    logic               b_over_q;
    logic               b_sign_q;
    logic [SUM_W+3:0]   c_rem_q;
    logic [3:0]         c_quot_q;
    logic               c_over_q;
    logic               c_sign_q;
    logic [SUM_W+1:0]   d_rem_q;
    logic [5:0]         d_quot_q;
    logic               d_over_q;
    logic               d_sign_q;
    logic [ACC_W:0]     step7;
    logic [ACC_W:0]     step6;
    logic [ACC_W:0]     step5;
    logic [ACC_W:0]     step4;
    logic [ACC_W:0]     step3;
    logic [ACC_W:0]     step2;
    logic [ACC_W:0]     step1;
    logic [ACC_W:0]     step0;

    // Magnitude (stage A)
    always_ff @(posedge clk) begin
      a_sign_q      <= acc[i][ACC_W-1];
      a_magnitude_q <= acc[i][ACC_W-1] ? ACC_W'(-acc[i]) : acc[i];
    end

    // Overflow, bits 7 and 6 (stage B)
    assign step7 = divide_step(a_magnitude_q, a_sum_q, 5'd7);
    assign step6 = divide_step(step7[ACC_W-1:0], a_sum_q, 5'd6);

    always_ff @(posedge clk) begin
      b_over_q <= a_magnitude_q[ACC_W-1:8] >= a_sum_q;
      b_quot_q <= {step7[ACC_W], step6[ACC_W]};
      b_rem_q  <= step6[SUM_W+5:0];
      b_sign_q <= a_sign_q;
    end

    // Bits 5 and 4 (stage C)
    assign step5 = divide_step(ACC_W'(b_rem_q), b_sum_q, 5'd5);
    assign step4 = divide_step(step5[ACC_W-1:0], b_sum_q, 5'd4);

    always_ff @(posedge clk) begin
      c_quot_q <= {b_quot_q, step5[ACC_W], step4[ACC_W]};
      c_rem_q  <= step4[SUM_W+3:0];
      c_over_q <= b_over_q;
      c_sign_q <= b_sign_q;
    end

    // Bits 3 and 2 (stage D)
    assign step3 = divide_step(ACC_W'(c_rem_q), c_sum_q, 5'd3);
    assign step2 = divide_step(step3[ACC_W-1:0], c_sum_q, 5'd2);

    always_ff @(posedge clk) begin
      d_quot_q <= {c_quot_q, step3[ACC_W], step2[ACC_W]};
      d_rem_q  <= step2[SUM_W+1:0];
      d_over_q <= c_over_q;
      d_sign_q <= c_sign_q;
    end

    // Bits 1 and 0 (stage E)
    assign step1 = divide_step(ACC_W'(d_rem_q), d_sum_q, 5'd1);
    assign step0 = divide_step(step1[ACC_W-1:0], d_sum_q, 5'd0);

    always_ff @(posedge clk) begin
      e_quot_q[i] <= {d_quot_q, step1[ACC_W], step0[ACC_W]};
      e_rem_q[i]  <= step0[SUM_W-1:0];
      e_over_q[i] <= d_over_q;
      e_sign_q[i] <= d_sign_q;
    end
  end

  // ROUND, SIGN AND SATURATE
  // The clamp to [-128, 127] is kept although the bound on the quotient keeps it from acting.
  for (genvar i = 0; i < 4; i++) begin : g_round
    logic [SUM_W:0] twice;
    logic           round_up;
    logic [8:0]     rounded;

    assign twice    = {e_rem_q[i], 1'b0};
    assign round_up = (twice > {1'b0, e_sum_q}) | ((twice == {1'b0, e_sum_q}) & e_quot_q[i][0]);
    assign rounded  = {1'b0, e_quot_q[i]} + 9'(round_up);

    always_comb begin
      if (e_sign_q[i]) begin
        quotient[i] = (e_over_q[i] | (rounded > 9'd128)) ? 8'h80 : 8'(-rounded);
      end else begin
        quotient[i] = (e_over_q[i] | (rounded > 9'd127)) ? 8'h7f : rounded[7:0];
      end
    end
  end

endmodule
