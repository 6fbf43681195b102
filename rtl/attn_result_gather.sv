// Lane select and merge of the result words from the four tiles of one row.
module attn_result_gather
  import attn_pkg::*;
(
  input  logic [3:0][4*ACC_W-1:0] res_acc,
  input  logic [3:0][SUM_W-1:0]   res_sum,
  input  logic [3:0][4:0]         select,      // per lane: four result words, then the sum
  output logic [3:0][ACC_W-1:0]   row_acc,
  output logic [SUM_W-1:0]        row_sum
);

  // Each lane's words, masked by its select bits. Constant indices only, so that every simulator in use
  // elaborates the selects.
  logic [3:0][3:0][ACC_W-1:0] acc_masked;
  logic [3:0][SUM_W-1:0]      sum_masked;

  for (genvar l = 0; l < 4; l++) begin : g_lane
    for (genvar w = 0; w < 4; w++) begin : g_word
      assign acc_masked[l][w] = res_acc[l][w*ACC_W +: ACC_W] & {ACC_W{select[l][w]}};
    end
    assign sum_masked[l] = res_sum[l] & {SUM_W{select[l][4]}};
  end

  for (genvar w = 0; w < 4; w++) begin : g_merge
    assign row_acc[w] = acc_masked[0][w] | acc_masked[1][w] | acc_masked[2][w] | acc_masked[3][w];
  end
  assign row_sum = sum_masked[0] | sum_masked[1] | sum_masked[2] | sum_masked[3];

endmodule
