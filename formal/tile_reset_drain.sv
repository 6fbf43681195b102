// A tile against a mutant of its mark resets: the marks agree again before any key follows a reset.
module tile_reset_drain
  import attn_pkg::*;
#(
  parameter int QUIET = 30
)
(
  input  logic                   core_clk,
  input  logic                   rst_n,
  input  logic                   kv_valid,
  input  logic                   kv_pass_first,
  input  logic                   kv_group_last,
  input  logic                   kv_pass_last,
  input  logic [ROW_W-1:0]       kv_key,
  input  logic [ROW_W-1:0]       kv_value,
  input  logic                   q_load,
  input  logic [ROW_W-1:0]       q_row,
  input  logic [SCALE_W-1:0]     q_scale,
  input  logic [1:0]             res_beat,
  input  logic [TILE_CHAINS-1:0] scan_in
);

  localparam int COUNT_W  = 8;
  localparam int DRAINED  = 20;        // cycles of rst_n high after which no stale mark is left
  localparam int RESET_AT = 3;
  localparam int RESET_TO = 11;

  attn_tile u_design (
    .core_clk (core_clk), .rst_n (rst_n),
    .kv_valid (kv_valid), .kv_pass_first (kv_pass_first), .kv_group_last (kv_group_last),
    .kv_pass_last (kv_pass_last), .kv_key (kv_key), .kv_value (kv_value),
    .q_load (q_load), .q_row (q_row), .q_scale (q_scale),
    .res_beat (res_beat), .res_acc (), .res_sum (),
    .scan_en (1'b0), .scan_in (scan_in), .scan_out ()
  );

  attn_tile_mutant u_mutant (
    .core_clk (core_clk), .rst_n (rst_n),
    .kv_valid (kv_valid), .kv_pass_first (kv_pass_first), .kv_group_last (kv_group_last),
    .kv_pass_last (kv_pass_last), .kv_key (kv_key), .kv_value (kv_value),
    .q_load (q_load), .q_row (q_row), .q_scale (q_scale),
    .res_beat (res_beat), .res_acc (), .res_sum (),
    .scan_en (1'b0), .scan_in (scan_in), .scan_out ()
  );

  // MONITORS
  logic [4:0]         boot;
  logic [COUNT_W-1:0] since_reset;

  initial boot        = '0;
  initial since_reset = '0;

  always_ff @(posedge core_clk) begin
    if (boot != '1) begin
      boot <= boot + 5'd1;
    end
    if (!rst_n) begin
      since_reset <= '0;
    end else if (since_reset != '1) begin
      since_reset <= since_reset + COUNT_W'(1);
    end
  end

  // ENVIRONMENT
  // The top holds the tile in reset at power-up, and no key reaches a tile while its rst_n is low or in the
  // QUIET cycles after (top_pass_env proves both at the top).
  always_comb begin
    if (boot >= 5'(RESET_AT) && boot < 5'(RESET_TO)) begin
      power_up_reset: assume (!rst_n);
    end
    if (!rst_n || since_reset < COUNT_W'(QUIET)) begin
      quiet_after_reset: assume (!kv_valid);
    end
  end

  // MARKS OF BOTH
  typedef struct packed {
    logic                 key_valid;
    logic                 key_pass_first;
    logic                 key_group_last;
    logic                 key_pass_last;
    logic                 query_load;
    logic [20:6]          pass_first;
    logic [18:6]          group_first;
    logic [9:6]           group_last;
    logic [22:6]          pass_last;
    logic [2:0]           scale_first;
    logic [MAX_W/4-1:0]   max_pass_first;
    logic [MAX_W/4-1:0]   max_group_first;
    logic [1:0]           max_group_last;
    logic [DIM/4-1:0]     accum_pass_first;
  } marks_t;

  marks_t design_marks;
  marks_t mutant_marks;

  assign design_marks = '{u_design.key_valid, u_design.key_pass_first, u_design.key_group_last,
                          u_design.key_pass_last, u_design.query_load, u_design.pass_first,
                          u_design.group_first, u_design.group_last, u_design.pass_last,
                          u_design.scale_first, u_design.max_pass_first, u_design.max_group_first,
                          u_design.max_group_last, u_design.accum_pass_first};
  assign mutant_marks = '{u_mutant.key_valid, u_mutant.key_pass_first, u_mutant.key_group_last,
                          u_mutant.key_pass_last, u_mutant.query_load, u_mutant.pass_first,
                          u_mutant.group_first, u_mutant.group_last, u_mutant.pass_last,
                          u_mutant.scale_first, u_mutant.max_pass_first, u_mutant.max_group_first,
                          u_mutant.max_group_last, u_mutant.accum_pass_first};

  // CHECKS
  // Every mark and the reset tree agree DRAINED cycles after a reset and until the next one, and whenever a key
  // reaches the tile.
  always_comb begin
    if (kv_valid || (rst_n && since_reset >= COUNT_W'(DRAINED))) begin
      same_marks: assert (design_marks == mutant_marks);
      same_reset: assert (u_design.reset_n == u_mutant.reset_n);
    end
  end

endmodule
