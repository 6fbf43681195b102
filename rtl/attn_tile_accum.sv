// Probability times value into sixteen accumulators and the softmax sum, rescaled when the maximum rises.
module attn_tile_accum
  import attn_pkg::*;
(
  input  logic                            core_clk,
  input  logic [DIM/2:0][P_W-1:0]         probability,   // stage 21 copies
  input  logic [DIM/4-1:0][SHIFT_W-1:0]   rescale,       // stage 21, one copy per four accumulators
  input  logic [DIM/4-1:0]                pass_first,    // stage 21 mark, one copy per four accumulators
  input  logic [ROW_W-1:0]                value_low,     // tile input register, aligned with stage 21
  input  logic [ROW_W-1:0]                value_high,    // second copy of the same register
  output logic [DIM-1:0][ACC_W-1:0]       acc_next,
  output logic [SUM_W-1:0]                sum_next
);

  localparam int DIGITS     = 4;                         // radix-4 digits of an INT8 value
  localparam int PP_W       = P_W + 2;                   // partial product row, up to 2p with its sign
  localparam int LOW_BITS   = PP_W / 2;                  // row bits taken from the low copy of V
  localparam int SLICE_W    = 10;                        // accumulator bits per control copy
  localparam int ACC_SLICES = (ACC_W + SLICE_W - 1) / SLICE_W;
  localparam int SUM_SLICES = (SUM_W + SLICE_W - 1) / SLICE_W;

  // BOOTH ROW
  // Digit j of V selects 0, p or 2p, inverted when it is negative. The low row bits take the digit from
  // the low copy of V and the others from the high copy. The sign bit of the row is inverted as well,
  // and SIGN_FIX below completes the sign extension of all rows at once.
  function automatic logic [PP_W-1:0] booth_row(input int j, input logic [7:0] element_low, input logic [7:0] element_high,
                                                input logic [P_W-1:0] multiplicand);
    logic [8:0]      digits_low;
    logic [8:0]      digits_high;
    logic [2:0]      digit;
    logic [PP_W:0]   padded;
    logic            one;
    logic            two;
    logic [PP_W-1:0] row;

    digits_low  = {element_low, 1'b0};
    digits_high = {element_high, 1'b0};
    padded      = {2'b00, multiplicand, 1'b0};
    for (int i = 0; i < PP_W - 1; i++) begin
      digit  = (i < LOW_BITS) ? digits_low[2*j +: 3] : digits_high[2*j +: 3];
      one    = digit[1] ^ digit[0];
      two    = (digit[2] & ~digit[1] & ~digit[0]) | (~digit[2] & digit[1] & digit[0]);
      row[i] = ((one & padded[i+1]) | (two & padded[i])) ^ digit[2];
    end
    row[PP_W-1] = ~digits_high[2*j+2];
    return row;
  endfunction

  function automatic logic [PV_W-1:0] sign_fix();
    logic [PV_W-1:0] fix;

    fix = '0;
    for (int j = 0; j < DIGITS; j++) begin
      fix = fix - (PV_W'(1) << (PP_W - 1 + 2 * j));
    end
    return fix;
  endfunction

  localparam logic [PV_W-1:0] SIGN_FIX = sign_fix();

  // PRODUCTS (stage 22)
  // p x v is written out as Booth rows rather than as a product, because the synthesized multiplier feeds
  // a whole row from one V bit. Each V element comes in two copies, one for each half of every row.
  logic signed [PV_W-1:0] product [DIM];
  logic [P_W-1:0]         probability_sum;

  for (genvar d = 0; d < DIM; d++) begin : g_product
    logic [DIGITS-1:0][PP_W-1:0] row;

    for (genvar j = 0; j < DIGITS; j++) begin : g_row
      assign row[j] = booth_row(j, value_low[8*d +: 8], value_high[8*d +: 8], probability[d/2]);
    end

    always_ff @(posedge core_clk) begin
      product[d] <= PV_W'(row[0]) + (PV_W'(row[1]) << 2) + (PV_W'(row[2]) << 4) + (PV_W'(row[3]) << 6) + SIGN_FIX
                  + PV_W'({value_low[8*d+7], 1'b0, value_low[8*d+5], 1'b0, value_low[8*d+3], 1'b0, value_low[8*d+1]});
    end
  end

  always_ff @(posedge core_clk) begin
    probability_sum <= probability[DIM/2];
  end

  // ACCUMULATOR CONTROLS (stage 22)
  // Every slice of ten bits of an accumulator, and of the sum, gets its own copy of the rescale amount
  // and of the pass-first clear. Accumulator d and sum slice s load from stage 21 copy d / 4 and s.
  logic [DIM-1:0][ACC_SLICES-1:0][SHIFT_W-1:0] rescale_copy;
  logic [DIM-1:0][ACC_SLICES-1:0]              clear_copy;
  logic [SUM_SLICES-1:0][SHIFT_W-1:0]          sum_rescale_copy;
  logic [SUM_SLICES-1:0]                       sum_clear_copy;

  for (genvar d = 0; d < DIM; d++) begin : g_control_copy
    for (genvar s = 0; s < ACC_SLICES; s++) begin : g_slice
      (* keep *)
      always_ff @(posedge core_clk) begin
        rescale_copy[d][s] <= rescale[d/4];
        clear_copy[d][s]   <= pass_first[d/4];
      end
    end
  end

  for (genvar s = 0; s < SUM_SLICES; s++) begin : g_sum_control_copy
    (* keep *)
    always_ff @(posedge core_clk) begin
      sum_rescale_copy[s] <= rescale[s];
      sum_clear_copy[s]   <= pass_first[s];
    end
  end

  // ACCUMULATORS (stage 23)
  // The shift and add close in one cycle, so that the next key's product can use the result. The shifter
  // is written out stage by stage, so that each slice takes its selects from its own copy.
  logic signed [ACC_W-1:0] acc [DIM];
  logic [SUM_W-1:0]        sum;

  for (genvar d = 0; d < DIM; d++) begin : g_accumulator
    logic [SHIFT_W:0][ACC_W-1:0] shifted;
    logic [ACC_W-1:0]            acc_kept;

    assign shifted[0] = acc[d];

    for (genvar k = 0; k < SHIFT_W; k++) begin : g_stage
      for (genvar i = 0; i < ACC_W; i++) begin : g_bit
        if (i + (1 << k) < ACC_W) begin : g_inside
          assign shifted[k+1][i] = rescale_copy[d][i/SLICE_W][k] ? shifted[k][i + (1 << k)] : shifted[k][i];
        end else begin : g_sign
          assign shifted[k+1][i] = rescale_copy[d][i/SLICE_W][k] ? shifted[k][ACC_W-1] : shifted[k][i];
        end
      end
    end

    for (genvar i = 0; i < ACC_W; i++) begin : g_clear
      assign acc_kept[i] = shifted[SHIFT_W][i] & ~clear_copy[d][i/SLICE_W];
    end

    assign acc_next[d] = acc_kept + ACC_W'(product[d]);

    always_ff @(posedge core_clk) begin
      acc[d] <= acc_next[d];
    end
  end

  logic [SHIFT_W:0][SUM_W-1:0] sum_shifted;
  logic [SUM_W-1:0]            sum_kept;

  assign sum_shifted[0] = sum;

  for (genvar k = 0; k < SHIFT_W; k++) begin : g_sum_stage
    for (genvar i = 0; i < SUM_W; i++) begin : g_bit
      if (i + (1 << k) < SUM_W) begin : g_inside
        assign sum_shifted[k+1][i] = sum_rescale_copy[i/SLICE_W][k] ? sum_shifted[k][i + (1 << k)] : sum_shifted[k][i];
      end else begin : g_zero
        assign sum_shifted[k+1][i] = sum_shifted[k][i] & ~sum_rescale_copy[i/SLICE_W][k];
      end
    end
  end

  for (genvar i = 0; i < SUM_W; i++) begin : g_sum_clear
    assign sum_kept[i] = sum_shifted[SHIFT_W][i] & ~sum_clear_copy[i/SLICE_W];
  end

  assign sum_next = sum_kept + SUM_W'(probability_sum);

  always_ff @(posedge core_clk) begin
    sum <= sum_next;
  end

endmodule
