// ============================================================================
// tsu_slice_addrgen.sv : tile address generator and read repair
// ============================================================================
module tsu_slice_addrgen
  import tsu_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic [1:0]  slot_phase,
  input  logic        slot_odd,
  input  logic [1:0]  group_offset,
  input  logic        clock_on,
  input  logic        pause,

  // Tile input register
  input  logic        tile_held,
  input  logic [1:0]  tile_mode,
  input  logic [6:0]  tile_src,
  output logic        take,

  // Shared-memory requests
  output logic [7:0]  rdq_req,
  output logic [87:0] rdq_addr,
  input  logic [7:0]  rdq_gnt,
  output logic [1:0]  check_row,

  // Gather progress
  input  logic        gather_active,
  input  logic        gather_half,
  input  logic [3:0]  gather_line,
  input  logic        gather_start,
  input  logic        gather_issue,

  // Half state
  output logic [1:0]  tile_ready,
  output logic [1:0]  tile_pending,
  output logic [3:0]  half_mode,

  // Rotation being written to staging
  output logic        write_valid,
  output logic        write_half,
  output logic [3:0]  write_row_quad,
  output logic        write_repair,
  output logic [1:0]  write_mode
);

  // ==========================================================================
  // Slot phases
  // ==========================================================================

  // A rotation holds the request register from slot phase 0 to 3, and the
  // next one is chosen in phase 3.
  logic decide;
  logic evaluate;

  assign decide   = (slot_phase == 2'd3);
  assign evaluate = (slot_phase == 2'd2);

  // ==========================================================================
  // State
  // ==========================================================================

  // Tile contexts, one a staging half
  logic [1:0]  context_mode [2];
  logic [6:0]  context_src [2];
  logic [1:0]  pending;
  logic [4:0]  finished [2];
  logic [1:0]  complete;

  // Tile issuing new rotations
  logic        current_active;
  logic        current_half;
  logic [3:0]  current_row_quad;
  logic        fill_half;

  // Rotation in the request register and the three before it. Masks are
  // indexed by bank group, 8g + k for bank k of group g.
  logic        rotation_valid;
  logic        rotation_half;
  logic [3:0]  rotation_row_quad;
  logic        rotation_repair;
  logic [31:0] rotation_mask;
  logic [3:0]  rotation_issued;
  logic [2:0]  previous_valid;
  logic [2:0]  previous_half;
  logic [3:0]  previous_row_quad [3];
  logic [2:0]  previous_repair;
  logic [31:0] previous_mask [2];

  // Grant check
  logic [7:0]  grant;
  logic [7:0]  request_delay [6];
  logic [1:0]  request_group;
  logic [1:0]  group_delay [10];
  logic [31:0] granted_words;
  logic [31:0] missing;
  logic        repair_valid;
  logic        repair_half;
  logic [3:0]  repair_row_quad;
  logic [31:0] repair_mask;
  logic        queued_valid;
  logic        queued_half;
  logic [3:0]  queued_row_quad;
  logic [31:0] queued_mask;
  logic [30:0] hold_sequence;

  // ==========================================================================
  // Next rotation
  // ==========================================================================

  logic [1:0]  half_free;
  logic        hold;
  logic        slot_repair;
  logic        slot_new;
  logic        slot_take;
  logic        next_valid;
  logic        next_half;
  logic [3:0]  next_row_quad;
  logic [31:0] next_mask;
  logic [1:0]  next_mode;
  logic [6:0]  next_src;

  // A half is free once its tile is gathered, or while the gather issues the
  // last sector of line 12 of it. Lines 13 to 15 are then never paused, and
  // their last read comes three cycles ahead of the new tile's first write.
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      half_free[half] = !pending[half];
      if (gather_active && gather_half == half[0] && !(gather_issue && gather_line >= 4'd12)) begin
        half_free[half] = 1'b0;
      end
    end
  end

  // In slots picked by a 31-bit maximal-length sequence, one in 32 on
  // average and at least five apart, a due repair waits one slot and the
  // slot stays empty. This varies the spacing of a refused word's retries,
  // which the group offset alone cannot do, and the spacing repeats only
  // after 2^31 - 1 slots.
  assign hold        = repair_valid && (hold_sequence[4:0] == 5'b10000);
  assign slot_repair = repair_valid && !hold;
  assign slot_new    = !repair_valid && current_active;
  assign slot_take   = !repair_valid && !current_active && tile_held && !pause && half_free[fill_half] && clock_on;
  assign take        = decide && slot_take;
  assign next_valid  = slot_repair || slot_new || slot_take;

  always_comb begin
    if (slot_repair) begin
      next_half     = repair_half;
      next_row_quad = repair_row_quad;
      next_mask     = repair_mask;
    end else if (slot_new) begin
      next_half     = current_half;
      next_row_quad = current_row_quad;
      next_mask     = '1;
    end else begin
      next_half     = fill_half;
      next_row_quad = 4'd0;
      next_mask     = '1;
    end
  end

  always_comb begin
    if (slot_take) begin
      next_mode = tile_mode;
      next_src  = tile_src;
    end else begin
      next_mode = context_mode[next_half];
      next_src  = context_src[next_half];
    end
  end

  // ==========================================================================
  // Request register
  // ==========================================================================

  // The request leaving in the next cycle goes to bank group
  // (beat + 2 + 2 * slot_odd + offset) mod 4. The offset can advance inside
  // a rotation, so a group met twice is asked for once, and a group skipped
  // stays missing for the grant check to repair.
  logic [1:0] next_beat;
  logic [1:0] next_group;
  logic [3:0] next_group_bit;

  assign next_beat      = slot_phase + 2'd1;
  assign next_group     = next_beat + 2'd2 + {slot_odd, 1'b0} + group_offset;
  assign next_group_bit = 4'd1 << next_group;

  always_ff @(posedge clk) begin
    if (reset) begin
      rdq_req <= '0;
    end else if (decide) begin
      rdq_req <= next_valid ? next_mask[8*next_group +: 8] : 8'd0;
    end else if (rotation_valid && !rotation_issued[next_group]) begin
      rdq_req <= rotation_mask[8*next_group +: 8];
    end else begin
      rdq_req <= 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      rotation_issued <= next_group_bit;
    end else begin
      rotation_issued <= rotation_issued | next_group_bit;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      request_group <= '0;
    end else begin
      request_group <= next_group;
    end
  end

  // Bank k reads row quad (j + k) or, in CHB, (j + k / 2)
  always_ff @(posedge clk) begin
    if (reset) begin
      rdq_addr <= '0;
    end else if (decide && next_valid) begin
      for (int bank = 0; bank < 8; bank++) begin
        if (next_mode == MODE_CHB) begin
          rdq_addr[11*bank +: 11] <= {next_src, next_row_quad + 4'(bank / 2)};
        end else begin
          rdq_addr[11*bank +: 11] <= {next_src, next_row_quad + 4'(bank)};
        end
      end
    end
  end

  // ==========================================================================
  // Rotation history
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      rotation_valid <= 1'b0;
      previous_valid <= '0;
    end else if (decide) begin
      rotation_valid <= next_valid;
      previous_valid <= {previous_valid[1:0], rotation_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      rotation_half        <= next_half;
      rotation_row_quad    <= next_row_quad;
      rotation_repair      <= slot_repair;
      rotation_mask        <= next_mask;
      previous_half        <= {previous_half[1:0], rotation_half};
      previous_repair      <= {previous_repair[1:0], rotation_repair};
      previous_row_quad[0] <= rotation_row_quad;
      previous_row_quad[1] <= previous_row_quad[0];
      previous_row_quad[2] <= previous_row_quad[1];
      previous_mask[0]     <= rotation_mask;
      previous_mask[1]     <= previous_mask[0];
    end
  end

  // ==========================================================================
  // Grant check
  // ==========================================================================

  // The grant register holds the answer to the request sent six cycles
  // before, so beat m of a rotation is checked in slot phase m + 2.
  always_ff @(posedge clk) begin
    if (reset) begin
      grant            <= '0;
      request_delay[0] <= '0;
      request_delay[1] <= '0;
      request_delay[2] <= '0;
      request_delay[3] <= '0;
      request_delay[4] <= '0;
      request_delay[5] <= '0;
    end else begin
      grant            <= rdq_gnt;
      request_delay[0] <= rdq_req;
      request_delay[1] <= request_delay[0];
      request_delay[2] <= request_delay[1];
      request_delay[3] <= request_delay[2];
      request_delay[4] <= request_delay[3];
      request_delay[5] <= request_delay[4];
    end
  end

  // Group of each request, for the grant check and the deskew
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int stage = 0; stage < 10; stage++) begin
        group_delay[stage] <= '0;
      end
    end else begin
      group_delay[0] <= request_group;
      for (int stage = 1; stage < 10; stage++) begin
        group_delay[stage] <= group_delay[stage-1];
      end
    end
  end

  assign check_row = group_delay[9];

  // Granted words of the four beats, restarted with beat 0 in slot phase 2.
  // A word is missing if its rotation needed it and it was not granted.
  logic [31:0] arrived;

  assign arrived = {24'd0, request_delay[5] & grant} << (8 * group_delay[5]);

  always_ff @(posedge clk) begin
    if (reset) begin
      granted_words <= '0;
    end else if (evaluate) begin
      granted_words <= arrived;
    end else begin
      granted_words <= granted_words | arrived;
    end
  end

  assign missing = previous_mask[1] & ~granted_words;

  // The rotation issued two slots before is checked here. A refusal makes
  // the next slot a repair that asks for the missing words alone. A repair
  // held back waits in the queue register while the next check is made, and
  // the empty slot adds no check two slots later, so two entries suffice.
  logic repair_needed;

  assign repair_needed = previous_valid[1] && (missing != '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      repair_valid <= 1'b0;
      queued_valid <= 1'b0;
    end else if (evaluate) begin
      if (repair_valid) begin
        queued_valid <= repair_needed;
      end else begin
        repair_valid <= repair_needed;
      end
    end else if (decide && !hold) begin
      repair_valid <= queued_valid;
      queued_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (evaluate && !repair_valid) begin
      repair_half     <= previous_half[1];
      repair_row_quad <= previous_row_quad[1];
      repair_mask     <= missing;
    end else if (decide && !hold) begin
      repair_half     <= queued_half;
      repair_row_quad <= queued_row_quad;
      repair_mask     <= queued_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (evaluate && repair_valid) begin
      queued_half     <= previous_half[1];
      queued_row_quad <= previous_row_quad[1];
      queued_mask     <= missing;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_sequence <= '1;
    end else if (decide) begin
      hold_sequence <= {hold_sequence[29:0], hold_sequence[30] ^ hold_sequence[24]};
    end
  end

  // ==========================================================================
  // Tile issue
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      current_active   <= 1'b0;
      current_half     <= 1'b0;
      current_row_quad <= '0;
      fill_half        <= 1'b0;
    end else if (decide) begin
      if (slot_new) begin
        current_row_quad <= current_row_quad + 4'd1;
        if (current_row_quad == 4'd15) begin
          current_active <= 1'b0;
        end
      end else if (slot_take) begin
        current_active   <= 1'b1;
        current_half     <= fill_half;
        current_row_quad <= 4'd1;
        fill_half        <= !fill_half;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decide && slot_take) begin
      context_mode[fill_half] <= tile_mode;
      context_src[fill_half]  <= tile_src;
    end
  end

  // ==========================================================================
  // Half state
  // ==========================================================================

  // A rotation is finished when none of its words is missing, and sixteen
  // finished rotations complete the tile. The count reaches 16 in slot phase
  // 3 and is passed on in phase 0, so the gather, which starts in phase 0,
  // waits one more slot for the last write.
  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      if (reset) begin
        pending[half]  <= 1'b0;
        finished[half] <= '0;
        complete[half] <= 1'b0;
      end else begin
        if (take && fill_half == half[0]) begin
          pending[half]  <= 1'b1;
          finished[half] <= '0;
          complete[half] <= 1'b0;
        end else begin
          if (evaluate && previous_valid[1] && previous_half[1] == half[0] && missing == '0) begin
            finished[half] <= finished[half] + 5'd1;
          end
          if (slot_phase == 2'd0) begin
            complete[half] <= finished[half][4];
          end
        end
        if (gather_start && gather_half == half[0]) begin
          pending[half] <= 1'b0;
        end
      end
    end
  end

  assign tile_ready   = pending & complete;
  assign tile_pending = pending;
  assign half_mode    = {context_mode[1], context_mode[0]};

  // ==========================================================================
  // Rotation being written
  // ==========================================================================

  assign write_valid    = previous_valid[2];
  assign write_half     = previous_half[2];
  assign write_row_quad = previous_row_quad[2];
  assign write_repair   = previous_repair[2];
  assign write_mode     = context_mode[previous_half[2]];

endmodule
