// Score of the lane's query against one key: sixteen INT8 products and their sum.
module attn_tile_score
  import attn_pkg::*;
(
  input  logic                      core_clk,
  input  logic [ROW_W-1:0]          key,            // stage 5
  input  logic [ROW_W-1:0]          query_active,
  input  logic [ROW_W-1:0]          query_next,
  input  logic [DIM-1:0]            query_select,   // stage 5, one copy per dimension
  output logic signed [SCORE_W-1:0] score           // stage 8
);

  localparam int PRODUCT_W = 16;
  localparam int PARTIAL_W = PRODUCT_W + 2;

  // QUERY OPERAND
  // The first key of a pass meets the shadow query, which moves to the active register on the same edge.
  logic [ROW_W-1:0] query;

  for (genvar d = 0; d < DIM; d++) begin : g_query
    assign query[8*d +: 8] = query_select[d] ? query_next[8*d +: 8] : query_active[8*d +: 8];
  end

  // PRODUCTS (stage 6)
  logic signed [PRODUCT_W-1:0] product [DIM];

  for (genvar d = 0; d < DIM; d++) begin : g_product
    always_ff @(posedge core_clk) begin
      product[d] <= $signed(query[8*d +: 8]) * $signed(key[8*d +: 8]);
    end
  end

  // PARTIAL SUMS OF FOUR (stage 7)
  logic signed [PARTIAL_W-1:0] partial [DIM/4];

  for (genvar g = 0; g < DIM/4; g++) begin : g_partial
    always_ff @(posedge core_clk) begin
      partial[g] <= PARTIAL_W'(product[4*g]) + PARTIAL_W'(product[4*g+1])
                  + PARTIAL_W'(product[4*g+2]) + PARTIAL_W'(product[4*g+3]);
    end
  end

  // SCORE (stage 8)
  always_ff @(posedge core_clk) begin
    score <= SCORE_W'(partial[0]) + SCORE_W'(partial[1]) + SCORE_W'(partial[2]) + SCORE_W'(partial[3]);
  end

endmodule
