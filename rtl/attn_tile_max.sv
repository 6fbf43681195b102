// Eight-key delay line with the group maximum, the running maximum and the rescale amount formed alongside.
module attn_tile_max
  import attn_pkg::*;
(
  input  logic                      core_clk,
  input  logic signed [T_W-1:0]     scaled,        // stage 10
  input  logic                      pass_first,    // stage 10 marks
  input  logic                      group_first,
  input  logic                      group_last,
  output logic signed [T_W-1:0]     scaled_late,   // stage 18
  output logic signed [MAX_W-1:0]   max_group,     // running maximum for the group now at stage 18
  output logic [SHIFT_W-1:0]        rescale        // its rise over the previous group, saturated
);

  localparam int DELAY = GROUP;

  // DELAY LINE (stages 11 to 18)
  logic signed [T_W-1:0] delay [DELAY];

  always_ff @(posedge core_clk) begin
    delay[0] <= scaled;
    for (int i = 1; i < DELAY; i++) begin
      delay[i] <= delay[i-1];
    end
  end

  assign scaled_late = delay[DELAY-1];

  // RUNNING MAXIMUM
  // The running value starts at the first key of a pass, and at the previous group's maximum at the
  // first key of a later group. The group's last key commits it as the group maximum, which the
  // group's keys find here eight cycles later, when they leave the delay line.
  logic signed [MAX_W-1:0] scaled_integer;
  logic signed [MAX_W-1:0] running;
  logic signed [MAX_W-1:0] running_base;
  logic signed [MAX_W-1:0] running_next;
  logic [MAX_W-1:0]        rise;

  assign scaled_integer = scaled[T_W-1:TFRAC];
  assign running_base   = pass_first ? scaled_integer : (group_first ? max_group : running);
  assign running_next   = (scaled_integer > running_base) ? scaled_integer : running_base;
  assign rise           = running_next - max_group;

  always_ff @(posedge core_clk) begin
    running <= running_next;
  end

  // GROUP COMMIT
  // The rise is never negative inside a pass. At a pass's first group it is not used.
  always_ff @(posedge core_clk) begin
    if (group_last) begin
      max_group <= running_next;
      rescale   <= (|rise[MAX_W-1:SHIFT_W]) ? '1 : rise[SHIFT_W-1:0];
    end
  end

endmodule
