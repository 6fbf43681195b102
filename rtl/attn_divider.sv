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

  // MAGNITUDE (stage A)
  logic [3:0][ACC_W-1:0]  a_magnitude_q;
  logic [3:0]             a_sign_q;
  logic [SUM_W-1:0]       a_sum_q;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      a_sign_q[i]      <= acc[i][ACC_W-1];
      a_magnitude_q[i] <= acc[i][ACC_W-1] ? ACC_W'(-acc[i]) : acc[i];
    end
    a_sum_q <= sum;
  end

  // OVERFLOW, BITS 7 AND 6 (stage B)
  logic [3:0][SUM_W+5:0]  b_rem_q;
  logic [3:0][1:0]        b_quot_q;
  logic [3:0]             b_over_q;
  logic [3:0]             b_sign_q;
  logic [SUM_W-1:0]       b_sum_q;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      logic [ACC_W:0] step7;
      logic [ACC_W:0] step6;
      step7 = divide_step(a_magnitude_q[i], a_sum_q, 7);
      step6 = divide_step(step7[ACC_W-1:0], a_sum_q, 6);
      b_over_q[i] <= a_magnitude_q[i][ACC_W-1:8] >= a_sum_q;
      b_quot_q[i] <= {step7[ACC_W], step6[ACC_W]};
      b_rem_q[i]  <= step6[SUM_W+5:0];
      b_sign_q[i] <= a_sign_q[i];
    end
    b_sum_q <= a_sum_q;
  end

  // BITS 5 AND 4 (stage C)
  logic [3:0][SUM_W+3:0]  c_rem_q;
  logic [3:0][3:0]        c_quot_q;
  logic [3:0]             c_over_q;
  logic [3:0]             c_sign_q;
  logic [SUM_W-1:0]       c_sum_q;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      logic [ACC_W:0] step5;
      logic [ACC_W:0] step4;
      step5 = divide_step(ACC_W'(b_rem_q[i]), b_sum_q, 5);
      step4 = divide_step(step5[ACC_W-1:0], b_sum_q, 4);
      c_quot_q[i] <= {b_quot_q[i], step5[ACC_W], step4[ACC_W]};
      c_rem_q[i]  <= step4[SUM_W+3:0];
      c_over_q[i] <= b_over_q[i];
      c_sign_q[i] <= b_sign_q[i];
    end
    c_sum_q <= b_sum_q;
  end

  // BITS 3 AND 2 (stage D)
  logic [3:0][SUM_W+1:0]  d_rem_q;
  logic [3:0][5:0]        d_quot_q;
  logic [3:0]             d_over_q;
  logic [3:0]             d_sign_q;
  logic [SUM_W-1:0]       d_sum_q;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      logic [ACC_W:0] step3;
      logic [ACC_W:0] step2;
      step3 = divide_step(ACC_W'(c_rem_q[i]), c_sum_q, 3);
      step2 = divide_step(step3[ACC_W-1:0], c_sum_q, 2);
      d_quot_q[i] <= {c_quot_q[i], step3[ACC_W], step2[ACC_W]};
      d_rem_q[i]  <= step2[SUM_W+1:0];
      d_over_q[i] <= c_over_q[i];
      d_sign_q[i] <= c_sign_q[i];
    end
    d_sum_q <= c_sum_q;
  end

  // BITS 1 AND 0 (stage E)
  logic [3:0][SUM_W-1:0]  e_rem_q;
  logic [3:0][7:0]        e_quot_q;
  logic [3:0]             e_over_q;
  logic [3:0]             e_sign_q;
  logic [SUM_W-1:0]       e_sum_q;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      logic [ACC_W:0] step1;
      logic [ACC_W:0] step0;
      step1 = divide_step(ACC_W'(d_rem_q[i]), d_sum_q, 1);
      step0 = divide_step(step1[ACC_W-1:0], d_sum_q, 0);
      e_quot_q[i] <= {d_quot_q[i], step1[ACC_W], step0[ACC_W]};
      e_rem_q[i]  <= step0[SUM_W-1:0];
      e_over_q[i] <= d_over_q[i];
      e_sign_q[i] <= d_sign_q[i];
    end
    e_sum_q <= d_sum_q;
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
