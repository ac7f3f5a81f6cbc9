// Lazulite-TTE constants

package tte_pkg;

  // engine size
  localparam int LANES = 4;
  localparam int CLUSTERS = 4;
  localparam int BANKS = 8;
  localparam int BANK_WORDS = 128;
  localparam int PAIR_ADDR_BITS = 10;
  localparam int FEATURES = 32;
  localparam int CLASSES = 8;
  localparam int THREADS = 8;
  localparam int TREE_BITS = 12;

  // record fields
  localparam logic [7:0] FEATURE_MISSING = 8'h80;
  localparam int LEAF_SCORE_BITS = 16;

  // sum widths
  localparam int LANE_SUM_BITS = 28;
  localparam logic [LANE_SUM_BITS-1:0] WALK_MARK = LANE_SUM_BITS'(1) << (LANE_SUM_BITS - 1);
  localparam int WALK_LIMIT_BITS = 15;
  localparam int SCORE_BITS = 30;

  // packet header
  localparam logic [15:0] MARKER = 16'h4C5A;
  localparam logic [3:0] TYPE_SAMPLE = 4'd1;
  localparam logic [3:0] TYPE_NODE = 4'd2;
  localparam int SAMPLE_BEATS = 4;
  localparam int MAX_NODE_BEATS = 1024;

  // command bus opcodes
  localparam logic [1:0] CMD_SAMPLE = 2'd0;
  localparam logic [1:0] CMD_NODE = 2'd1;

  // engine capacity
  localparam int SAMPLE_SLOTS = 128;
  localparam int RESULT_SLOTS = 128;
  localparam int SUM_FIFO_VECTORS = 2;

  // register map, byte addresses
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_RESET_STATUS = 12'h004;
  localparam logic [11:0] REG_MODE = 12'h100;
  localparam logic [11:0] REG_CLASSES = 12'h104;
  localparam logic [11:0] REG_TREES0 = 12'h110;
  localparam logic [11:0] REG_TREES1 = 12'h114;
  localparam logic [11:0] REG_TREES2 = 12'h118;
  localparam logic [11:0] REG_TREES3 = 12'h11C;
  localparam logic [11:0] REG_STATUS = 12'h120;
  localparam logic [11:0] REG_ERRORS = 12'h124;
  localparam logic [11:0] REG_SAMPLES = 12'h130;
  localparam logic [11:0] REG_RESULTS = 12'h134;
  localparam logic [11:0] REG_DROPPED = 12'h138;
  localparam logic [23:0] ID_PREFIX = 24'h4C5A01;

  // reset sequencer
  localparam int RESET_STRETCH = 16;
  localparam int TOP_RELEASE_DELAY = 4;

endpackage
