// Score times the head scale, to base-2 fixed point with eight fraction bits.
module attn_tile_scale
  import attn_pkg::*;
(
  input  logic                      core_clk,
  input  logic signed [SCORE_W-1:0] score,         // stage 8
  input  logic [SCALE_W-1:0]        scale_active,
  input  logic                      pass_first,    // stage 7 mark
  output logic signed [T_W-1:0]     scaled         // stage 10
);

  localparam int HALF_W    = SCALE_W / 2;
  localparam int PARTIAL_W = SCORE_W + HALF_W;
  localparam int FULL_W    = SCORE_W + SCALE_W;

  // KEY SCALE
  // The scale changes as a pass's first key enters stage 8, so the last keys of the previous head
  // still leave with their own head's scale.
  logic [SCALE_W-1:0] scale;

  always_ff @(posedge core_clk) begin
    if (pass_first) begin
      scale <= scale_active;
    end
  end

  // PARTIAL PRODUCTS (stage 9)
  logic signed [PARTIAL_W-1:0] product_low;
  logic signed [PARTIAL_W-1:0] product_high;

  always_ff @(posedge core_clk) begin
    product_low  <= score * $signed({1'b0, scale[HALF_W-1:0]});
    product_high <= score * $signed({1'b0, scale[SCALE_W-1:HALF_W]});
  end

  // SUM AND SHIFT (stage 10)
  logic signed [FULL_W-1:0] product;

  assign product = (FULL_W'(product_high) <<< HALF_W) + FULL_W'(product_low);

  always_ff @(posedge core_clk) begin
    scaled <= T_W'(product >>> SCALE_SHIFT);
  end

endmodule
