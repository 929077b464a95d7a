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
  localparam int INTAKE_DEPTH = 12;
  localparam int KILL_ITEM_DEPTH = 8;
  localparam int KILL_CREDITS = 16;
  localparam int INFLIGHT_ENTRIES = 96;

  // Tile starts of a buffer are counted modulo 32. At most 16 quads stand
  // between the slice input and the in-flight table, so their stamps never wrap.
  localparam int TILE_STAMP_BITS = 5;

  // quad from the distributor to a slice
  localparam int SLICE_QUAD_BITS = 25;
  localparam int SQ_AGE = 0;
  localparam int SQ_INDEX = 11;
  localparam int SQ_BUFFER = 18;
  localparam int SQ_COVERAGE = 19;
  localparam int SQ_TILE_START = 23;
  localparam int SQ_HOME = 24;

  // location in the slice, {buffer, index}, at bit SQ_INDEX of a quad and SW_INDEX of a writeback
  localparam int LOCATION_BITS = INDEX_BITS + 1;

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

  // quad-in and writeback request fields at the top's ports
  localparam int QIN_AGE = 0;
  localparam int QIN_QX = 11;
  localparam int QIN_QY = 16;
  localparam int QIN_BUFFER = 21;
  localparam int QIN_COVERAGE = 22;
  localparam int QIN_TILE_START = 26;
  localparam int QIN_USED_BITS = 27;
  localparam int WB_AGE = 0;
  localparam int WB_QX = 11;
  localparam int WB_QY = 16;
  localparam int WB_BUFFER = 21;
  localparam int WB_TAG = 22;

  // verdict fields
  localparam int VD_PIXELS = 0;
  localparam int VD_TAG = 4;

  // top queues
  localparam int ORDER_DEPTH = 32;
  localparam int VERDICT_DEPTH = 16;

endpackage
