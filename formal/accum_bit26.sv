// Accumulator 2 of the tile against a mutant of its shift, at each update with at most PRODUCTS products since a clear.
module accum_bit26
  import attn_pkg::*;
#(
  parameter int PRODUCTS = PATCH
)
(
  input  logic                           core_clk,
  input  logic [DIM/2:0][P_W-1:0]        probability,
  input  logic [DIM/4-1:0][SHIFT_W-1:0]  rescale,
  input  logic [DIM/4-1:0]               pass_first,
  input  logic [ROW_W-1:0]               value_low,
  input  logic [ROW_W-1:0]               value_high
);

  localparam int LANE    = 2;
  localparam int SLICES  = (ACC_W + 9) / 10;
  localparam int COUNT_W = 8;

  logic [DIM-1:0][ACC_W-1:0] acc_next_design;
  logic [DIM-1:0][ACC_W-1:0] acc_next_mutant;
  logic [SUM_W-1:0]          sum_next_design;
  logic [SUM_W-1:0]          sum_next_mutant;

  attn_tile_accum u_design (
    .core_clk    (core_clk),
    .probability (probability),
    .rescale     (rescale),
    .pass_first  (pass_first),
    .value_low   (value_low),
    .value_high  (value_high),
    .acc_next    (acc_next_design),
    .sum_next    (sum_next_design)
  );

  attn_tile_accum_mutant u_mutant (
    .core_clk    (core_clk),
    .probability (probability),
    .rescale     (rescale),
    .pass_first  (pass_first),
    .value_low   (value_low),
    .value_high  (value_high),
    .acc_next    (acc_next_mutant),
    .sum_next    (sum_next_mutant)
  );

  // PRODUCT COUNT
  // Products held in accumulator 2 since its last clear, saturated. The count starts unknown, and a clear
  // counts from the second cycle on, when every copy of the controls has been loaded once.
  logic               ready;
  logic               clear;
  logic [COUNT_W-1:0] count;
  logic [COUNT_W-1:0] count_next;

  initial ready = 1'b0;
  initial count = '1;

  assign clear      = &u_design.clear_copy[LANE];
  assign count_next = (ready & clear) ? COUNT_W'(1) : ((count == '1) ? count : count + COUNT_W'(1));

  always_ff @(posedge core_clk) begin
    ready <= 1'b1;
    count <= count_next;
  end

  // BOUND
  // n products of 21 signed bits lie in [-n x 2^20, n x (2^20 - 1)].
  logic signed [35:0] acc_value;
  logic signed [35:0] acc_low;
  logic signed [35:0] acc_high;

  assign acc_value = 36'(signed'(u_design.acc[LANE]));
  assign acc_low   = -(36'(count) <<< 20);
  assign acc_high  = 36'(count) * 36'((1 << 20) - 1);

  // CHECKS
  always_comb begin
    if (!ready) begin
      start_count: assert (count == '1);
    end else begin
      same_product: assert (u_design.product[LANE] == u_mutant.product[LANE]);
      same_rescale: assert (u_design.rescale_copy[LANE] == u_mutant.rescale_copy[LANE]);
      same_clear:   assert (u_design.clear_copy[LANE] == u_mutant.clear_copy[LANE]);
      rescale_copies: assert (u_design.rescale_copy[LANE] == {SLICES{u_design.rescale_copy[LANE][0]}});
      clear_copies:   assert (u_design.clear_copy[LANE] == {SLICES{u_design.clear_copy[LANE][0]}});
      if (count <= COUNT_W'(PRODUCTS)) begin
        same_acc:  assert (u_design.acc[LANE] == u_mutant.acc[LANE]);
        acc_bound: assert (acc_value >= acc_low && acc_value <= acc_high);
      end
      if (count_next <= COUNT_W'(PRODUCTS)) begin
        same_acc_next: assert (acc_next_design[LANE] == acc_next_mutant[LANE]);
      end
    end
  end

endmodule
