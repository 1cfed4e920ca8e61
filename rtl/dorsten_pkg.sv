// ----------------------------------------------------------------------------
// dorsten_pkg.sv : design parameters and number formats
// ----------------------------------------------------------------------------

package dorsten_pkg;

  // Sizing
  localparam int TAPS       = 3;
  localparam int HALF_TAPS  = (TAPS - 1) / 2;
  localparam int PHASES     = 4;

  // Number formats
  localparam int SAMPLE_W   = 10;
  localparam int CORR_W     = 12;
  localparam int COEF_W     = 12;
  localparam int COEF_FRAC  = 10;
  localparam int ERROR_W    = 14;
  localparam int FRAC_W     = 8;
  localparam int TABLE_W    = 15;
  localparam int TABLE_FRAC = 14;

  // Memories
  localparam int SETS       = 64;
  localparam int SET_W      = 64;
  localparam int SNAP_DEPTH = 256;
  localparam int SNAP_W     = 32;
  localparam int TABLE_ENTRIES = 32;
  localparam int ENTRY_W    = 46;

  // LMS
  localparam int POWER_W       = 34;
  localparam int ASYM_W        = 36;
  localparam int DIFF_POWER_W  = 36;
  localparam int MEAN_W        = 24;
  localparam int TAP_FRAC_W    = 9;
  localparam int TAP_W         = COEF_W + TAP_FRAC_W;
  localparam int GAIN_SHIFT    = 18;
  localparam int TIMING_SHIFT  = 19;
  localparam int DIFF_CAP      = 5;
  localparam int OFFSET_SHIFT  = 1;
  localparam int OFFSET_FRAC_W = 6;
  localparam int STEP_MIN      = 2;
  localparam int SNAPSHOTS_LOG_MAX = 4;
  localparam int UPDATE_DELAY  = 302;

  // Pipeline
  localparam int LATENCY      = 15;
  localparam int RECORD_DELAY = 5;

  // Ring
  localparam logic [15:0] BLOCK_ID = 16'h0D01;

  // Ring register reset values
  localparam logic [11:0] TRIG_HYST_RESET    = 12'h010;
  localparam logic [3:0]  LMS_STEP_RESET     = 4'h7;
  localparam logic [2:0]  LMS_SNAPSHOTS_RESET = 3'h4;
  localparam logic [10:0] OFFSET_LIMIT_RESET = 11'h040;

endpackage
