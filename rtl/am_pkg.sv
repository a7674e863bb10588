package am_pkg;

  // sizes
  localparam int LAYERS = 6;
  localparam int BANKS = 4;
  localparam int PATTERNS = 2048;
  localparam int NUM_TILES = 8;

  // field widths
  localparam int SS_BITS = 10;
  localparam int FINE_BITS = 6;
  localparam int TAG_BITS = 14;
  localparam int ID_BITS = $clog2(PATTERNS);
  localparam int LANE_BITS = 14;
  localparam int DEF_BITS = 64;
  localparam int TRACK_BITS = 128;

  // broadcast lane fields
  localparam int LANE_VALID = 13;
  localparam int LANE_LAST = 12;
  localparam int LANE_EMPTY = 11;
  localparam int LANE_PARITY = 10;

  // hit word fields
  localparam int HIT_FINE_LSB = 10;
  localparam int HIT_TAG_LSB = 16;
  localparam int HIT_EMPTY = 30;
  localparam int HIT_LAST = 31;

  // track word fields
  localparam int TRACK_CHI2_LSB = 80;
  localparam int TRACK_TAG_LSB = 96;
  localparam int TRACK_TILE_LSB = 110;
  localparam int TRACK_PATTERN_LSB = 113;
  localparam int TRACK_MISSING_LSB = 124;
  localparam int TRACK_END = 127;

  // configuration memory codes inside a tile
  localparam logic [3:0] CFG_MEM_DEF0 = 4'd6;
  localparam logic [3:0] CFG_MEM_CLEAR = 4'd14;
  localparam logic [3:0] CFG_MEM_STATUS = 4'd15;

endpackage
