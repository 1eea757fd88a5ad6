// ============================================================================
// tsu_slice_gather.sv : sector gather from the staging banks
// ============================================================================
module tsu_slice_gather
  import tsu_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic [1:0]   slot_phase,
  input  logic         pause,

  // Half state
  input  logic [1:0]   tile_ready,
  input  logic [1:0]   tile_pending,
  input  logic [3:0]   half_mode,
  output logic         gather_active,
  output logic         gather_half,
  output logic [3:0]   gather_line,
  output logic         gather_start,
  output logic         gather_issue,

  // Staging read port
  output logic [7:0]   bank_read,
  output logic [47:0]  bank_read_address,
  input  logic [511:0] bank_read_data,
  input  logic [7:0]   poison_read_data,

  // Gathered sector
  output logic         sector_valid,
  output logic         sector_first,
  output logic         sector_last,
  output logic [255:0] sector_data,
  output logic [3:0]   sector_poison,
  output logic         pipeline_busy
);

  // ==========================================================================
  // Sector order
  // ==========================================================================

  // Lines start in slot phase 0 only, so the first sector of each line
  // leaves four cycles later in the slice's line slot.
  logic       active;
  logic       half;
  logic [5:0] sector;
  logic [1:0] active_mode;
  logic       line_slot;
  logic       lock;
  logic       start;
  logic       issue;
  logic [1:0] mode;

  assign line_slot = (slot_phase == 2'd0);

  // A newer tile already fills the half being read, so the gather must not
  // stop until the half is read out.
  assign lock = tile_pending[half];

  always_comb begin
    start = 1'b0;
    if (active) begin
      issue = (sector[1:0] != 2'd0) || (line_slot && (!pause || lock));
    end else begin
      start = line_slot && tile_ready[half] && !pause;
      issue = start;
    end
  end

  assign mode = active ? active_mode : half_mode[2*half +: 2];

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      half   <= 1'b0;
      sector <= '0;
    end else if (issue) begin
      sector <= sector + 6'd1;
      if (start) begin
        active <= 1'b1;
      end else if (sector == 6'd63) begin
        active <= 1'b0;
        half   <= !half;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      active_mode <= half_mode[2*half +: 2];
    end
  end

  assign gather_active = active;
  assign gather_half   = half;
  assign gather_line   = sector[5:2];
  assign gather_start  = start;
  assign gather_issue  = issue;

  // ==========================================================================
  // Read addresses and sources
  // ==========================================================================

  logic [7:0]  read_next;
  logic [47:0] address_next;
  logic [23:0] chunk_bank_next;
  logic [7:0]  chunk_half_next;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      logic [2:0] offset;
      logic [4:0] address;
      case (mode)
        MODE_T8: begin
          offset  = 3'(bank) - sector[4:2];
          address = {sector[0], offset, sector[5]};
          read_next[bank] = 1'b1;
        end
        MODE_T16: begin
          offset  = 3'(bank) - {sector[0], 2'b00} - sector[4:2];
          address = {sector[1:0], offset[1:0], sector[5]};
          read_next[bank] = !offset[2];
        end
        MODE_T32: begin
          offset  = 3'(bank) - {sector[1:0], 1'b0} - {sector[4:3], 1'b0};
          address = {sector[2:0], offset[1], sector[5]};
          read_next[bank] = !offset[2];
        end
        default: begin
          offset  = 3'(bank) - {sector[5:4], 1'b0} - {sector[1:0], 1'b0};
          address = {sector[3:0], sector[4]};
          read_next[bank] = !offset[2];
        end
      endcase
      address_next[6*bank +: 6] = {half, address};
    end
  end

  always_comb begin
    for (int chunk = 0; chunk < 8; chunk++) begin
      logic [2:0] word;
      word = 3'(chunk / 2);
      chunk_half_next[chunk] = chunk[0];
      case (mode)
        MODE_T8: begin
          chunk_bank_next[3*chunk +: 3] = 3'(chunk) + sector[4:2];
          chunk_half_next[chunk]        = sector[1];
        end
        MODE_T16: chunk_bank_next[3*chunk +: 3] = {sector[0], 2'b00} + word + sector[4:2];
        MODE_T32: chunk_bank_next[3*chunk +: 3] = {sector[1:0], 1'b0} + {sector[4:3], 1'b0} + {2'b00, word[1]} + {1'b0, word[0], 1'b0};
        default:  chunk_bank_next[3*chunk +: 3] = word + {sector[5:4], 1'b0} + {sector[1:0], 1'b0};
      endcase
    end
  end

  // ==========================================================================
  // Read cycle
  // ==========================================================================

  logic        read_valid;
  logic        read_first;
  logic        read_last;
  logic [23:0] read_chunk_bank;
  logic [7:0]  read_chunk_half;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      bank_read  <= '0;
    end else begin
      read_valid <= issue;
      bank_read  <= issue ? read_next : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      bank_read_address <= address_next;
      read_first        <= (sector == 6'd0);
      read_last         <= (sector == 6'd63);
      read_chunk_bank   <= chunk_bank_next;
      read_chunk_half   <= chunk_half_next;
    end
  end

  // ==========================================================================
  // Select cycle
  // ==========================================================================

  // The bank words arrive late in this cycle, so the selects are decoded
  // into one-hot form ahead of them.
  logic         select_valid;
  logic         select_first;
  logic         select_last;
  logic [127:0] select;

  always_ff @(posedge clk) begin
    if (reset) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      select_first <= read_first;
      select_last  <= read_last;
      for (int chunk = 0; chunk < 8; chunk++) begin
        for (int source = 0; source < 16; source++) begin
          select[16*chunk+source] <= (read_chunk_bank[3*chunk +: 3] == 3'(source % 8)) &&
                                     (read_chunk_half[chunk] == (source >= 8));
        end
      end
    end
  end

  logic [255:0] gathered;
  logic [3:0]   gathered_poison;

  always_comb begin
    for (int chunk = 0; chunk < 8; chunk++) begin
      gathered[32*chunk +: 32] = '0;
      for (int source = 0; source < 16; source++) begin
        gathered[32*chunk +: 32] = gathered[32*chunk +: 32] |
                                   ({32{select[16*chunk+source]}} & bank_read_data[64*(source%8)+32*(source/8) +: 32]);
      end
    end
    for (int word = 0; word < 4; word++) begin
      gathered_poison[word] = 1'b0;
      for (int source = 0; source < 16; source++) begin
        gathered_poison[word] = gathered_poison[word] |
                                ((select[16*(2*word)+source] | select[16*(2*word+1)+source]) & poison_read_data[source%8]);
      end
    end
  end

  // ==========================================================================
  // Sector register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      sector_valid <= 1'b0;
    end else begin
      sector_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (select_valid) begin
      sector_first  <= select_first;
      sector_last   <= select_last;
      sector_data   <= gathered;
      sector_poison <= gathered_poison;
    end
  end

  assign pipeline_busy = read_valid | select_valid | sector_valid;

endmodule
