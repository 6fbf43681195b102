// Score times the head scale, to base-2 fixed point with eight fraction bits.
module attn_tile_scale
  import attn_pkg::*;
(
  input  logic                      core_clk,
  input  logic signed [SCORE_W-1:0] score,         // stage 8
  input  logic [SCALE_W-1:0]        scale_active,
  input  logic [2:0]                pass_first,    // stage 7 mark, one copy per copy of the scale
  output logic signed [T_W-1:0]     scaled         // stage 10
);

  localparam int COPIES    = $bits(pass_first);
  localparam int HALF_W    = SCALE_W / 2;
  localparam int PARTIAL_W = SCORE_W + HALF_W;
  localparam int FULL_W    = SCORE_W + SCALE_W;
  localparam int DIGITS    = HALF_W / 2 + 1;         // radix-4 digits of a half, with its top bit carried out
  localparam int PP_W      = SCORE_W + 1;            // partial product row, up to twice the score
  localparam int SLICE_W   = (PP_W + COPIES - 1) / COPIES;

  // KEY SCALE
  // The scale changes as a pass's first key enters stage 8, so the last keys of the previous head
  // still leave with their own head's scale. It is held in three copies, one for each slice of the
  // partial product rows.
  logic [COPIES-1:0][SCALE_W-1:0] scale;

  for (genvar c = 0; c < COPIES; c++) begin : g_scale
    (* keep *)
    always_ff @(posedge core_clk) begin
      if (pass_first[c]) begin
        scale[c] <= scale_active;
      end
    end
  end

  // BOOTH ROW
  // Digit j of a scale half selects 0, s or 2s, inverted when it is negative. Row bits of slice c take
  // the digit from scale copy c. The sign bit of the row is inverted as well, and SIGN_FIX below
  // completes the sign extension of all rows at once.
  function automatic logic [PP_W-1:0] booth_row(input int j, input int h, input logic [COPIES*SCALE_W-1:0] scale_copy,
                                                input logic [SCORE_W-1:0] multiplicand);
    logic [2*DIGITS:0] digits;
    logic [PP_W:0]     padded;
    logic              one;
    logic              two;
    logic [PP_W-1:0]   row;

    padded = {multiplicand[SCORE_W-1], multiplicand, 1'b0};
    for (int i = 0; i < PP_W; i++) begin
      digits = {2'b00, scale_copy[SCALE_W*(i / SLICE_W) + HALF_W*h +: HALF_W], 1'b0};
      one    = digits[2*j+1] ^ digits[2*j];
      two    = (digits[2*j+2] & ~digits[2*j+1] & ~digits[2*j]) | (~digits[2*j+2] & digits[2*j+1] & digits[2*j]);
      row[i] = ((one & padded[i+1]) | (two & padded[i])) ^ digits[2*j+2];
    end
    row[PP_W-1] = ~row[PP_W-1];
    return row;
  endfunction

  function automatic logic [PARTIAL_W-1:0] sign_fix();
    logic [PARTIAL_W-1:0] fix;

    fix = '0;
    for (int j = 0; j < DIGITS; j++) begin
      fix = fix - (PARTIAL_W'(1) << (PP_W - 1 + 2 * j));
    end
    return fix;
  endfunction

  localparam logic [PARTIAL_W-1:0] SIGN_FIX = sign_fix();

  // PARTIAL PRODUCTS (stage 9)
  // Both products are written out as Booth rows rather than as products, because the synthesized
  // multiplier feeds a whole row from one scale bit. Slice c of every row takes its digits from scale
  // copy c.
  logic signed [PARTIAL_W-1:0] product_low;
  logic signed [PARTIAL_W-1:0] product_high;
  logic [PARTIAL_W-1:0]        half_product [2];

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic [DIGITS-1:0][PP_W-1:0] row;

    for (genvar j = 0; j < DIGITS; j++) begin : g_row
      assign row[j] = booth_row(j, h, scale, score);
    end

    assign half_product[h] = PARTIAL_W'(row[0]) + (PARTIAL_W'(row[1]) << 2) + (PARTIAL_W'(row[2]) << 4)
                           + (PARTIAL_W'(row[3]) << 6) + SIGN_FIX
                           + PARTIAL_W'({scale[0][HALF_W*h+5], 1'b0, scale[0][HALF_W*h+3], 1'b0, scale[0][HALF_W*h+1]});
  end

  always_ff @(posedge core_clk) begin
    product_low  <= half_product[0];
    product_high <= half_product[1];
  end

  // SUM AND SHIFT (stage 10)
  logic signed [FULL_W-1:0] product;

  assign product = (FULL_W'(product_high) <<< HALF_W) + FULL_W'(product_low);

  always_ff @(posedge core_clk) begin
    scaled <= T_W'(product >>> SCALE_SHIFT);
  end

endmodule
