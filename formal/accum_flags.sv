// Two copies of the tile's accumulators: their flags as tile_state_flags forms them, from the flags of their inputs.
module accum_flags
  import attn_pkg::*;
(
  input  logic                           core_clk,
  input  logic [DIM/2:0][P_W-1:0]        design_probability,
  input  logic [DIM/2:0][P_W-1:0]        mutant_probability,
  input  logic [DIM/4-1:0][SHIFT_W-1:0]  design_rescale,
  input  logic [DIM/4-1:0][SHIFT_W-1:0]  mutant_rescale,
  input  logic [DIM/4-1:0]               design_pass_first,
  input  logic [DIM/4-1:0]               mutant_pass_first,
  input  logic [ROW_W-1:0]               value_low,         // input registers of the tile, merged between the two
  input  logic [ROW_W-1:0]               value_high,
  input  logic                           ok_probability,    // the flags of tile_state_flags for these inputs
  input  logic                           ok_rescale
);

  logic [DIM-1:0][ACC_W-1:0] design_acc_next;
  logic [DIM-1:0][ACC_W-1:0] mutant_acc_next;
  logic [SUM_W-1:0]          design_sum_next;
  logic [SUM_W-1:0]          mutant_sum_next;

  attn_tile_accum u_design (
    .core_clk (core_clk), .probability (design_probability), .rescale (design_rescale),
    .pass_first (design_pass_first), .value_low (value_low), .value_high (value_high),
    .acc_next (design_acc_next), .sum_next (design_sum_next)
  );

  attn_tile_accum u_mutant (
    .core_clk (core_clk), .probability (mutant_probability), .rescale (mutant_rescale),
    .pass_first (mutant_pass_first), .value_low (value_low), .value_high (value_high),
    .acc_next (mutant_acc_next), .sum_next (mutant_sum_next)
  );

  // ENVIRONMENT
  always_comb begin
    if (ok_probability) begin
      known_probability: assume (design_probability == mutant_probability);
    end
    if (ok_rescale) begin
      known_rescale: assume (design_rescale == mutant_rescale);
    end
  end

  // FLAGS
  // The same rules as in tile_state_flags, where the clears come from the pass-first copies of both tiles.
  logic ok_pv, ok_psum, ok_copies, ok_clears, ok_acc, ok_sum;
  logic ok_acc_next;
  logic ok_sum_next;

  initial {ok_pv, ok_psum, ok_copies, ok_clears, ok_acc, ok_sum} = '0;

  assign ok_acc_next = ok_pv && ok_clears && ((&u_design.clear_copy) || (ok_acc && ok_copies));
  assign ok_sum_next = ok_psum && ok_clears && ((&u_design.sum_clear_copy) || (ok_sum && ok_copies));

  always_ff @(posedge core_clk) begin
    ok_pv     <= ok_probability;
    ok_psum   <= ok_probability;
    ok_copies <= ok_rescale;
    ok_clears <= design_pass_first == mutant_pass_first;
    ok_acc    <= ok_acc_next;
    ok_sum    <= ok_sum_next;
  end

  // CHECKS
  // ok_acc_next and ok_sum_next are the flags that result_flags takes for the hold registers' inputs.
  always_comb begin
    if (ok_pv)       pv_regs:    assert (u_design.product == u_mutant.product);
    if (ok_psum)     psum_reg:   assert (u_design.probability_sum == u_mutant.probability_sum);
    if (ok_copies)   copy_regs:  assert (u_design.rescale_copy == u_mutant.rescale_copy
                                      && u_design.sum_rescale_copy == u_mutant.sum_rescale_copy);
    if (ok_clears)   clear_regs: assert (u_design.clear_copy == u_mutant.clear_copy
                                      && u_design.sum_clear_copy == u_mutant.sum_clear_copy);
    if (ok_acc)      acc_regs:   assert (u_design.acc == u_mutant.acc);
    if (ok_sum)      sum_reg:    assert (u_design.sum == u_mutant.sum);
    if (ok_acc_next) acc_next:   assert (design_acc_next == mutant_acc_next);
    if (ok_sum_next) sum_next:   assert (design_sum_next == mutant_sum_next);
  end

endmodule
