package eq_pkg;

  // sizing
  localparam int FFE_TAPS = 4;

  // input bus and blocks
  localparam int SAMPLE_BITS = 6;
  localparam int LANES = 64;
  localparam int BUS_BITS = LANES * SAMPLE_BITS;
  localparam int LEAD = 16;
  localparam int NEW_SYMBOLS = 128;
  localparam int TRAIL = 8;
  localparam int BLOCK_LEN = LEAD + NEW_SYMBOLS + TRAIL;
  localparam int WINDOW = 8;
  localparam int WINDOWS = BLOCK_LEN / WINDOW;
  localparam int ENGINES = 8;

  // equalizer arithmetic
  localparam int COEF_BITS = 8;
  localparam int LEVEL_BITS = 8;
  localparam int FFE_SHIFT = 3;
  localparam int SOFT_BITS = 14;
  localparam int ERROR_BITS = 16;
  localparam int MAIN_CURSOR = 1;

  // accumulators
  localparam int PHASES = 64;
  localparam int FIELD_BITS = 24;
  localparam int COUNT_BITS = 20;
  localparam int TERMS = FFE_TAPS + 2;
  localparam int FIELDS = FFE_TAPS + 4;
  localparam int WORD_BITS = 256;
  localparam int CLEAR_FIELD = 15;
  localparam int RD_ADDR_BITS = 10;

  // epochs
  localparam int EPOCH_LOG2_MIN = 9;
  localparam int EPOCH_LOG2_MAX = 16;
  localparam int EPOCH_LOG2_RESET = 9;

  // reset values of the working taps
  localparam logic signed [COEF_BITS-1:0] MAIN_RESET = 8'sd64;
  localparam logic signed [COEF_BITS-1:0] H1_RESET = 8'sd0;
  localparam logic [LEVEL_BITS-1:0] LEVEL_RESET = 8'd80;
  localparam logic [LEVEL_BITS-1:0] LEVEL_MIN = 8'd4;
  localparam logic [7:0] EE_THRESHOLD_RESET = 8'd16;

  // scan chains of one engine
  localparam int ENGINE_CHAINS = 4;
  localparam int TOP_CHAINS = ENGINES * ENGINE_CHAINS + 5;

endpackage
