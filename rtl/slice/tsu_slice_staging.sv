// ============================================================================
// tsu_slice_staging.sv : eight staging banks with poison flags
// ============================================================================
module tsu_slice_staging (
  input  logic         clk,

  // Write port, one word a bank
  input  logic         bank_write,
  input  logic [47:0]  bank_write_address,
  input  logic [511:0] bank_write_data,
  input  logic [511:0] bank_write_mask,
  input  logic [7:0]   poison_write_data,
  input  logic         poison_write_merge,

  // Read port, one word a bank
  input  logic [7:0]   bank_read,
  input  logic [47:0]  bank_read_address,
  output logic [511:0] bank_read_data,
  output logic [7:0]   poison_read_data
);

  // ==========================================================================
  // Banks
  // ==========================================================================

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    tsu_regfile_64x64 u_bank (
      .clk           (clk),
      .write_enable  (bank_write),
      .write_address (bank_write_address[6*bank +: 6]),
      .write_data    (bank_write_data[64*bank +: 64]),
      .write_mask    (bank_write_mask[64*bank +: 64]),
      .read_enable   (bank_read[bank]),
      .read_address  (bank_read_address[6*bank +: 6]),
      .read_data     (bank_read_data[64*bank +: 64])
    );
  end

  // ==========================================================================
  // Poison flags
  // ==========================================================================

  // The first write of a word in a tile replaces its flag, which clears
  // what the previous tile in the half left. A repair write only adds to it.
  logic [63:0] poison [8];

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      for (int address = 0; address < 64; address++) begin
        if (bank_write && bank_write_address[6*bank +: 6] == 6'(address)) begin
          poison[bank][address] <= poison_write_data[bank] | (poison_write_merge & poison[bank][address]);
        end
      end
    end
  end

  // Read with the banks, so the flag comes out with the word
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      if (bank_read[bank]) begin
        poison_read_data[bank] <= poison[bank][bank_read_address[6*bank +: 6]];
      end
    end
  end

endmodule
