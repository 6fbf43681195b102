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

  always_comb begin
    row_acc = '0;
    row_sum = '0;
    for (int l = 0; l < 4; l++) begin
      for (int w = 0; w < 4; w++) begin
        row_acc[w] = row_acc[w] | (res_acc[l][w*ACC_W +: ACC_W] & {ACC_W{select[l][w]}});
      end
      row_sum = row_sum | (res_sum[l] & {SUM_W{select[l][4]}});
    end
  end

endmodule
