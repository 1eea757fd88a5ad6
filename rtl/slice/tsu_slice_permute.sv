// ============================================================================
// tsu_slice_permute.sv : byte permutation crossbar into the staging banks
// ============================================================================
module tsu_slice_permute
  import tsu_pkg::*;
(
  input  logic          clk,
  input  logic          reset,
  input  logic [1:0]    slot_phase,

  // Deskewed rotation
  input  logic [1023:0] position_data,
  input  logic [31:0]   position_valid,
  input  logic [31:0]   position_bad,

  // Rotation description, steady from slot phase 0 to 3 of the write slot
  input  logic          write_valid,
  input  logic          write_half,
  input  logic [3:0]    write_row_quad,
  input  logic          write_repair,
  input  logic [1:0]    write_mode,

  // Staging write ports
  output logic          bank_write,
  output logic [47:0]   bank_write_address,
  output logic [511:0]  bank_write_data,
  output logic [511:0]  bank_write_mask,
  output logic [7:0]    poison_write_data,
  output logic          poison_write_merge
);

  // Candidate word of 64 data bits, 8 byte valids and a poison bit
  localparam int WORD = 73;

  // ==========================================================================
  // Rotation setup
  // ==========================================================================

  // The deskew holds all four beats in slot phase 2, when both sets are
  // registered. Set 0 is written in phase 3 and set 1 in the next phase 0.
  logic [3:0] mode_select [2][8];
  logic [23:0] rotation_first;
  logic [23:0] rotation_second;
  logic [7:0] second_set;

  // The mode select is copied for each candidate word to limit its fan-out
  always_ff @(posedge clk) begin
    for (int set = 0; set < 2; set++) begin
      for (int candidate = 0; candidate < 8; candidate++) begin
        mode_select[set][candidate][0] <= (write_mode == MODE_T8);
        mode_select[set][candidate][1] <= (write_mode == MODE_T16);
        mode_select[set][candidate][2] <= (write_mode == MODE_T32);
        mode_select[set][candidate][3] <= (write_mode == MODE_CHB);
      end
    end
  end

  // Set x of staging bank b takes candidate (b - rotation) mod 8. The
  // rotation is copied for each bank, as the mode select is.
  always_ff @(posedge clk) begin
    case (write_mode)
      MODE_T32: begin
        rotation_first  <= {8{write_row_quad[2:0]}};
        rotation_second <= {8{write_row_quad[2:0] + 3'd2}};
      end
      MODE_CHB: begin
        rotation_first  <= {8{write_row_quad[1:0], 1'b0}};
        rotation_second <= {8{write_row_quad[1:0], 1'b0}};
      end
      default: begin
        rotation_first  <= {8{write_row_quad[2:0]}};
        rotation_second <= {8{write_row_quad[2:0] + 3'd1}};
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_write <= 1'b0;
      second_set <= '0;
    end else begin
      bank_write <= write_valid && (slot_phase == 2'd2 || slot_phase == 2'd3);
      second_set <= {8{slot_phase == 2'd3}};
    end
  end

  always_ff @(posedge clk) begin
    poison_write_merge <= write_repair;
  end

  // ==========================================================================
  // Write addresses
  // ==========================================================================

  // Source bank k of a T-mode candidate v is 3v mod 8. In CHB candidate v
  // is row v mod 4 of channel block v / 4 + 2x.
  function automatic logic [5:0] staging_address(input logic [1:0] mode, input logic half,
                                                 input logic [3:0] row_quad, input logic set,
                                                 input logic [2:0] candidate);
    logic [2:0] source_bank;
    logic [1:0] block;
    logic [3:0] quad;
    source_bank = 3'(3 * candidate);
    block = {set, candidate[2]};
    if (mode == MODE_CHB) begin
      quad = row_quad + {2'd0, block};
      return {half, quad, block[0]};
    end
    quad = row_quad + {1'b0, source_bank};
    if (mode == MODE_T32) begin
      return {half, quad[3:1], set, source_bank[2]};
    end
    return {half, quad, source_bank[2]};
  endfunction

  logic [2:0] rotation_next;
  logic       set_next;

  always_comb begin
    set_next = (slot_phase == 2'd3);
    case (write_mode)
      MODE_T32: rotation_next = write_row_quad[2:0] + {1'b0, set_next, 1'b0};
      MODE_CHB: rotation_next = {write_row_quad[1:0], 1'b0};
      default:  rotation_next = write_row_quad[2:0] + {2'b00, set_next};
    endcase
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_write_address[6*bank +: 6] <= staging_address(write_mode, write_half, write_row_quad, set_next,
                                                         3'(bank) - rotation_next);
    end
  end

  // ==========================================================================
  // Candidates
  // ==========================================================================

  // Poison, valid and data of byte lane of the word from (row, bank)
  function automatic logic [9:0] source_byte(input logic [1023:0] data, input logic [31:0] valid,
                                             input logic [31:0] bad, input int row, input int bank,
                                             input int lane);
    return {bad[8*row+bank], valid[8*row+bank], data[32*(8*row+bank)+8*lane +: 8]};
  endfunction

  // Candidate v of set x holds, in T8 and T16, lanes 2x and 2x + 1 of the
  // four rows of bank 3v mod 8, in T32 rows 2x and 2x + 1 of that bank, and
  // in CHB row v mod 4 of channel block v / 4 + 2x.
  logic [8*WORD-1:0] candidates [2];

  always_comb begin
    for (int set = 0; set < 2; set++) begin
      for (int candidate = 0; candidate < 8; candidate++) begin
        logic [7:0]  data_byte;
        logic [63:0] data_word;
        logic [7:0]  valid_bytes;
        logic        poison;
        int          source_bank;
        int          block;
        source_bank = (3 * candidate) % 8;
        block       = candidate / 4 + 2 * set;
        poison      = 1'b0;
        for (int lane = 0; lane < 8; lane++) begin
          logic [9:0] t8;
          logic [9:0] t16;
          logic [9:0] t32;
          logic [9:0] chb;
          logic [9:0] chosen;
          t8  = source_byte(position_data, position_valid, position_bad, lane % 4, source_bank, 2 * set + lane / 4);
          t16 = source_byte(position_data, position_valid, position_bad, lane / 2, source_bank, 2 * set + lane % 2);
          t32 = source_byte(position_data, position_valid, position_bad, 2 * set + lane / 4, source_bank, lane % 4);
          chb = source_byte(position_data, position_valid, position_bad, candidate % 4, 2 * block + lane / 4, lane % 4);
          chosen = ({10{mode_select[set][candidate][0]}} & t8) |
                   ({10{mode_select[set][candidate][1]}} & t16) |
                   ({10{mode_select[set][candidate][2]}} & t32) |
                   ({10{mode_select[set][candidate][3]}} & chb);
          data_byte = chosen[7:0];
          data_word[8*lane +: 8] = data_byte;
          valid_bytes[lane] = chosen[8];
          poison = poison | chosen[9];
        end
        candidates[set][WORD*candidate +: WORD] = {poison, valid_bytes, data_word};
      end
    end
  end

  // ==========================================================================
  // Bank rotation
  // ==========================================================================

  // Barrel rotation in three stages. Output b takes input (b - amount) mod 8,
  // and each output position uses its own copy of the amount.
  function automatic logic [8*WORD-1:0] rotate(input logic [8*WORD-1:0] words, input logic [23:0] amount);
    logic [8*WORD-1:0] stage;
    logic [8*WORD-1:0] shifted;
    stage = words;
    for (int level = 0; level < 3; level++) begin
      for (int bank = 0; bank < 8; bank++) begin
        if (amount[3*bank+level]) begin
          shifted[WORD*bank +: WORD] = stage[WORD*((bank + 8 - (1 << level)) % 8) +: WORD];
        end else begin
          shifted[WORD*bank +: WORD] = stage[WORD*bank +: WORD];
        end
      end
      stage = shifted;
    end
    return stage;
  endfunction

  logic [8*WORD-1:0] first_register;
  logic [8*WORD-1:0] second_register;

  always_ff @(posedge clk) begin
    if (write_valid && slot_phase == 2'd2) begin
      first_register  <= rotate(candidates[0], rotation_first);
      second_register <= rotate(candidates[1], rotation_second);
    end
  end

  // ==========================================================================
  // Write data
  // ==========================================================================

  // The set select is copied for each bank to limit its fan-out
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      logic [WORD-1:0] word;
      word = second_set[bank] ? second_register[WORD*bank +: WORD] : first_register[WORD*bank +: WORD];
      bank_write_data[64*bank +: 64] = word[63:0];
      for (int lane = 0; lane < 8; lane++) begin
        bank_write_mask[64*bank+8*lane +: 8] = {8{word[64+lane]}};
      end
      poison_write_data[bank] = word[72];
    end
  end

endmodule
