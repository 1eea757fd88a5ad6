// ============================================================================
// tsu_pkg.sv : sizes and codes shared by both levels
// ============================================================================
package tsu_pkg;

  // Slice width
  // The slice is written for 32 lanes only. 16 lanes would need the rotation
  // over eight groups, which no unit implements.
  /* verilator lint_off UNUSEDPARAM */
  localparam int LANES          = 32;
  /* verilator lint_on UNUSEDPARAM */

  // Shared memory
  localparam int SMEM_ADDR_BITS = 11;
  localparam int SMEM_WORD_BITS = 39;

  // Sector
  localparam int SECTOR_BITS    = 288;

  // Scan
  localparam int SLICE_CHAINS   = 16;

  // Conversion modes
  localparam logic [1:0] MODE_T8  = 2'd0;
  localparam logic [1:0] MODE_T16 = 2'd1;
  localparam logic [1:0] MODE_T32 = 2'd2;
  localparam logic [1:0] MODE_CHB = 2'd3;

endpackage
