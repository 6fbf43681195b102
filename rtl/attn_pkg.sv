// Sizes and number formats shared by the top and the tile.
package attn_pkg;

  // ARRAY
  localparam int LANES   = 16;
  localparam int DIM     = 16;
  localparam int PATCH   = 64;
  localparam int CHUNK   = 256;
  localparam int GROUP   = 8;
  localparam int PASSES  = (PATCH + LANES - 1) / LANES;
  localparam int PATCHES = CHUNK / PATCH;

  // ROWS AND ADDRESSES
  localparam int ROW_W   = 8 * DIM;        // one Q, K, V or output row
  localparam int POINT_W = 8;              // point index in a chunk
  localparam int SLOT_W  = 8;              // slot index in curve order
  localparam int ADDR_W  = 12;             // fabric write address
  localparam int TWORD_W = 32;             // table word

  // NUMBER FORMATS
  localparam int SCORE_W = 20;             // q . k
  localparam int SCALE_W = 12;             // head scale
  localparam int SCALE_SHIFT = 12;
  localparam int T_W     = 20;             // scaled score, 8 fraction bits
  localparam int TFRAC   = 8;
  localparam int MAX_W   = 12;             // integer running maximum
  localparam int SHIFT_W = 5;              // saturated shift amounts
  localparam int P_W     = 13;             // probability, 12 fraction bits
  localparam int PV_W    = 21;             // p x v
  localparam int ACC_W   = 28;             // accumulator
  localparam int SUM_W   = 20;             // softmax sum

  // FIXED LATENCY
  localparam int KEY_LATENCY = 23;         // permutation read to accumulator update
  localparam int V_DELAY     = 16;         // V read after K

  // SCAN
  localparam int TILE_CHAINS = 2;
  localparam int TOP_CHAINS  = 9;

  // FABRIC TARGETS
  localparam logic [2:0] TARGET_Q     = 3'd0;
  localparam logic [2:0] TARGET_K     = 3'd1;
  localparam logic [2:0] TARGET_V     = 3'd2;
  localparam logic [2:0] TARGET_TABLE = 3'd3;
  localparam logic [2:0] TARGET_DESC  = 3'd4;

  // TOP
  localparam int LANE_W      = $clog2(LANES);
  localparam int RESULT_LAG  = 3;          // res_beat register in the top to res_acc register in the tile
  localparam int PORT_LATENCY = 1163;      // doorbell handshake at idle to first drained row handshake

endpackage
