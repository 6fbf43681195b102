// The tile's hold register loads only while accumulator 2 holds at most 64 products since its last clear.
module tile_clear_hold
  import attn_pkg::*;
#(
  parameter int PASS_LENGTH = PATCH
)
(
  input  logic                 core_clk,
  input  logic                 rst_n,
  input  logic                 kv_valid,
  input  logic                 kv_pass_first,
  input  logic                 kv_group_last,
  input  logic                 kv_pass_last,
  input  logic [ROW_W-1:0]     kv_key,
  input  logic [ROW_W-1:0]     kv_value,
  input  logic                 q_load,
  input  logic [ROW_W-1:0]     q_row,
  input  logic [SCALE_W-1:0]   q_scale,
  input  logic [1:0]           res_beat,
  input  logic [TILE_CHAINS-1:0] scan_in
);

  localparam int LANE     = 2;
  localparam int COUNT_W  = 8;
  localparam int SETTLED  = 70;        // cycles of rst_n high before a pass's last key
  localparam int RESET_AT = 3;         // the tile's reset at power-up, as the top's tree delivers it
  localparam int RESET_TO = 11;
  localparam int CHECK_AT = 14;        // the marks are clear three edges after the reset arrives

  attn_tile u_tile (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .kv_valid      (kv_valid),
    .kv_pass_first (kv_pass_first),
    .kv_group_last (kv_group_last),
    .kv_pass_last  (kv_pass_last),
    .kv_key        (kv_key),
    .kv_value      (kv_value),
    .q_load        (q_load),
    .q_row         (q_row),
    .q_scale       (q_scale),
    .res_beat      (res_beat),
    .res_acc       (),
    .res_sum       (),
    .scan_en       (1'b0),
    .scan_in       (scan_in),
    .scan_out      ()
  );

  // MONITORS
  // boot counts the first cycles. since_first counts cycles since the last valid pass-first key, and
  // since_reset the cycles of rst_n high since it was last low, both saturated.
  logic [4:0]         boot;
  logic [COUNT_W-1:0] since_first;
  logic [COUNT_W-1:0] since_reset;

  initial boot        = '0;
  initial since_first = '1;
  initial since_reset = '0;

  always_ff @(posedge core_clk) begin
    if (boot != '1) begin
      boot <= boot + 5'd1;
    end
    if (kv_valid & kv_pass_first) begin
      since_first <= COUNT_W'(1);
    end else if (since_first != '1) begin
      since_first <= since_first + COUNT_W'(1);
    end
    if (!rst_n) begin
      since_reset <= '0;
    end else if (since_reset != '1) begin
      since_reset <= since_reset + COUNT_W'(1);
    end
  end

  // PRODUCT COUNT
  // The same count as in accum_bit26: products held in accumulator 2 since its last clear.
  logic               ready;
  logic               clear;
  logic [COUNT_W-1:0] count;
  logic [COUNT_W-1:0] count_next;

  initial count = '1;

  assign ready      = boot != '0;
  assign clear      = &u_tile.u_accum.clear_copy[LANE];
  assign count_next = (ready & clear) ? COUNT_W'(1) : ((count == '1) ? count : count + COUNT_W'(1));

  always_ff @(posedge core_clk) begin
    count <= count_next;
  end

  // ENVIRONMENT
  // The top holds the tile in reset at power-up, and a pass's last key comes 63 cycles after its first,
  // with rst_n high since well before that first key (top_pass_env proves both at the top).
  always_comb begin
    if (boot >= 5'(RESET_AT) && boot < 5'(RESET_TO)) begin
      power_up_reset: assume (!rst_n);
    end
    if (boot >= 5'(RESET_TO) && kv_valid && kv_pass_last) begin
      pass_shape: assume (since_first == COUNT_W'(PASS_LENGTH - 1) && since_reset >= COUNT_W'(SETTLED));
    end
  end

  // CHECKS
  // The clear of a pass's first key reaches the accumulator 18 cycles after that key is at the tile's inputs.
  always_comb begin
    if (boot >= 5'(CHECK_AT)) begin
      if (since_first >= COUNT_W'(19) && since_first != '1 && {1'b0, since_reset} >= {1'b0, since_first} + 9'd2) begin
        cleared: assert (count <= since_first - COUNT_W'(18));
      end
      if (u_tile.u_result.hold_load) begin
        hold_in_window: assert (count_next <= COUNT_W'(PATCH));
      end
    end
  end

endmodule
