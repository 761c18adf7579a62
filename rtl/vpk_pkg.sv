package vpk_pkg;

  // sizing
  localparam int NUM_SLICES = 8;
  localparam int SLICE_BITS = $clog2(NUM_SLICES);

  // request vector
  localparam int LANES = 16;
  localparam int LANE_BITS = $clog2(LANES);
  localparam int INDEX_WIDTH = 24;
  localparam int VALUE_WIDTH = 64;

  // address split
  localparam int WORD_BITS = 2;
  localparam int WORDS = 1 << WORD_BITS;
  localparam int SET_BITS = 6;
  localparam int SETS = 1 << SET_BITS;
  localparam int WAYS = 2;
  localparam int TAG_WIDTH = INDEX_WIDTH - WORD_BITS - SLICE_BITS - SET_BITS;
  localparam int TAG_FIELD = 14;
  localparam int LOCAL_INDEX_WIDTH = INDEX_WIDTH - SLICE_BITS;
  localparam int LINE_ADDR_WIDTH = TAG_WIDTH + SET_BITS;
  localparam int GLOBAL_LINE_WIDTH = INDEX_WIDTH - WORD_BITS;

  // slice storage
  localparam int QUEUE_DEPTH = 16;
  localparam int WB_DEPTH = 4;
  localparam int DATA_ADDR_WIDTH = SET_BITS + 1;
  localparam int TAG_RAM_WIDTH = WAYS * TAG_FIELD;
  localparam int LINE_WIDTH = WORDS * VALUE_WIDTH;
  localparam int PAIR_WORDS = 2;
  localparam int WORD_PAIRS = WORDS / PAIR_WORDS;

  // credits
  localparam int UPDATE_CREDITS = QUEUE_DEPTH;
  localparam int WB_CREDITS = 1;

  // level-two channel
  localparam int L2_ADDR_WIDTH = 35;

  // scan
  localparam int SLICE_CHAINS = 8;
  localparam int SPINE_CHAINS = 24;
  localparam int TOP_CHAINS = SPINE_CHAINS + NUM_SLICES * SLICE_CHAINS;

  // memory test
  localparam int MACROS_PER_SLICE = WORDS + 1;
  localparam int MBIST_RESULTS = NUM_SLICES * MACROS_PER_SLICE;

  // configuration packets: lane 0 index[23:20] operation, index[7:0] register
  localparam logic [3:0] OP_WRITE = 4'h1;
  localparam logic [3:0] OP_FLUSH = 4'h2;
  localparam logic [3:0] OP_MBIST = 4'h3;
  localparam logic [3:0] OP_READ = 4'h4;

  localparam logic [7:0] REG_WINDOW_BASE = 8'h00;
  localparam logic [7:0] REG_WINDOW_SIZE = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_MBIST_RESULT = 8'h03;
  localparam logic [7:0] REG_DROPPED = 8'h04;
  localparam logic [7:0] REG_ERRORS = 8'h05;
  localparam logic [7:0] REG_CYCLES = 8'h06;
  localparam logic [7:0] REG_RETIRED_BASE = 8'h10;

  localparam int WINDOW_SIZE_WIDTH = INDEX_WIDTH + 1;
  localparam int COUNTER_WIDTH = 32;

  // reset
  localparam int RESET_MIN_CYCLES = 8;

endpackage
