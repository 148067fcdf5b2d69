// ============================================================================
// sct_pkg.sv: shared sizes of the convolution engine
// ============================================================================

package sct_pkg;

  // ---------------------------------------------------------------- datapath
  localparam int CHANNELS          = 64;
  localparam int CHANNELS_PER_STEP = 8;
  localparam int GROUPS            = CHANNELS / CHANNELS_PER_STEP;
  localparam int GROUP_BITS        = $clog2(GROUPS);
  localparam int TILES             = 16;
  localparam int TILE_OUTPUTS      = 4;
  localparam int SLOTS             = 8;
  localparam int OFFSETS           = 27;
  localparam int ACC_BITS          = 32;

  // ------------------------------------------------------------------ memory
  localparam int MAX_VOXELS        = 512;
  localparam int ADDR_BITS         = 9;
  localparam int COUNT_BITS        = 10;
  localparam int COORD_BITS        = 32;

  // ------------------------------------------------------------------ stream
  localparam int VOX_BITS          = 128;
  localparam int WGT_BITS          = 512;
  localparam int DRAIN_BITS        = 128;
  localparam int TILE_WGT_BITS     = 32;
  localparam int FEAT_BITS         = 8 * CHANNELS_PER_STEP;

  // ---------------------------------------------------------------- pipeline
  // Hit path, counted from the feature SRAM address register (cycle 0) to
  // the accumulator write (cycle HIT_LATENCY - 1).
  localparam int TOP_STAGES        = 3;
  localparam int TILE_STAGES       = 6;
  localparam int HIT_LATENCY       = TOP_STAGES + TILE_STAGES;
  localparam int HIT_LATENCY_MAX   = 11;

  // -------------------------------------------------------------------- scan
  localparam int TILE_CHAINS       = 12;
  localparam int TOP_CHAINS        = 24;
  localparam int SCAN_CHAINS       = TILES * TILE_CHAINS + TOP_CHAINS;

endpackage
