package fpk_pkg;

  // top-level fields
  localparam int AGE_BITS = 11;
  localparam int QUAD_BITS = 48;
  localparam int KILL_BITS = 16;
  localparam int WB_BITS = 32;
  localparam int VERDICT_BITS = 14;
  localparam int TAG_BITS = 10;
  localparam int SLICES = 8;

  // slice sizes
  localparam int INDEX_BITS = 7;
  localparam int INTAKE_DEPTH = 8;
  localparam int KILL_ITEM_DEPTH = 8;
  localparam int KILL_CREDITS = 16;

  // quad from the distributor to a slice
  localparam int SLICE_QUAD_BITS = 25;
  localparam int SQ_AGE = 0;
  localparam int SQ_INDEX = 11;
  localparam int SQ_BUFFER = 18;
  localparam int SQ_COVERAGE = 19;
  localparam int SQ_TILE_START = 23;
  localparam int SQ_HOME = 24;

  // writeback request from the top to a slice
  localparam int SLICE_WB_BITS = 19;
  localparam int SW_AGE = 0;
  localparam int SW_INDEX = 11;
  localparam int SW_BUFFER = 18;

  // kill item from a slice to the merge
  localparam int KILL_ITEM_BITS = 18;
  localparam int KI_KILL = 0;
  localparam int KI_HAS_KILL = 16;
  localparam int KI_LAST = 17;

endpackage
