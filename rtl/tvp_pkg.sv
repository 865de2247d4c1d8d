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
  localparam int SCAN_CHAINS_TILE = 7;
  localparam int SCAN_CHAINS_TOP_OWN = 58;
  localparam int SCAN_CHAINS_TOP = SCAN_CHAINS_TOP_OWN + TILES * SCAN_CHAINS_TILE;

  // tile latencies, in core cycles from the edge that samples a step
  localparam int TILE_WB_LATENCY = 2;
  localparam int TILE_NBR_LATENCY = 2;
  localparam int TILE_OUT_LATENCY = 13;

  // bank and scatter latencies, in core cycles counted from the cycle in
  // which a request is at the bank's input (or an issue at the scatter
  // bus's input). fill_read in cycle t gives fill_rdata in cycle
  // t + BANK_READ_LATENCY. A record at the bank's input in cycle t is on
  // the macro's write pins in cycle t + BANK_RMW_LATENCY, so a fill_read in
  // that cycle or later sees it.
  localparam int BANK_READ_LATENCY = 3;
  localparam int BANK_RMW_LATENCY = 4;
  localparam int SCATTER_STAGES = 4;

  // top latencies
  // The drain counts the input skid and the projection up to its issue
  // register (5), the scatter stages, four edges from the scatter tap
  // through the sequencer to the banks, and the sequencer's wait until the
  // last record is on the macro's pins. The fill counts 512 reads and the
  // gap of TILE_WB_LATENCY + 6 up to the flush step, then the read latency,
  // the tile's output latency, three transport stages, the nearest-lane
  // register, the lane select register, the output entry and the accepting
  // edge.
  localparam int PROJECT_DRAIN = 5 + SCATTER_STAGES + 4
                               + ((BANK_RMW_LATENCY > 4) ? BANK_RMW_LATENCY - 3 : 1);
  localparam int FILL_OUTPUT_CYCLES = 2 * COLUMNS + (TILE_WB_LATENCY + 6)
                                    + BANK_READ_LATENCY + TILE_OUT_LATENCY + 7;

endpackage
