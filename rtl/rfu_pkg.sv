package rfu_pkg;

  // Lanes per beat, 8 to 16. The slice is hardened at this size, so both
  // levels take it from here and the top passes no parameter to its slices.
  localparam int LANES = 16;

  // Address fields of a lane's nibble address N[47:0]
  localparam int ADDR_W = 48;
  localparam int LOD_W = 8;
  localparam int WORD_W = 44;
  localparam int TAG_W = 34;
  localparam int INDEX_W = 8;
  localparam int TAG_LSB = 14;
  localparam int INDEX_LSB = 6;
  localparam int BANK_LSB = 4;

  // Slice to top hand-offs
  localparam int EPOCH_W = 2;
  localparam int MISS_CREDITS = 4;
  localparam int WB_CREDITS = 4;
  localparam int SLICE_CHAINS = 12;
  localparam int TOP_CHAINS = 6;

  // Configuration opcodes, carried in lane 0's LOD field
  localparam logic [3:0] OP_INVALIDATE = 4'h1;
  localparam logic [3:0] OP_SET_FB_BASE = 4'h2;
  localparam logic [3:0] OP_FB_ENABLE = 4'h3;
  localparam logic [3:0] OP_FLUSH = 4'h4;
  localparam logic [3:0] OP_SET_MIN_LOD = 4'h5;

  // Residency entry meaning nothing is resident
  localparam logic [3:0] MIP_NONE = 4'hf;

endpackage
