// ============================================================================
// tsu_line_assembly.sv : sector holding and tile bookkeeping of one slice
// ============================================================================
module tsu_line_assembly #(
  parameter int GROUPS = 9
) (
  input  logic                   clk,
  input  logic                   combiner_clk,
  input  logic                   core_reset,
  input  logic [GROUPS-1:0]      hold_reset,

  // Slice sectors
  input  logic           sec_valid,
  input  logic [287:0]   sec_data,

  // Tile bookkeeping from the descriptor queue
  input  logic           book_push,
  input  logic [40:0]    book_line,
  input  logic [15:0]    book_pitch,
  input  logic [7:0]     book_tag,
  output logic           book_ready,

  // Line write, taken in the slice's slot
  input  logic           slot,
  output logic           line_ready,
  output logic [1151:0]  line_data,
  output logic [40:0]    line_address,
  output logic [7:0]     line_tag,
  output logic           line_last,
  output logic           expecting
);

  // ==========================================================================
  // Sector input register
  // ==========================================================================
  logic         sector_valid;
  logic [287:0] sector_data;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      sector_valid <= 1'b0;
    end else begin
      sector_valid <= sec_valid;
    end
  end

  always_ff @(posedge combiner_clk) begin
    sector_data <= sec_data;
  end

  // ==========================================================================
  // Sector position
  // ==========================================================================
  logic [1:0] position;
  logic [3:0] line_index;
  logic       line_written;

  assign line_ready   = sector_valid & (position == 2'd3);
  assign line_written = line_ready & slot;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      position   <= '0;
      line_index <= '0;
    end else begin
      if (sector_valid) begin
        position <= position + 2'd1;
      end
      if (line_written) begin
        line_index <= line_index + 4'd1;
      end
    end
  end

  // ==========================================================================
  // First three sectors
  // ==========================================================================
  // The held bits of each bank group take their load enable from copies of
  // sector_valid and position of their own, so that no enable net spans the
  // band. The copies must stay equal to the originals.
  logic [GROUPS-1:0]      sector_valid_group;
  logic [GROUPS-1:0][1:0] position_group;
  logic [863:0]                hold;

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (hold_reset[g]) begin
        sector_valid_group[g] <= 1'b0;
        position_group[g]     <= '0;
      end else begin
        sector_valid_group[g] <= sec_valid;
        if (sector_valid_group[g]) begin
          position_group[g] <= position_group[g] + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge combiner_clk) begin
    for (int i = 0; i < 864; i++) begin
      if (sector_valid_group[(i / 64) % GROUPS] & (position_group[(i / 64) % GROUPS] == 2'(i / 288))) begin
        hold[i] <= sector_data[i % 288];
      end
    end
  end

  assign line_data = {sector_data, hold};

  // ==========================================================================
  // Tile bookkeeping FIFO
  // ==========================================================================
  logic [3:0][64:0] book_entry;
  logic [1:0]       book_write_pointer;
  logic [1:0]       book_read_pointer;
  logic [2:0]       book_count;
  logic             book_ready_q;
  logic             tile_loaded;
  logic             tile_load;
  logic [2:0]       book_count_next;

  assign tile_load       = ~tile_loaded & (book_count != 3'd0);
  assign book_count_next = book_count + 3'(book_push) - 3'(tile_load);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      book_write_pointer <= '0;
      book_read_pointer  <= '0;
      book_count         <= '0;
      book_ready_q       <= 1'b0;
    end else begin
      if (book_push) begin
        book_write_pointer <= book_write_pointer + 2'd1;
      end
      if (tile_load) begin
        book_read_pointer <= book_read_pointer + 2'd1;
      end
      book_count   <= book_count_next;
      book_ready_q <= book_count_next <= 3'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (book_push) begin
      book_entry[book_write_pointer] <= {book_tag, book_pitch, book_line};
    end
  end

  assign book_ready = book_ready_q;

  // ==========================================================================
  // Current tile
  // ==========================================================================
  logic [64:0] book_head;
  logic [40:0] address_q;
  logic [40:0] next_address_q;
  logic [15:0] pitch_q;
  logic [7:0]  tag_q;

  assign book_head = book_entry[book_read_pointer];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      tile_loaded <= 1'b0;
    end else begin
      if (tile_load) begin
        tile_loaded <= 1'b1;
      end else if (line_written & (line_index == 4'd15)) begin
        tile_loaded <= 1'b0;
      end
    end
  end

  // The next line's address is summed a cycle ahead. Lines of one slice are
  // written at least four cycles apart, so it is ready at every write.
  always_ff @(posedge clk) begin
    if (tile_load) begin
      address_q <= book_head[40:0];
      pitch_q   <= book_head[56:41];
      tag_q     <= book_head[64:57];
    end else if (line_written) begin
      address_q <= next_address_q;
    end
    next_address_q <= address_q + 41'(pitch_q);
  end

  assign line_address = address_q;
  assign line_tag     = tag_q;
  assign line_last    = line_index == 4'd15;
  assign expecting    = tile_loaded | (book_count != 3'd0);

endmodule
