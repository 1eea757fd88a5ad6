// ============================================================================
// tsu_pkg.sv : sizes and codes shared by both levels
// ============================================================================
package tsu_pkg;

  // Slice width
  localparam int LANES          = 32;
  localparam int BANKS_PER_GROUP = LANES / 4;
  localparam int GROUPS         = 4;
  localparam int SLICES         = 4;

  // Shared memory
  localparam int SMEM_BANKS     = 32;
  localparam int SMEM_ADDR_BITS = 11;
  localparam int SMEM_WORD_BITS = 39;

  // Fabric
  localparam int LINE_WORDS     = 16;
  localparam int FAB_WORD_BITS  = 72;
  localparam int FAB_ADDR_BITS  = 41;
  localparam int SECTOR_BITS    = 288;

  // Scan
  localparam int SLICE_CHAINS   = 16;
  localparam int TOP_CHAINS     = 16;
  localparam int ALL_CHAINS     = TOP_CHAINS + SLICES * SLICE_CHAINS;

  // Conversion modes
  localparam logic [1:0] MODE_T8  = 2'd0;
  localparam logic [1:0] MODE_T16 = 2'd1;
  localparam logic [1:0] MODE_T32 = 2'd2;
  localparam logic [1:0] MODE_CHB = 2'd3;

endpackage
