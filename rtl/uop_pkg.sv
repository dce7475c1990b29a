package uop_pkg;

  // fetch address fields
  localparam int ADDR_W = 48;
  localparam int OFFSET_W = 4;
  localparam int BANK_W = 3;
  localparam int SET_W = 6;
  localparam int TAG_W = 35;
  localparam int KEY_W = TAG_W + OFFSET_W;

  localparam int BANKS = 8;
  localparam int SETS = 64;
  localparam int WAYS = 2;

  // line contents
  localparam int UOP_W = 128;
  localparam int LINE_UOPS = 4;
  localparam int LINE_W = UOP_W * LINE_UOPS;
  localparam int COUNT_W = 2;

  // line pointer: bank, set, way
  localparam int PTR_W = BANK_W + SET_W + 1;
  localparam int PTR_GROUP_W = 1 + 2 * PTR_W;

  // metadata word layout, 64 bits, full
  localparam int META_W = 64;
  localparam int META_TAG_LSB = 0;
  localparam int META_OFFSET_LSB = 35;
  localparam int META_COUNT_LSB = 39;
  localparam int META_TAG_PARITY = 41;
  localparam int META_PTR_VALID = 42;
  localparam int META_PTR0_LSB = 43;
  localparam int META_PTR1_LSB = 53;
  localparam int META_PTR_PARITY = 63;

  // fill write buffer depth in each bank, accepted from 2 to 6
  localparam int FILL_DEPTH = 6;

  // fetch-target queue and uop queue
  localparam int FTQ_DEPTH = 8;
  localparam int SLOTS = 8;
  localparam int UQ_CREDITS = 64;

  // test
  localparam int BANK_CHAINS = 2;
  localparam int CORE_CHAINS = BANKS * BANK_CHAINS;
  localparam int CHAINS = CORE_CHAINS + 1;
  localparam int MACROS_PER_BANK = 6;

endpackage
