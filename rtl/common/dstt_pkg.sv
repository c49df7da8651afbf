// Kariba-DSTT shared definitions

package dstt_pkg;

  // Sizing
  localparam int HEAPS = 3;
  localparam int PORTS = 6;
  localparam int STREAMS = 32;
  localparam int DOMAINS = 4;

  // Frame buffer
  localparam int CELLS = 256;
  localparam int CELL_W = 8;
  localparam int BANKS = 4;
  localparam int LENGTH_W = 11;
  localparam int MIN_LENGTH = 60;
  localparam int MAX_LENGTH = 1522;

  // Heap entries
  localparam int KEY_W = 24;
  localparam int KEY_LSB = 18;
  localparam int HEAP_LEVELS = 8;
  localparam int HEAP_FLOP_LEVELS = 5;
  localparam int HEAP_ENTRIES = 255;

  // Key window in 4 ns units
  localparam logic [KEY_W-1:0] KEY_AHEAD_MAX = KEY_W'(2500000);
  localparam logic [KEY_W-1:0] KEY_STALE = KEY_W'(1675000);

  // Time bus, Q48.16 ns
  localparam int TIME_W = 64;
  localparam int TIME_LATENCY = 6;
  localparam logic [31:0] TIME_STEP_RESET = 32'd59578;

  // Rate deviation, signed, units of 2^-40
  localparam int DEVIATION_W = 32;
  localparam int DEVIATION_FRACTION = 40;

  // Correction tracker: residence clamp and sample offset
  localparam int RESIDENCE_W = 48;
  localparam int CORRECTION_SAMPLE_OFFSET = 2;

  // Register bus to the partitions
  localparam int CFG_ADDR_W = 6;
  localparam int CFG_DATA_W = 32;

  // Scan chains
  localparam int PORT_CHAINS = 4;
  localparam int TOP_CHAINS = 6;

  // Reset lengths in cycles of their own clock
  localparam int CORE_RESET_CYCLES = 32;
  localparam int APB_RESET_CYCLES = 8;

endpackage
