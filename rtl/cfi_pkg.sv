package cfi_pkg;

  // Sizing: number of clutter-fit lanes
  localparam int LANES = 6;

  localparam int TILE_BEATS = 512;
  localparam int GATES = 8;
  localparam int SUBGATES = 4;
  localparam int PULSES = 64;
  localparam int ENTRIES = 8;

endpackage
