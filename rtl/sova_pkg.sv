// ----------------------------------------------------------------------
// sova_pkg.sv
// Sizes and widths shared by the equalizer
// ----------------------------------------------------------------------

package sova_pkg;

  // reliability window
  localparam int RELIABILITY_DEPTH = 28;

  // configuration ring
  localparam int RING_LENGTH       = 188;
  localparam int HYPOTHESIS_COUNT  = 8;
  localparam int HYPOTHESIS_BITS   = 22;
  localparam int DOPPLER_BITS      = 16;
  localparam int TIMING_BITS       = 6;
  localparam int SYMBOL_COUNT_BITS = 9;
  localparam int MIN_SYMBOLS       = 32;
  localparam int MAX_SYMBOLS       = 504;
  localparam int DEFAULT_SYMBOLS   = 256;
  localparam int GUARD_SYMBOLS     = 5;

  // sample path
  localparam int SAMPLE_BITS       = 16;
  localparam int CIC_BITS          = 28;
  localparam int FILTER_BITS       = 12;
  localparam int DIFFERENCE_BITS   = 10;

  // trellis
  localparam int STATE_COUNT       = 8;
  localparam int BRANCH_COUNT      = 16;
  localparam int BRANCH_BITS       = 7;
  localparam int METRIC_BITS       = 10;
  localparam int RELIABILITY_BITS  = 6;
  localparam int SCORE_BITS        = 17;
  localparam int SOFT_BITS         = 8;

endpackage
