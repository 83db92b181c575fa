package cfi_pkg;

  // Lanes: set from the first full synthesis (runs/sizing.rst)
  localparam int LANES = 3;

  localparam int TILE_BEATS = 512;
  localparam int GATES = 8;
  localparam int SUBGATES = 4;
  localparam int PULSES = 64;
  localparam int ENTRIES = 8;

endpackage
