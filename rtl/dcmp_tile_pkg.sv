// ============================================================================
// dcmp_tile_pkg.sv
// Shared sizes of the decoder tile
// ============================================================================

package dcmp_tile_pkg;

  localparam int LANES      = 8;
  localparam int WORD_BITS  = 128;
  localparam int STATE_BITS = 24;
  localparam int RANGES     = 16;
  localparam int FREQ_BITS  = 12;
  localparam int CUM_BITS   = 13;
  localparam int BASE_BITS  = 8;
  localparam int NB_BITS    = 3;
  localparam int INFO_BITS  = 14;

endpackage
