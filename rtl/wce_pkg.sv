// Mersin-WCE shared parameters

package wce_pkg;

  // array size
  localparam int MULTIPLIERS = 6;
  localparam int TILE_ROWS = 4;
  localparam int TILE_COLUMNS = 4;
  localparam int TILES = TILE_ROWS * TILE_COLUMNS;

  // data formats
  localparam int PIXEL_BITS = 8;
  localparam int WEIGHT_BITS = 8;
  localparam int TRANSFORM_BITS = 16;
  localparam int ACCUMULATOR_BITS = 32;
  localparam int OUTPUT_BITS = 41;
  localparam int SCALE_BITS = 16;
  localparam int SHIFT_BITS = 6;

  // tile ports
  localparam int ROW_PIXELS = 6;
  localparam int ACT_BITS = ROW_PIXELS * PIXEL_BITS;
  localparam int WGT_BITS = MULTIPLIERS * WEIGHT_BITS;
  localparam int RESULT_BITS = 16 * PIXEL_BITS;

  // enabled cycles from cycle 5 of a last step to the first result byte write
  localparam int TILE_RESULT_LATENCY = 18;

  // enabled cycles from an activation read request to its rows at the aligner output
  localparam int ACT_READ_LATENCY = 4;

  // streams
  localparam int STREAM_BITS = 128;
  localparam int RING_BITS = 32;
  localparam int SCAN_CHAINS = 33;
  localparam int TILE_SCAN_CHAINS = 2;

endpackage
