package ssm_pkg;

  localparam int TILES = 8;
  localparam int PAIRS = 32;
  localparam int MAX_TOKENS = 4;
  localparam int LANES = 2;

  localparam int COLUMNS_PER_LANE = 4;
  localparam int GROUP_COLUMNS = COLUMNS_PER_LANE * LANES;
  localparam int STATE_BITS = 128;
  localparam int OPERAND_BITS = 128;
  localparam int TILE_CHAINS = 16;
  localparam int TOP_CHAINS = 8;

  localparam logic [1:0] OP_PAIR = 2'd0;
  localparam logic [1:0] OP_COLUMN = 2'd1;
  localparam logic [1:0] OP_REQUEST = 2'd2;
  localparam logic [1:0] OP_MALFORMED = 2'd3;

endpackage
