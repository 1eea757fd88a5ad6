// ============================================================================
// tsu_slice_check.sv : SEC-DED (39,32) check, correction and deskew
// ============================================================================
module tsu_slice_check
  import tsu_ecc_pkg::*;
(
  input  logic          clk,
  input  logic          reset,
  input  logic [1:0]    slot_phase,
  input  logic [1:0]    row,

  // Return data
  input  logic [7:0]    rdd_valid,
  input  logic [311:0]  rdd_data,

  // One rotation by row within the quad and bank within the group
  output logic [1023:0] position_data,
  output logic [31:0]   position_valid,
  output logic [31:0]   position_bad,

  // Counts of this cycle's returned words
  output logic [3:0]    corrected_count,
  output logic [3:0]    uncorrected_count
);

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic [7:0]   input_valid;
  logic [311:0] input_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= '0;
    end else begin
      input_valid <= rdd_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      if (rdd_valid[bank]) begin
        input_data[39*bank +: 39] <= rdd_data[39*bank +: 39];
      end
    end
  end

  // ==========================================================================
  // Syndrome
  // ==========================================================================

  logic [7:0]   syndrome_valid;
  logic [255:0] syndrome_data;
  logic [55:0]  syndrome;

  always_ff @(posedge clk) begin
    if (reset) begin
      syndrome_valid <= '0;
    end else begin
      syndrome_valid <= input_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      if (input_valid[bank]) begin
        syndrome_data[32*bank +: 32] <= input_data[39*bank +: 32];
        syndrome[7*bank +: 7]        <= input_data[39*bank+32 +: 7] ^ smem_check(input_data[39*bank +: 32]);
      end
    end
  end

  // ==========================================================================
  // Correction
  // ==========================================================================

  logic [255:0] corrected_data;
  logic [7:0]   word_corrected;
  logic [7:0]   word_bad;

  // A syndrome of one bit is a check-bit error. Any other that matches no
  // data column is uncorrectable, and the data passes as received.
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      logic [6:0]  bank_syndrome;
      logic [31:0] flips;
      bank_syndrome = syndrome[7*bank +: 7];
      flips = smem_flips(bank_syndrome);
      corrected_data[32*bank +: 32] = syndrome_data[32*bank +: 32] ^ flips;
      word_corrected[bank] = syndrome_valid[bank] && ((flips != '0) || smem_check_bit_error(bank_syndrome));
      word_bad[bank]       = syndrome_valid[bank] && (bank_syndrome != '0) && (flips == '0) && !smem_check_bit_error(bank_syndrome);
    end
  end

  // ==========================================================================
  // Deskew
  // ==========================================================================

  // The bank group of the word in the syndrome register is its row within
  // the quad. A rotation's words arrive in slot phases 2 to 1, and a group
  // can be met twice or not at all when the group offset advances, so the
  // rows are cleared as the rotation starts and then only gain words.
  logic window_start;

  assign window_start = (slot_phase == 2'd2);

  always_ff @(posedge clk) begin
    for (int position = 0; position < 4; position++) begin
      if (reset) begin
        position_valid[8*position +: 8] <= '0;
        position_bad[8*position +: 8]   <= '0;
      end else if (row == 2'(position)) begin
        if (window_start) begin
          position_valid[8*position +: 8] <= syndrome_valid;
          position_bad[8*position +: 8]   <= word_bad;
        end else begin
          position_valid[8*position +: 8] <= position_valid[8*position +: 8] | syndrome_valid;
          position_bad[8*position +: 8]   <= position_bad[8*position +: 8] | word_bad;
        end
      end else if (window_start) begin
        position_valid[8*position +: 8] <= '0;
        position_bad[8*position +: 8]   <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int position = 0; position < 4; position++) begin
      for (int bank = 0; bank < 8; bank++) begin
        if (row == 2'(position) && syndrome_valid[bank]) begin
          position_data[32*(8*position+bank) +: 32] <= corrected_data[32*bank +: 32];
        end
      end
    end
  end

  // ==========================================================================
  // Error counts
  // ==========================================================================

  logic [7:0] corrected_flags;
  logic [7:0] bad_flags;

  function automatic logic [3:0] population(input logic [7:0] flags);
    logic [3:0] total;
    total = '0;
    for (int bank = 0; bank < 8; bank++) begin
      total = total + {3'd0, flags[bank]};
    end
    return total;
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      corrected_flags   <= '0;
      bad_flags         <= '0;
      corrected_count   <= '0;
      uncorrected_count <= '0;
    end else begin
      corrected_flags   <= word_corrected;
      bad_flags         <= word_bad;
      corrected_count   <= population(corrected_flags);
      uncorrected_count <= population(bad_flags);
    end
  end

endmodule
