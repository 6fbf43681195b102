// Two copies of the tile's result registers: their flags as tile_state_flags forms them, from the accumulators'.
module result_flags
  import attn_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      design_load,
  input  logic                      mutant_load,
  input  logic [DIM-1:0][ACC_W-1:0] design_acc_next,
  input  logic [DIM-1:0][ACC_W-1:0] mutant_acc_next,
  input  logic [SUM_W-1:0]          design_sum_next,
  input  logic [SUM_W-1:0]          mutant_sum_next,
  input  logic                      ok_next,          // ok_acc_next and ok_sum_next of tile_state_flags
  input  logic [1:0]                res_beat
);

  logic [4*ACC_W-1:0] design_acc;
  logic [4*ACC_W-1:0] mutant_acc;
  logic [SUM_W-1:0]   design_sum;
  logic [SUM_W-1:0]   mutant_sum;

  attn_tile_result u_design (
    .core_clk (core_clk), .scan_en (1'b0), .hold_load (design_load),
    .acc_next (design_acc_next), .sum_next (design_sum_next),
    .res_beat (res_beat), .res_acc (design_acc), .res_sum (design_sum)
  );

  attn_tile_result u_mutant (
    .core_clk (core_clk), .scan_en (1'b0), .hold_load (mutant_load),
    .acc_next (mutant_acc_next), .sum_next (mutant_sum_next),
    .res_beat (res_beat), .res_acc (mutant_acc), .res_sum (mutant_sum)
  );

  // ENVIRONMENT
  always_comb begin
    if (ok_next) begin
      known_inputs: assume (design_acc_next == mutant_acc_next && design_sum_next == mutant_sum_next);
    end
  end

  // FLAGS
  // The same rules as for ok_input, ok_select, ok_hold and ok_result in tile_state_flags. The two copies start
  // apart here, so every flag starts low.
  logic ok_input;
  logic ok_select;
  logic ok_hold;
  logic ok_result;

  initial begin
    ok_input  = 1'b0;
    ok_select = 1'b0;
    ok_hold   = 1'b0;
    ok_result = 1'b0;
  end

  always_ff @(posedge core_clk) begin
    ok_input  <= 1'b1;
    ok_select <= ok_input;
    ok_hold   <= (design_load == mutant_load) && (design_load ? ok_next : ok_hold);
    ok_result <= ok_select && ok_hold;
  end

  // CHECKS
  always_comb begin
    if (ok_input)  beat_reg:    assert (u_design.beat == u_mutant.beat);
    if (ok_select) select_regs: assert (u_design.select == u_mutant.select);
    if (ok_hold)   hold_regs:   assert (u_design.hold_acc == u_mutant.hold_acc && u_design.hold_sum == u_mutant.hold_sum);
    if (ok_result) result_regs: assert (design_acc == mutant_acc && design_sum == mutant_sum);
  end

endmodule
