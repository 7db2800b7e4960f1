// ----------------------------------------------------------------------
// sd_pkg.sv    Detector widths, sizes and field offsets
// ----------------------------------------------------------------------

package sd_pkg;

  // ---------------------------------------------------------------------
  // Size
  // ---------------------------------------------------------------------
  localparam int CHILDREN_PER_CYCLE = 1;
  localparam int TILES              = 8;
  localparam int CREDITS_PER_TILE   = 2;
  localparam int LEVELS             = 8;
  localparam int FIRST_DESCENT      = 20;
  localparam int MAX_CAP            = 64;

  // ---------------------------------------------------------------------
  // Stream beats
  // ---------------------------------------------------------------------
  localparam int BEAT_WIDTH   = 96;
  localparam int OUT_WIDTH    = 48;
  localparam int DECISION_WIDTH = 40;
  localparam int TAG_WIDTH    = 7;
  localparam int SEQ_WIDTH    = 8;

  localparam logic [1:0] KIND_VECTOR    = 2'b00;
  localparam logic [1:0] KIND_ROW_FIRST = 2'b01;
  localparam logic [1:0] KIND_ROW_NEXT  = 2'b10;
  localparam logic [1:0] KIND_CONFIG    = 2'b11;

  localparam logic [23:0] RADIUS_DEFAULT = 24'hFFFFFF;

  // ---------------------------------------------------------------------
  // Ring buses
  // ---------------------------------------------------------------------
  localparam int FWD_WIDTH  = 112;
  localparam int FWD_VALID  = 96;
  localparam int FWD_KIND   = 97;
  localparam int FWD_BANK   = 98;
  localparam int FWD_HOP    = 99;
  localparam int FWD_SEQ    = 103;
  localparam int FWD_LAST   = 111;

  localparam int RET_WIDTH  = 56;
  localparam int RET_VALID  = 40;
  localparam int RET_CAP    = 41;
  localparam int RET_BANK   = 42;
  localparam int RET_SEQ    = 43;
  localparam int RET_PASS   = 51;
  localparam int RET_SPARE  = 55;

  // ---------------------------------------------------------------------
  // Factor image
  // ---------------------------------------------------------------------
  localparam int IMAGE_WIDTH   = 672;
  localparam int IMAGE_BEATS   = 7;
  localparam int FACTOR_WIDTH  = 624;
  localparam int IMAGE_Q       = 0;
  localparam int IMAGE_RDIAG   = 384;
  localparam int IMAGE_ROFF    = 432;
  localparam int IMAGE_INV     = 576;
  localparam int IMAGE_RADIUS  = 624;
  localparam int IMAGE_CAP     = 648;
  localparam int IMAGE_SHIFT   = 655;

  // Bits from IMAGE_STORED up are zero in every image and are not kept
  localparam int IMAGE_STORED  = IMAGE_SHIFT + 12;

  // ---------------------------------------------------------------------
  // Arithmetic widths
  // ---------------------------------------------------------------------
  localparam int SAMPLE_WIDTH  = 12;
  localparam int Z_WIDTH       = 20;
  localparam int TARGET_WIDTH  = 22;
  localparam int TERM_WIDTH    = 23;
  localparam int PD_WIDTH      = 24;
  localparam int SYMBOL_WIDTH  = 6;

endpackage
