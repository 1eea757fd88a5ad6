// ============================================================================
// tsu_slice.sv : conversion slice, one tile every 64 cycles
// ============================================================================
module tsu_slice
  import tsu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SLICE_CHAINS-1:0]     scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SLICE_CHAINS-1:0]     scan_out,

  // Tiles
  input  logic                        tile_valid,
  input  logic [1:0]                  tile_mode,
  input  logic [6:0]                  tile_src,
  input  logic [1:0]                  tile_phase,
  input  logic [1:0]                  tile_slot,
  output logic                        tile_take,
  output logic                        tile_done,
  output logic                        tile_error,
  output logic                        tile_busy,
  output logic [3:0]                  tile_corrected,
  output logic [3:0]                  tile_uncorrected,

  // Shared-memory reads
  output logic [7:0]                  rdq_req,
  output logic [8*SMEM_ADDR_BITS-1:0] rdq_addr,
  input  logic [7:0]                  rdq_gnt,
  input  logic [1:0]                  rdq_shift,
  input  logic [7:0]                  rdd_valid,
  input  logic [8*SMEM_WORD_BITS-1:0] rdd_data,

  // Sectors
  output logic                        sec_valid,
  output logic [SECTOR_BITS-1:0]      sec_data,
  input  logic                        sec_pause
);

  // Chains are stitched in the layout
  assign scan_out = '0;

  // ==========================================================================
  // Ungated registers
  // ==========================================================================

  logic       reset;
  logic       held;
  logic [1:0] held_mode;
  logic [6:0] held_src;
  logic [1:0] slot;
  logic [1:0] phase;
  logic       pause;
  logic [1:0] group_offset;
  logic       clock_on;
  logic       take;
  logic       holds;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // Tile input register, kept until the address generator takes the tile
  always_ff @(posedge clk) begin
    if (reset) begin
      held <= 1'b0;
    end else if (tile_valid) begin
      held <= 1'b1;
    end else if (take) begin
      held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (tile_valid) begin
      held_mode <= tile_mode;
      held_src  <= tile_src;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot <= '0;
    end else if (tile_valid) begin
      slot <= tile_slot;
    end
  end

  // Copy of the top's cycle counter, t mod 4
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= '0;
    end else if (tile_valid) begin
      phase <= tile_phase;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pause <= 1'b0;
    end else begin
      pause <= sec_pause;
    end
  end

  // Bank-group offset of the request that leaves in the next cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      group_offset <= '0;
    end else begin
      group_offset <= rdq_shift;
    end
  end

  // ==========================================================================
  // Root clock gate
  // ==========================================================================

  logic gated_clk;

  always_ff @(posedge clk) begin
    clock_on <= reset || held || holds;
  end

  tsu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_on),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ==========================================================================
  // Slot phase
  // ==========================================================================

  // Rotations and lines start where (t - slot) mod 4 is 0. A line then puts
  // its first sector on sec_data in a cycle with t mod 4 equal to the slot,
  // as the combiner expects. The phase is registered ahead from the copy of
  // the counter. It is stale only in the cycle in which the first tile after
  // reset is captured, while the clock gate is still closed.
  logic [1:0] slot_phase;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_phase <= '0;
    end else begin
      slot_phase <= phase - slot + 2'd1;
    end
  end

  // ==========================================================================
  // Units
  // ==========================================================================

  logic [1:0]    tile_ready;
  logic [1:0]    tile_pending;
  logic [3:0]    half_mode;
  logic          gather_active;
  logic          gather_half;
  logic [3:0]    gather_line;
  logic          gather_start;
  logic          gather_issue;
  logic          write_valid;
  logic          write_half;
  logic [3:0]    write_row_quad;
  logic          write_repair;
  logic [1:0]    write_mode;
  logic [1:0]    check_row;
  logic [1023:0] position_data;
  logic [31:0]   position_valid;
  logic [31:0]   position_bad;
  logic          bank_write;
  logic [47:0]   bank_write_address;
  logic [511:0]  bank_write_data;
  logic [511:0]  bank_write_mask;
  logic [7:0]    poison_write_data;
  logic          poison_write_merge;
  logic [7:0]    bank_read;
  logic [47:0]   bank_read_address;
  logic [511:0]  bank_read_data;
  logic [7:0]    poison_read_data;
  logic          sector_valid;
  logic          sector_first;
  logic          sector_last;
  logic [255:0]  sector_data;
  logic [3:0]    sector_poison;
  logic          pipeline_busy;

  tsu_slice_addrgen u_addrgen (
    .clk            (gated_clk),
    .reset          (reset),
    .slot_phase     (slot_phase),
    .slot_odd       (slot[0]),
    .group_offset   (group_offset),
    .clock_on       (clock_on),
    .pause          (pause),
    .tile_held      (held),
    .tile_mode      (held_mode),
    .tile_src       (held_src),
    .take           (take),
    .rdq_req        (rdq_req),
    .rdq_addr       (rdq_addr),
    .rdq_gnt        (rdq_gnt),
    .check_row      (check_row),
    .gather_active  (gather_active),
    .gather_half    (gather_half),
    .gather_line    (gather_line),
    .gather_start   (gather_start),
    .gather_issue   (gather_issue),
    .tile_ready     (tile_ready),
    .tile_pending   (tile_pending),
    .half_mode      (half_mode),
    .write_valid    (write_valid),
    .write_half     (write_half),
    .write_row_quad (write_row_quad),
    .write_repair   (write_repair),
    .write_mode     (write_mode)
  );

  tsu_slice_check u_check (
    .clk               (gated_clk),
    .reset             (reset),
    .slot_phase        (slot_phase),
    .row               (check_row),
    .rdd_valid         (rdd_valid),
    .rdd_data          (rdd_data),
    .position_data     (position_data),
    .position_valid    (position_valid),
    .position_bad      (position_bad),
    .corrected_count   (tile_corrected),
    .uncorrected_count (tile_uncorrected)
  );

  tsu_slice_permute u_permute (
    .clk                (gated_clk),
    .reset              (reset),
    .slot_phase         (slot_phase),
    .position_data      (position_data),
    .position_valid     (position_valid),
    .position_bad       (position_bad),
    .write_valid        (write_valid),
    .write_half         (write_half),
    .write_row_quad     (write_row_quad),
    .write_repair       (write_repair),
    .write_mode         (write_mode),
    .bank_write         (bank_write),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data),
    .bank_write_mask    (bank_write_mask),
    .poison_write_data  (poison_write_data),
    .poison_write_merge (poison_write_merge)
  );

  tsu_slice_staging u_staging (
    .clk                (gated_clk),
    .bank_write         (bank_write),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data),
    .bank_write_mask    (bank_write_mask),
    .poison_write_data  (poison_write_data),
    .poison_write_merge (poison_write_merge),
    .bank_read          (bank_read),
    .bank_read_address  (bank_read_address),
    .bank_read_data     (bank_read_data),
    .poison_read_data   (poison_read_data)
  );

  tsu_slice_gather u_gather (
    .clk               (gated_clk),
    .reset             (reset),
    .slot_phase        (slot_phase),
    .pause             (pause),
    .tile_ready        (tile_ready),
    .tile_pending      (tile_pending),
    .half_mode         (half_mode),
    .gather_active     (gather_active),
    .gather_half       (gather_half),
    .gather_line       (gather_line),
    .gather_start      (gather_start),
    .gather_issue      (gather_issue),
    .bank_read         (bank_read),
    .bank_read_address (bank_read_address),
    .bank_read_data    (bank_read_data),
    .poison_read_data  (poison_read_data),
    .sector_valid      (sector_valid),
    .sector_first      (sector_first),
    .sector_last       (sector_last),
    .sector_data       (sector_data),
    .sector_poison     (sector_poison),
    .pipeline_busy     (pipeline_busy)
  );

  tsu_slice_ecc_gen u_ecc_gen (
    .clk           (gated_clk),
    .reset         (reset),
    .sector_valid  (sector_valid),
    .sector_first  (sector_first),
    .sector_last   (sector_last),
    .sector_data   (sector_data),
    .sector_poison (sector_poison),
    .sec_valid     (sec_valid),
    .sec_data      (sec_data),
    .tile_done     (tile_done),
    .tile_error    (tile_error)
  );

  // ==========================================================================
  // Status
  // ==========================================================================

  // A tile in a half, sectors in flight and the one-cycle outputs keep the
  // clock on until they have settled.
  assign holds = (tile_pending != '0) || gather_active || pipeline_busy || sec_valid || tile_done || tile_take;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      tile_take <= 1'b0;
      tile_busy <= 1'b0;
    end else begin
      tile_take <= take;
      tile_busy <= holds || take;
    end
  end

endmodule
