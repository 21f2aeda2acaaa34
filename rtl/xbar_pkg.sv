package xbar_pkg;

  // switch geometry
  localparam int LINKS = 24;
  localparam int SLICES = 8;
  localparam int CELL_BEATS = 8;
  localparam int ITERATIONS = 3;
  localparam int LAUNCH_DELAY = 4;

  // cell buffer depth per output, in beats; sizing parameter, 20 to 28
  localparam int BUFFER_BEATS = 28;

  // egress credits
  localparam int MAX_CREDITS = 31;

  // scan
  localparam int TILE_CHAINS = 4;
  localparam int CORE_CHAINS = 3;
  localparam int SCAN_CHAINS = SLICES * TILE_CHAINS + CORE_CHAINS + 1;

  // derived widths
  localparam int PORT_BITS = $clog2(LINKS);
  localparam int CREDIT_BITS = $clog2(MAX_CREDITS + 1);
  localparam int OCCUPANCY_BITS = $clog2(BUFFER_BEATS + 1);
  localparam int SLICE_BITS = 64 / SLICES;
  localparam int NIBBLE_BITS = SLICE_BITS / 2;

endpackage
