// Tahoma-TVP shared sizes, formats and latencies
package tvp_pkg;

  // frame tile
  localparam int LANES_PER_TILE = 2;
  localparam int TILES = 8;
  localparam int ROWS = TILES * LANES_PER_TILE;
  localparam int MACROS = 2 * ROWS;
  localparam int COLUMNS = 256;
  localparam int BEATS = 1024;

  // formats
  localparam int RECORD_BITS = 40;
  localparam int WORD_BITS = 64;
  localparam int WORD_ADDR_BITS = 7;
  localparam int LR_BITS = 28;
  localparam int ENTRY_BITS = 37;
  localparam int OUT_LANE_BITS = 28;
  localparam int OUT_VEC_BITS = 29;
  localparam logic [63:0] CLEAR_WORD = 64'h0000_0000_0800_0000;

  // scan chains
  localparam int SCAN_CHAINS_TILE = 8;
  localparam int SCAN_CHAINS_TOP_OWN = 32;
  localparam int SCAN_CHAINS_TOP = SCAN_CHAINS_TOP_OWN + TILES * SCAN_CHAINS_TILE;

  // tile latencies, in core cycles from the edge that samples a step
  localparam int TILE_WB_LATENCY = 2;
  localparam int TILE_NBR_LATENCY = 2;
  localparam int TILE_OUT_LATENCY = 12;

  // top latencies
  localparam int PROJECT_DRAIN = 16;
  localparam int FILL_OUTPUT_CYCLES = 547;

endpackage
