// ============================================================================
// tsu_slice_ecc_gen.sv : SEC-DED (72,64) generation and sector output
// ============================================================================
module tsu_slice_ecc_gen
  import tsu_ecc_pkg::*;
(
  input  logic         clk,
  input  logic         reset,

  // Gathered sector
  input  logic         sector_valid,
  input  logic         sector_first,
  input  logic         sector_last,
  input  logic [255:0] sector_data,
  input  logic [3:0]   sector_poison,

  // Slice outputs
  output logic         sec_valid,
  output logic [287:0] sec_data,
  output logic         tile_done,
  output logic         tile_error
);

  // ==========================================================================
  // Check bits
  // ==========================================================================

  // A poisoned word carries its check bits inverted
  logic [287:0] coded;

  always_comb begin
    for (int word = 0; word < 4; word++) begin
      coded[72*word +: 64]   = sector_data[64*word +: 64];
      coded[72*word+64 +: 8] = fabric_check(sector_data[64*word +: 64]) ^ {8{sector_poison[word]}};
    end
  end

  // ==========================================================================
  // Output registers
  // ==========================================================================

  // Every byte of a tile leaves in exactly one sector, so the tile had an
  // uncorrectable read if and only if one of its sectors carries poison.
  logic tile_poisoned;
  logic sector_poisoned;

  assign sector_poisoned = (sector_poison != '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      sec_valid     <= 1'b0;
      sec_data      <= '0;
      tile_done     <= 1'b0;
      tile_error    <= 1'b0;
      tile_poisoned <= 1'b0;
    end else begin
      sec_valid  <= sector_valid;
      tile_done  <= sector_valid && sector_last;
      tile_error <= sector_valid && sector_last && (sector_poisoned || (tile_poisoned && !sector_first));
      if (sector_valid) begin
        sec_data      <= coded;
        tile_poisoned <= sector_poisoned || (tile_poisoned && !sector_first);
      end
    end
  end

endmodule
