package dpd_pkg;

  // memory taps, 1 or 2
  parameter int NUM_TAPS = 2;

  // number formats
  parameter int SAMPLE_WIDTH = 16;
  parameter int GAIN_WIDTH = 14;
  parameter int ENTRY_WIDTH = 2 * GAIN_WIDTH;
  parameter int FB_WIDTH = 14;

  // working tables
  parameter int NUM_BINS = 16;
  parameter int BIN_WIDTH = 4;
  parameter int FRACTION_WIDTH = 8;
  parameter int PAIR_WIDTH = 3;
  parameter logic [ENTRY_WIDTH-1:0] ENTRY_UNITY = {14'd0, 14'd4096};
  parameter logic [ENTRY_WIDTH-1:0] ENTRY_ZERO = '0;

  // adaptation
  parameter int DELAY_WIDTH = 8;
  parameter int DELAY_MAX = 250;
  parameter int MU_WIDTH = 4;
  parameter int MU_RESET = 7;
  parameter int STEP_BASE = 16;
  parameter int LFSR_WIDTH = 31;
  parameter logic [LFSR_WIDTH-1:0] LFSR_SEED = 31'h12345678;
  parameter int AGE_WIDTH = 8;

  // history buffer, two samples a word
  parameter int HISTORY_POINTER_WIDTH = 8;
  parameter int HISTORY_DATA_WIDTH = 64;
  parameter int HISTORY_READ_OFFSET = 5;

  // set store
  parameter int NUM_SETS = 64;
  parameter int DIRECTION_WIDTH = 10;
  parameter int SET_WORD_WIDTH = 128;
  parameter int SET_ADDRESS_WIDTH = 8;

  // capture
  parameter int CAPTURE_PAIRS = 512;
  parameter int CAPTURE_ADDRESS_WIDTH = 8;
  parameter int CAPTURE_WORD_WIDTH = 64;

  // clock enable
  parameter int HOLD_CYCLES = 4;
  parameter int DRAIN_EXTRA = 32;
  parameter int DRAIN_WIDTH = 9;

  // register bus
  parameter int REG_ADDRESS_WIDTH = 12;
  parameter int REG_DATA_WIDTH = 32;

endpackage
