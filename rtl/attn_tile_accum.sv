// Probability times value into sixteen accumulators and the softmax sum, rescaled when the maximum rises.
module attn_tile_accum
  import attn_pkg::*;
(
  input  logic                      core_clk,
  input  logic [DIM/2:0][P_W-1:0]   probability,   // stage 21 copies
  input  logic [SHIFT_W-1:0]        rescale,       // stage 21
  input  logic                      pass_first,    // stage 21 mark
  input  logic [ROW_W-1:0]          value,         // tile input register, aligned with stage 21
  output logic [DIM-1:0][ACC_W-1:0] acc_next,
  output logic [SUM_W-1:0]          sum_next
);

  // PRODUCTS (stage 22)
  logic signed [PV_W-1:0] product [DIM];
  logic [P_W-1:0]         probability_sum;

  for (genvar d = 0; d < DIM; d++) begin : g_product
    always_ff @(posedge core_clk) begin
      product[d] <= $signed({1'b0, probability[d/2]}) * $signed(value[8*d +: 8]);
    end
  end

  always_ff @(posedge core_clk) begin
    probability_sum <= probability[DIM/2];
  end

  // ACCUMULATOR CONTROLS (stage 22)
  // Each accumulator and the sum get their own copy of the rescale amount and of the pass-first
  // clear, because every bit of them reaches all 28 bits of the shifter.
  logic [DIM:0][SHIFT_W-1:0] rescale_copy;
  logic [DIM:0]              clear_copy;

  for (genvar c = 0; c <= DIM; c++) begin : g_control_copy
    (* keep *)
    always_ff @(posedge core_clk) begin
      rescale_copy[c] <= rescale;
      clear_copy[c]   <= pass_first;
    end
  end

  // ACCUMULATORS (stage 23)
  // The shift and add close in one cycle, so that the next key's product can use the result.
  logic signed [ACC_W-1:0] acc [DIM];
  logic [SUM_W-1:0]        sum;

  for (genvar d = 0; d < DIM; d++) begin : g_accumulator
    logic signed [ACC_W-1:0] acc_shifted;
    logic signed [ACC_W-1:0] acc_kept;

    assign acc_shifted = acc[d] >>> rescale_copy[d];
    assign acc_kept    = clear_copy[d] ? '0 : acc_shifted;
    assign acc_next[d] = acc_kept + ACC_W'(product[d]);

    always_ff @(posedge core_clk) begin
      acc[d] <= acc_next[d];
    end
  end

  logic [SUM_W-1:0] sum_kept;

  assign sum_kept = clear_copy[DIM] ? '0 : sum >> rescale_copy[DIM];
  assign sum_next = sum_kept + SUM_W'(probability_sum);

  always_ff @(posedge core_clk) begin
    sum <= sum_next;
  end

endmodule
