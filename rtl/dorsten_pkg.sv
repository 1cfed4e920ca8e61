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
  localparam int GRAD_W       = 34;
  localparam int ERRSUM_W     = 22;
  localparam int GRAD_SHIFT   = 16;
  localparam int OFFSET_SHIFT = 2;
  localparam int UPDATE_DELAY = 300;

  // Pipeline
  localparam int LATENCY      = 15;
  localparam int RECORD_DELAY = 5;

  // Ring
  localparam logic [15:0] BLOCK_ID = 16'h0D01;

  // Ring register reset values
  localparam logic [11:0] TRIG_HYST_RESET    = 12'h010;
  localparam logic [3:0]  LMS_STEP_RESET     = 4'h8;
  localparam logic [10:0] OFFSET_LIMIT_RESET = 11'h040;

endpackage
