// Shared sizes and constants of the tracker and its correlator tiles
package tracker_pkg;

  // lanes per tile: 2, 3 or 4, never overridden at an instance
  localparam int LANES = 3;

  localparam int TILES = 4;
  localparam int CHANNELS_PER_TILE = (LANES == 4) ? 6 : (LANES == 3) ? 5 : 3;
  localparam int CHANNELS = TILES * CHANNELS_PER_TILE;

  // sample buffer
  localparam int WORDS_PER_BUFFER = 512;
  localparam int SAMPLES_PER_BUFFER = 2048;

  // arithmetic widths
  localparam int SAMPLE_WIDTH = 4;
  localparam int PRODUCT_WIDTH = 9;
  localparam int SUM_WIDTH = 26;
  localparam int SUMS = 24;
  localparam int BEAT_SUMS = 4;
  localparam int DUMP_BEATS = 6;
  localparam int DUMP_WIDTH = BEAT_SUMS * SUM_WIDTH;

  // code generator
  localparam int CODE_LENGTH = 10230;
  localparam int LFSR_WIDTH = 14;

  // feedback masks, coefficients x^1 to x^14 of the octal polynomials
  // 40503, 50661, 64021 and 51445 in bits 0 to 13
  localparam logic [13:0] TAPS_E5A_REG1 = 14'h20a1;
  localparam logic [13:0] TAPS_E5A_REG2 = 14'h28d8;
  localparam logic [13:0] TAPS_E5B_REG1 = 14'h3408;
  localparam logic [13:0] TAPS_E5B_REG2 = 14'h2992;

  // context slot words (32 words of 64 bits per channel)
  localparam int CTX_SUMS_FIRST = 0;
  localparam int CTX_SUMS_WORDS = 10;
  localparam int CTX_CARRIER = 10;
  localparam int CTX_CODE = 11;
  localparam int CTX_LFSR_LOW = 12;
  localparam int CTX_LFSR_HIGH = 13;
  localparam int CTX_CARRIER_RATES = 14;
  localparam int CTX_CODE_RATE = 15;
  localparam int CTX_ADJUST = 16;
  localparam int CTX_APPLIED = 17;
  localparam int CTX_START_LOW = 18;
  localparam int CTX_START_HIGH = 19;
  localparam int CTX_INIT_LFSR_LOW = 20;
  localparam int CTX_INIT_LFSR_HIGH = 21;
  localparam int CTX_INIT_CODE = 22;
  localparam int CTX_INIT_CARRIER = 23;
  localparam int CTX_CONTROL = 31;

  // loop state words (8 words of 32 bits per channel)
  localparam int LS_CARRIER_INTEGRATOR = 0;
  localparam int LS_SUBCARRIER_INTEGRATOR = 1;
  localparam int LS_CODE_INTEGRATOR = 2;
  localparam int LS_STATUS = 3;

  // result records
  localparam int RECORD_WORDS = 20;

  // dump beat that carries the schedule report instead of sums
  localparam logic [2:0] REPORT_BEAT = 3'd7;

endpackage
