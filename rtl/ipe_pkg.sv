// ===========================================================================
// ipe_pkg.sv : Halfmoon-IPE parameters and event schedule
// ===========================================================================

package ipe_pkg;

  // Candidate windows
  localparam int WINDOW_POSITIONS = 7;
  localparam int FIRST_START      = (13 - WINDOW_POSITIONS) / 2;
  localparam int SUM_WIDTH        = 14;
  localparam int NSUM_WIDTH       = 17;
  localparam int ROW_ENTRY_BITS   = SUM_WIDTH * WINDOW_POSITIONS;

  // Image
  localparam int ROWS    = 32;
  localparam int COLUMNS = 32;
  localparam int PIXELS  = ROWS * COLUMNS;
  localparam int EVENT_WORDS = 3 * PIXELS;

  // Event schedule, in cycles after the event's last word
  localparam int SWEEP_START  = 4;
  localparam int SWEEP_END    = 1119;
  localparam int CLEAN_START  = 1120;
  localparam int CLEAN_END    = 2759;
  localparam int PARAM_START  = 2760;
  localparam int PARAM_END    = 4079;
  localparam int RECORD_LOAD  = 4095;
  localparam int EVENT_CYCLES = 4096;

  // Threshold word after a fabric reset: seed 600, boundary 120
  localparam logic [31:0] DEFAULT_THRESHOLDS = 32'h0258_0078;

endpackage
