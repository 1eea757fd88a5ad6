// ============================================================================
// tsu_smem_model.sv : shared-memory read port model for the testbench
// ============================================================================
module tsu_smem_model
  import tsu_tb_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic [31:0]   smem_req,
  input  logic [351:0]  smem_addr,
  output logic [31:0]   smem_gnt,
  output logic [1247:0] smem_rdata
);
  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Knobs
  // ==========================================================================
  int  withhold_pct   = 0;
  int  spurious_pct   = 0;
  bit  burst_refuse   = 1'b0;
  int  refused_bank   = -1;
  real drive_delay_ns = 0.05;

  // Periodic refusal: a bank of refuse_banks is refused in cycle c when
  // refuse_slot[(c - refuse_origin) mod refuse_period] is set. An origin of
  // -1 is taken from the first request after the pattern is armed.
  logic [31:0] refuse_banks  = '0;
  int          refuse_period = 0;
  bit          refuse_slot [];
  longint      refuse_origin = -1;

  // ==========================================================================
  // Counters
  // ==========================================================================
  longint granted_words;
  longint refused_words;
  longint spurious_grants;
  longint expected_corrected;
  longint expected_uncorrectable;
  longint corrected_history     [1024];
  longint uncorrectable_history [1024];

  // Grant pipeline, indexed by the grant's cycle
  logic [31:0] grant_ring    [8];
  logic [31:0] spurious_ring [8];
  logic [10:0] address_ring  [8][32];

  logic [31:0]   grant_next;
  logic [1247:0] rdata_next;

  initial begin
    grant_next             = '0;
    rdata_next             = '0;
    smem_gnt               = '0;
    smem_rdata             = '0;
    granted_words          = 0;
    refused_words          = 0;
    spurious_grants        = 0;
    expected_corrected     = 0;
    expected_uncorrectable = 0;
    for (int i = 0; i < 8; i++) begin
      grant_ring[i]    = '0;
      spurious_ring[i] = '0;
    end
    for (int i = 0; i < 1024; i++) begin
      corrected_history[i]     = 0;
      uncorrectable_history[i] = 0;
    end
  end

  int   reset_low_cycles = 0;
  logic rst_sampled      = 1'b1;

  always @(posedge clk) begin
    rst_sampled <= rst_n;
  end

  // Refused in one residue, from the first request
  function automatic void arm_pattern(logic [31:0] banks, int period, int phase);
    int residues [$];
    if (period > 0) residues.push_back(phase);
    arm_residues(banks, period, residues, 1'b0, -1);
  endfunction

  // With granted set, the listed residues are the only cycles granted
  function automatic void arm_residues(logic [31:0] banks, int period, int residues [$], bit granted, longint origin);
    refuse_banks  = banks;
    refuse_period = period;
    refuse_origin = origin;
    refuse_slot   = new[period > 0 ? period : 1];
    foreach (refuse_slot[i]) refuse_slot[i] = granted;
    foreach (residues[i]) begin
      if (residues[i] < 0 || residues[i] >= period) begin
        fail($sformatf("refusal residue %0d outside a period of %0d", residues[i], period));
      end else begin
        refuse_slot[residues[i]] = !granted;
      end
    end
  endfunction

  function automatic bit pattern_refuses(int bank);
    int offset;
    if (refuse_period == 0 || refuse_origin < 0 || !refuse_banks[bank]) return 1'b0;
    offset = int'((cycle - refuse_origin) % refuse_period);
    if (offset < 0) offset += refuse_period;
    return refuse_slot[offset];
  endfunction

  function automatic void clear_counts();
    expected_corrected     = 0;
    expected_uncorrectable = 0;
  endfunction

  // ==========================================================================
  // Request rules
  // ==========================================================================
  // Every requested word lies in the tile of a well-formed descriptor in
  // flight, and the banks of one group requested in one cycle read one tile
  // with one rotation of Table 5, which is what a single owner would do.
  function automatic void check_requests(logic [31:0] request, logic [351:0] address);
    logic [10:0] word;
    int          tile;
    int          group_tile;
    bit          fits;
    int          rotation;
    int          quad;

    for (int g = 0; g < 4; g++) begin
      group_tile = -1;
      for (int k = 0; k < 8; k++) begin
        if (request[8 * g + k]) begin
          word = address[11 * (8 * g + k) +: 11];
          tile = int'(word[10:4]);
          if (tile_active[tile] == 0) begin
            fail($sformatf("smem_req[%0d] reads word 0x%03h in tile %0d, which no well-formed descriptor in flight names",
                           8 * g + k, word, tile));
          end
          if (group_tile < 0) begin
            group_tile = tile;
          end else if (group_tile != tile) begin
            fail($sformatf("bank group %0d requested for tiles %0d and %0d in one cycle (req 0x%08h)",
                           g, group_tile, tile, request));
          end
        end
      end

      // Row quads against Table 5 for each mode in flight on the tile
      if (group_tile >= 0 && tsu_pkg::LANES == 32) begin
        fits = 1'b0;
        for (int mode = 0; mode < 4; mode++) begin
          if (tile_mode_count[group_tile][mode] > 0) begin
            bit consistent;
            consistent = 1'b1;
            rotation   = -1;
            for (int k = 0; k < 8; k++) begin
              if (request[8 * g + k]) begin
                quad = int'(address[11 * (8 * g + k) +: 4]);
                if (mode == 3) quad = (quad - k / 2 + 16) % 16;
                else           quad = (quad - k + 16) % 16;
                if (rotation < 0) rotation = quad;
                else if (rotation != quad) consistent = 1'b0;
              end
            end
            if (consistent) fits = 1'b1;
          end
        end
        if (!fits && tile_active[group_tile] > 0) begin
          string words;
          words = "";
          for (int k = 0; k < 8; k++) begin
            if (request[8 * g + k]) words = {words, $sformatf(" b%0d:0x%03h", 8 * g + k, address[11 * (8 * g + k) +: 11])};
          end
          fail($sformatf("bank group %0d requests row quads of no single rotation of Table 5 for tile %0d:%s",
                         g, group_tile, words));
        end
      end
    end
  endfunction

  // ==========================================================================
  // Grants and data
  // ==========================================================================
  always @(negedge clk) begin
    int          slot_grant;
    int          slot_data;
    logic [38:0] word;
    logic [31:0] data;
    word_kind_e  kind;
    int          tile;
    int          index;

    // Requests of this cycle, grants for the next. Nothing is judged until
    // reset has acted, because a netlist starts from a random state. Reset
    // cycles count from the first clock edge that samples rst_n low.
    if (!rst_sampled && reset_low_cycles < 3) begin
      reset_low_cycles++;
    end
    if (reset_low_cycles >= 3) begin
      check_requests(smem_req, smem_addr);
    end
    if (refuse_period > 0 && refuse_origin < 0 && smem_req != '0) refuse_origin = cycle;
    slot_grant = int'((cycle + 1) % 8);
    grant_next = '0;
    spurious_ring[slot_grant] = '0;
    for (int b = 0; b < 32; b++) begin
      address_ring[slot_grant][b] = smem_addr[11 * b +: 11];
      if (smem_req[b]) begin
        if ((withhold_pct > 0 && $urandom_range(99, 0) < withhold_pct) || (burst_refuse && b == refused_bank) ||
            pattern_refuses(b)) begin
          refused_words++;
        end else begin
          grant_next[b] = 1'b1;
          granted_words++;
        end
      end else if (spurious_pct > 0 && $urandom_range(99, 0) < spurious_pct) begin
        spurious_ring[slot_grant][b] = 1'b1;
        grant_next[b] = 1'b1;
        spurious_grants++;
      end
    end
    grant_ring[slot_grant] = grant_next & ~spurious_ring[slot_grant];

    // Data for the next cycle answers the grant three cycles before it
    slot_data = int'((cycle + 1 + 8 - 3) % 8);
    for (int b = 0; b < 32; b++) begin
      if (grant_ring[slot_data][b]) begin
        word  = smem_word(b, int'(address_ring[slot_data][b]));
        kind  = smem_decode(word, data);
        if (!core_in_reset) begin
          if (kind == WORD_CORRECTED)     expected_corrected++;
          if (kind == WORD_UNCORRECTABLE) expected_uncorrectable++;
        end
        tile  = int'(address_ring[slot_data][b][10:4]);
        index = 16 * b + int'(address_ring[slot_data][b][3:0]);
        if (tile_active[tile] > 0 && !tile_read_mask[tile][index]) begin
          tile_read_mask[tile][index] = 1'b1;
          if (&tile_read_mask[tile]) tile_last_read[tile] = cycle + 1;
        end else if (tile_active[tile] > 0 && tile_unique[tile] && !core_in_reset) begin
          // A repair rotation asks only for the words still missing
          fail($sformatf("word 0x%03h of bank %0d granted twice while one descriptor reads tile %0d",
                         address_ring[slot_data][b], b, tile));
        end
      end else if (spurious_ring[slot_data][b]) begin
        // Junk behind a spurious grant carries a double error
        data = $urandom;
        word = {smem_check(data) ^ 7'h03, data};
      end else begin
        word = {$urandom, $urandom};
      end
      rdata_next[39 * b +: 39] = word;
    end
    grant_ring[slot_data]    = '0;
    spurious_ring[slot_data] = '0;
    corrected_history[(cycle + 1) % 1024]     = expected_corrected;
    uncorrectable_history[(cycle + 1) % 1024] = expected_uncorrectable;
  end

  always @(posedge clk) begin
    #(drive_delay_ns);
    smem_gnt   = grant_next;
    smem_rdata = rdata_next;
  end

endmodule
