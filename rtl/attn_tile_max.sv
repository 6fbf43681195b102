// Eight-key delay line with the group maximum, the running maximum and the rescale amount formed alongside.
module attn_tile_max
  import attn_pkg::*;
(
  input  logic                      core_clk,
  input  logic signed [T_W-1:0]     scaled,        // stage 10
  input  logic [MAX_W/4-1:0]        pass_first,    // stage 10 marks, one copy per four bits of the maximum
  input  logic [MAX_W/4-1:0]        group_first,
  input  logic [1:0]                group_last,    // copies for the group maximum and the rescale amount
  output logic signed [T_W-1:0]     scaled_late,   // stage 18
  output logic [3:0]                slope_index,   // stage 18, copy of the table index bits of scaled_late
  output logic signed [MAX_W-1:0]   max_group,     // running maximum for the group now at stage 18
  output logic [SHIFT_W-1:0]        rescale        // its rise over the previous group, saturated
);

  localparam int DELAY = GROUP;

  // DELAY LINE (stages 11 to 18)
  logic signed [T_W-1:0] delay [DELAY-1];

  always_ff @(posedge core_clk) begin
    delay[0] <= scaled;
    for (int i = 1; i < DELAY - 1; i++) begin
      delay[i] <= delay[i-1];
    end
  end

  // The last stage holds the table index twice, once for each column of the exp2 table.
  (* keep *)
  always_ff @(posedge core_clk) begin
    scaled_late <= delay[DELAY-2];
    slope_index <= delay[DELAY-2][TFRAC-1:TFRAC-4];
  end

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

  for (genvar i = 0; i < MAX_W; i++) begin : g_base
    assign running_base[i] = pass_first[i/4] ? scaled_integer[i] : (group_first[i/4] ? max_group[i] : running[i]);
  end

  assign running_next = (scaled_integer > running_base) ? scaled_integer : running_base;
  assign rise         = running_next - max_group;

  always_ff @(posedge core_clk) begin
    running <= running_next;
  end

  // GROUP COMMIT
  // The rise is never negative inside a pass. At a pass's first group it is not used.
  always_ff @(posedge core_clk) begin
    if (group_last[0]) begin
      max_group <= running_next;
    end
  end

  always_ff @(posedge core_clk) begin
    if (group_last[1]) begin
      rescale <= (|rise[MAX_W-1:SHIFT_W]) ? '1 : rise[SHIFT_W-1:0];
    end
  end

endmodule
