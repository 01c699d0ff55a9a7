// ============================================================================
// mlse_pkg.sv: sizes and schedule constants
// ============================================================================

package mlse_pkg;

  // ---------------------------------------------------------------- sizing
  localparam int ENGINES_PER_TILE = 1;
  localparam int TILES            = 8;
  localparam int ENGINES          = TILES * ENGINES_PER_TILE;

  // --------------------------------------------------------------- formats
  localparam int SAMPLE_BITS      = 7;
  localparam int JOINT_BITS       = 2 * SAMPLE_BITS;
  localparam int WORD_SAMPLES     = 4;
  localparam int WORD_BITS        = WORD_SAMPLES * JOINT_BITS;
  localparam int TAP_BITS         = 8;
  localparam int TAPS_BITS        = 6 * TAP_BITS;
  localparam int SEGMENT_BITS     = 8;
  localparam int CFG_BITS         = TAPS_BITS + SEGMENT_BITS;
  localparam int BM_BITS          = 7;
  localparam int PM_BITS          = 9;
  localparam int ENTRY_BITS       = 16;
  localparam int GROUP_SAMPLES    = 12;

  // --------------------------------------------------------------- windows
  localparam int WINDOW_STEPS     = 128;
  localparam int HEAD_STEPS       = 16;
  localparam int KEPT_STEPS       = 96;

  // -------------------------------------------------------------- schedule
  localparam int S0               = 8;
  localparam int TB_BASE          = 20;
  localparam int D_OUT            = 148;
  localparam int IN_DELAY         = 2;
  localparam int DEC_DELAY        = 4;
  localparam int TILE_STEPS       = 5;

endpackage
