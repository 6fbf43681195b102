// Base-2 exponent of the scaled score less the group maximum, by table and linear interpolation.
module attn_tile_exp2
  import attn_pkg::*;
(
  input  logic                           core_clk,
  input  logic signed [T_W-1:0]          scaled,          // stage 18
  input  logic [3:0]                     slope_index,     // stage 18, copy of the table index bits of scaled
  input  logic                           group_first,     // stage 18 mark
  input  logic signed [MAX_W-1:0]        max_group,
  input  logic [SHIFT_W-1:0]             rescale_group,
  output logic [DIM/2:0][P_W-1:0]        probability,     // stage 21, one copy per two products and one for the sum
  output logic [DIM/4-1:0][SHIFT_W-1:0]  rescale          // stage 21 copies, zero except at a group's first key
);

  localparam int SLOPE_W = 9;

  // SPLIT
  // The integer distance below the maximum becomes the shift of p, saturated at 31.
  logic [MAX_W-1:0] distance;
  logic [3:0]       index;
  logic [3:0]       step;

  assign distance = max_group - scaled[T_W-1:TFRAC];
  assign index    = scaled[TFRAC-1:TFRAC-4];
  assign step     = scaled[TFRAC-5:0];

  // TABLE
  // Entry i is 4096 * 2^(i/16) rounded, with the step to the next entry (8192 after the last). The step
  // column reads its own copy of the index.
  logic [P_W-1:0]     base;
  logic [SLOPE_W-1:0] slope;

  always_comb begin
    case (index)
      4'd0:    base = 13'd4096;
      4'd1:    base = 13'd4277;
      4'd2:    base = 13'd4467;
      4'd3:    base = 13'd4664;
      4'd4:    base = 13'd4871;
      4'd5:    base = 13'd5087;
      4'd6:    base = 13'd5312;
      4'd7:    base = 13'd5547;
      4'd8:    base = 13'd5793;
      4'd9:    base = 13'd6049;
      4'd10:   base = 13'd6317;
      4'd11:   base = 13'd6597;
      4'd12:   base = 13'd6889;
      4'd13:   base = 13'd7194;
      4'd14:   base = 13'd7512;
      default: base = 13'd7845;
    endcase
  end

  always_comb begin
    case (slope_index)
      4'd0:    slope = 9'd181;
      4'd1:    slope = 9'd190;
      4'd2:    slope = 9'd197;
      4'd3:    slope = 9'd207;
      4'd4:    slope = 9'd216;
      4'd5:    slope = 9'd225;
      4'd6:    slope = 9'd235;
      4'd7:    slope = 9'd246;
      4'd8:    slope = 9'd256;
      4'd9:    slope = 9'd268;
      4'd10:   slope = 9'd280;
      4'd11:   slope = 9'd292;
      4'd12:   slope = 9'd305;
      4'd13:   slope = 9'd318;
      4'd14:   slope = 9'd333;
      default: slope = 9'd347;
    endcase
  end

  // TABLE READ AND INTERPOLATION PRODUCT (stage 19)
  // The product is truncated, so the interpolated value stays below 8192 and p never wraps.
  logic [SLOPE_W+3:0]   slope_step;
  logic [SHIFT_W-1:0]   shift_19;
  logic [P_W-1:0]       base_19;
  logic [SLOPE_W-1:0]   fraction_19;
  logic [SHIFT_W-1:0]   rescale_19;

  assign slope_step = slope * step;

  always_ff @(posedge core_clk) begin
    shift_19    <= (|distance[MAX_W-1:SHIFT_W]) ? '1 : distance[SHIFT_W-1:0];
    base_19     <= base;
    fraction_19 <= SLOPE_W'(slope_step >> 4);
    rescale_19  <= group_first ? rescale_group : '0;
  end

  // INTERPOLATION SUM (stage 20)
  logic [P_W-1:0]     value_20;
  logic [SHIFT_W-1:0] shift_20;
  logic [SHIFT_W-1:0] rescale_20;

  always_ff @(posedge core_clk) begin
    value_20   <= base_19 + P_W'(fraction_19);
    shift_20   <= shift_19;
    rescale_20 <= rescale_19;
  end

  // SHIFT TO P (stage 21)
  // p is shifted once and registered in copies, so that no copy drives more than two multipliers.
  logic [P_W-1:0] probability_next;

  assign probability_next = value_20 >> shift_20;

  for (genvar c = 0; c <= DIM/2; c++) begin : g_probability
    (* keep *)
    always_ff @(posedge core_clk) begin
      probability[c] <= probability_next;
    end
  end

  // Each copy of the rescale amount feeds the control copies of four accumulators.
  for (genvar c = 0; c < DIM/4; c++) begin : g_rescale
    (* keep *)
    always_ff @(posedge core_clk) begin
      rescale[c] <= rescale_20;
    end
  end

endmodule
