// Shared sizes of the detector
package icd_pkg;

  // Window length W in trellis steps (12 to 24)
  localparam int WINDOW = 12;

  // Array
  localparam int TILES = 16;
  localparam int TILE_CHAINS = 48;
  localparam int TOP_CORE_CHAINS = 15;
  localparam int TOP_CFG_CHAINS = 1;
  localparam int SCAN_CHAINS = 4 * TILE_CHAINS + TOP_CORE_CHAINS + TOP_CFG_CHAINS;

  // Trellis
  localparam int LEVELS = 8;
  localparam int METRIC_BITS = 8;
  localparam int BRANCH_BITS = 6;
  localparam int LLR_BITS = 5;

  // Data formats
  localparam int CODE_BITS = 4;
  localparam int READ_BITS = 8;
  localparam int COEF_BITS = 6;
  localparam int TERM_BITS = 9;
  localparam int CORRECTED_BITS = 10;
  localparam int LEVEL_ADDR_BITS = 6;
  localparam int LEVEL_DATA_BITS = 8;

  // Tile
  localparam int BRANCHES = LEVELS * LEVELS;
  localparam int CELL_BITS = 3;
  localparam int WINDOW_BANKS = 4;
  localparam int BANK_BITS = 2;
  // Step counters count 0 to W - 1: no wider, or their top flops never change
  localparam int STEP_BITS = $clog2(WINDOW);
  localparam int READ_PORTS = 3;
  localparam int PORT_FORWARD = 0;
  localparam int PORT_WARMUP = 1;
  localparam int PORT_BACKWARD = 2;

  // Tile cell tags
  localparam int TAG_BITS = 5;
  localparam int TAG_FIRST = 0;
  localparam int TAG_LAST = 1;
  localparam int TAG_PAD = 2;
  localparam int TAG_LIVE = 3;
  localparam int TAG_START = 4;

endpackage
