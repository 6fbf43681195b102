// Control ring station on ring_clk, with the configuration and status crossings to core_clk.
module attn_ring (
  // RING SIDE
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in,
  input  logic        ring_shift,
  input  logic        ring_capture,
  input  logic        ring_update,
  output logic        ring_out,

  // CORE SIDE
  input  logic        core_clk,
  input  logic        core_rst_n,        // boundary register of core_rst_n
  input  logic [31:0] status,
  output logic        cfg_order_check,
  output logic        cfg_table_check,
  output logic        cfg_error_clear,

  input  logic        scan_en
);

  localparam logic [2:0] CFG_DEFAULT = 3'b011;

  // RING BOUNDARY
  // The reset is registered in the same stage as the ring controls, so an access in the first
  // cycle after ring_rst_n rises lands on stations that already run.
  logic        ring_rst_q;
  logic        ring_in_q;
  logic        ring_shift_q;
  logic        ring_capture_q;
  logic        ring_update_q;

  always_ff @(posedge ring_clk) begin
    ring_rst_q     <= ring_rst_n;
    ring_in_q      <= ring_in;
    ring_shift_q   <= ring_shift;
    ring_capture_q <= ring_capture;
    ring_update_q  <= ring_update;
  end

  // SHIFT REGISTERS
  // ring_in enters bit 0 of the configuration shift register, whose bit 15 feeds bit 0 of the
  // status shift register, whose bit 31 leaves through the ring_out register. Capture wins over
  // shift.
  logic        shift_clock;
  logic [15:0] cfg_shift_q;
  logic [31:0] status_shift_q;
  logic [2:0]  ring_cfg_q;
  logic [31:0] status_rx_q;

  attn_clock_gate u_shift_gate (
    .clock       (ring_clk),
    .enable      (ring_shift_q | ring_capture_q | !ring_rst_q),
    .test_enable (scan_en),
    .gated_clock (shift_clock)
  );

  always_ff @(posedge shift_clock) begin
    if (!ring_rst_q) begin
      cfg_shift_q    <= '0;
      status_shift_q <= '0;
    end else if (ring_capture_q) begin
      cfg_shift_q    <= {13'd0, ring_cfg_q};
      status_shift_q <= status_rx_q;
    end else begin
      cfg_shift_q    <= {cfg_shift_q[14:0], ring_in_q};
      status_shift_q <= {status_shift_q[30:0], cfg_shift_q[15]};
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_q) begin
      ring_out <= 1'b0;
    end else begin
      ring_out <= status_shift_q[31];
    end
  end

  // RING CONFIGURATION REGISTER
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_q) begin
      ring_cfg_q <= CFG_DEFAULT;
    end else if (ring_update_q) begin
      ring_cfg_q <= cfg_shift_q[2:0];
    end
  end

  // CONFIGURATION CROSSING
  // Both crossings run without pause: the sender loads its held word and toggles its request
  // whenever the last one is acknowledged, so a reset of either side is repaired within one
  // round trip. Held words carry no reset and load only outside reset, because they must stay
  // stable while the other side may capture them.
  logic        cfg_req_q;
  logic [2:0]  cfg_hold_q;
  logic        cfg_ack_ring;
  logic        cfg_req_core;
  logic        cfg_ack_q;
  logic [2:0]  cfg_rx_q;

  attn_sync u_sync_cfg_ack (
    .clk   (ring_clk),
    .rst_n (ring_rst_q),
    .d     (cfg_ack_q),
    .q     (cfg_ack_ring)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_q) begin
      cfg_req_q <= 1'b0;
    end else if (cfg_req_q == cfg_ack_ring) begin
      cfg_req_q <= !cfg_req_q;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst_q & (cfg_req_q == cfg_ack_ring)) begin
      cfg_hold_q <= ring_cfg_q;
    end
  end

  attn_sync u_sync_cfg_req (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (cfg_req_q),
    .q     (cfg_req_core)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cfg_ack_q <= 1'b0;
      cfg_rx_q  <= CFG_DEFAULT;
    end else if (cfg_req_core != cfg_ack_q) begin
      cfg_ack_q <= cfg_req_core;
      cfg_rx_q  <= cfg_hold_q;
    end
  end

  assign cfg_order_check = cfg_rx_q[0];
  assign cfg_table_check = cfg_rx_q[1];
  assign cfg_error_clear = cfg_rx_q[2];

  // STATUS CROSSING
  logic        status_req_q;
  logic [31:0] status_hold_q;
  logic        status_ack_core;
  logic        status_req_ring;
  logic        status_ack_q;

  attn_sync u_sync_status_ack (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (status_ack_q),
    .q     (status_ack_core)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      status_req_q <= 1'b0;
    end else if (status_req_q == status_ack_core) begin
      status_req_q <= !status_req_q;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst_n & (status_req_q == status_ack_core)) begin
      status_hold_q <= status;
    end
  end

  attn_sync u_sync_status_req (
    .clk   (ring_clk),
    .rst_n (ring_rst_q),
    .d     (status_req_q),
    .q     (status_req_ring)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_q) begin
      status_ack_q <= 1'b0;
      status_rx_q  <= '0;
    end else if (status_req_ring != status_ack_q) begin
      status_ack_q <= status_req_ring;
      status_rx_q  <= status_hold_q;
    end
  end

endmodule
