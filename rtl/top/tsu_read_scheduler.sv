// ============================================================================
// tsu_read_scheduler.sv : bank-group rotation, requests and grants
// ============================================================================
module tsu_read_scheduler (
  input  logic                clk,
  input  logic                core_reset,

  // Slices
  input  logic [3:0][7:0]     slice_req,
  input  logic [3:0][87:0]    slice_addr,
  output logic [3:0][7:0]     slice_gnt,
  output logic [3:0][1:0]     slice_shift,

  // Shared memory
  output logic [31:0]         smem_req,
  output logic [351:0]        smem_addr,
  input  logic [31:0]         smem_gnt,

  // Return router, aligned with smem_rdata
  output logic [3:0][7:0]     return_valid,
  output logic [3:0][3:0]     return_owner,
  output logic                return_any,
  output logic                return_any_early,

  // Cycle counter
  output logic [1:0]          phase
);

  // ==========================================================================
  // Cycle counter
  // ==========================================================================
  // Held at 2 in reset, so the count is 0 in release cycle 0 of the pins.
  logic [1:0] phase_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      phase_q <= 2'd2;
    end else begin
      phase_q <= phase_q + 2'd1;
    end
  end

  assign phase = phase_q;

  // ==========================================================================
  // Unit reset
  // ==========================================================================
  // The address registers of each bank group have their own reset copy
  logic       unit_reset;
  logic [3:0] group_reset;

  always_ff @(posedge clk) begin
    unit_reset  <= core_reset;
    group_reset <= {4{core_reset}};
  end

  // ==========================================================================
  // Slice request registers
  // ==========================================================================
  logic [3:0][7:0]  request_in;
  logic [3:0][87:0] address_in;

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      request_in <= '0;
    end else begin
      request_in <= slice_req;
    end
  end

  always_ff @(posedge clk) begin
    address_in <= slice_addr;
  end

  // ==========================================================================
  // Group owners
  // ==========================================================================
  // request_select[g][k][s] is one-hot for the slice that owns group g on the
  // pins one cycle after its use, one copy per bank to keep the fan-out low.
  logic [3:0][7:0][3:0] request_select;
  logic [1:0]           owner_offset;
  logic [1:0]           shift_now;

  assign owner_offset = phase_q + 2'd2 + shift_now;

  always_ff @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      for (int k = 0; k < 8; k++) begin
        for (int s = 0; s < 4; s++) begin
          request_select[g][k][s] <= (2'(g) - owner_offset) == 2'(s);
        end
      end
    end
  end

  // ==========================================================================
  // Shared-memory request registers
  // ==========================================================================
  logic [31:0]      smem_req_q;
  logic [351:0]     smem_addr_q;
  logic [3:0][3:0]  owner_pins;

  logic [31:0]  bank_request;
  logic [351:0] bank_address;

  always_comb begin
    bank_request = '0;
    bank_address = '0;
    for (int g = 0; g < 4; g++) begin
      for (int k = 0; k < 8; k++) begin
        for (int s = 0; s < 4; s++) begin
          bank_request[8*g + k]             = bank_request[8*g + k] | (request_select[g][k][s] & request_in[s][k]);
          bank_address[11*(8*g + k) +: 11]  = bank_address[11*(8*g + k) +: 11] | ({11{request_select[g][k][s]}} & address_in[s][11*k +: 11]);
        end
      end
    end
  end

  // smem_req falls in the third cycle after rst_n is sampled low, so it
  // takes the synchronized reset itself.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      smem_req_q <= '0;
    end else begin
      smem_req_q <= bank_request;
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      if (group_reset[g]) begin
        smem_addr_q[88*g +: 88] <= '0;
      end else begin
        smem_addr_q[88*g +: 88] <= bank_address[88*g +: 88];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      owner_pins[g] <= request_select[g][0];
    end
  end

  assign smem_req  = smem_req_q;
  assign smem_addr = smem_addr_q;

  // ==========================================================================
  // Owner and request delay to the grant
  // ==========================================================================
  logic [31:0]     grant_in;
  logic [31:0]     request_delay1;
  logic [31:0]     request_delay2;
  logic [3:0][3:0] owner_delay1;
  logic [3:0][3:0] owner_delay2;

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      grant_in       <= '0;
      request_delay1 <= '0;
      request_delay2 <= '0;
    end else begin
      grant_in       <= smem_gnt;
      request_delay1 <= smem_req_q;
      request_delay2 <= request_delay1;
    end
  end

  always_ff @(posedge clk) begin
    owner_delay1 <= owner_pins;
    owner_delay2 <= owner_delay1;
  end

  // A grant without a request in the cycle before is ignored
  logic [31:0] granted;

  assign granted = grant_in & request_delay2;

  // ==========================================================================
  // Group offset
  // ==========================================================================
  // A refused word is asked for again in a later rotation of the same slice.
  // With a fixed offset, a slice meets each group in one residue of the cycle
  // modulo 4, and a refusal pattern of that period would refuse every retry.
  // The offset therefore advances by one at a step point after a refusal.
  // Step points come from a 31-bit maximal-length sequence, so that the
  // group order repeats only after 2^31 - 1 cycles or a multiple, which no
  // short refusal period divides, and two are at least five cycles apart.
  // Each slice registers its copy and uses it one cycle ahead of the
  // request, so the scheduler's copy trails by three.
  logic [30:0]     step_sequence;
  logic            step_point;
  logic            refused;
  logic            refusal_seen;
  logic [1:0]      shift_lead;
  logic [1:0]      shift_delay1;
  logic [1:0]      shift_delay2;
  logic [3:0][1:0] slice_shift_q;

  assign refused    = (request_delay2 & ~grant_in) != '0;
  assign step_point = step_sequence[4:0] == 5'b10000;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      step_sequence <= '1;
      refusal_seen  <= 1'b0;
      shift_lead    <= '0;
    end else begin
      step_sequence <= {step_sequence[29:0], step_sequence[30] ^ step_sequence[27]};
      if (step_point) begin
        refusal_seen <= 1'b0;
        shift_lead   <= shift_lead + {1'b0, refusal_seen | refused};
      end else begin
        refusal_seen <= refusal_seen | refused;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      shift_delay1  <= '0;
      shift_delay2  <= '0;
      shift_now     <= '0;
      slice_shift_q <= '0;
    end else begin
      shift_delay1  <= shift_lead;
      shift_delay2  <= shift_delay1;
      shift_now     <= shift_delay2;
      slice_shift_q <= {4{shift_lead}};
    end
  end

  assign slice_shift = slice_shift_q;

  // ==========================================================================
  // Grants to the slices
  // ==========================================================================
  logic [3:0][7:0] slice_gnt_q;

  logic [3:0][7:0] slice_grant;

  always_comb begin
    slice_grant = '0;
    for (int s = 0; s < 4; s++) begin
      for (int g = 0; g < 4; g++) begin
        slice_grant[s] = slice_grant[s] | ({8{owner_delay2[g][s]}} & granted[8*g +: 8]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      slice_gnt_q <= '0;
    end else begin
      slice_gnt_q <= slice_grant;
    end
  end

  assign slice_gnt = slice_gnt_q;

  // ==========================================================================
  // Owner and valid delay to the data
  // ==========================================================================
  logic [31:0]     valid_delay1;
  logic [31:0]     valid_delay2;
  logic            any_delay1;
  logic            any_delay2;
  logic [3:0][3:0] owner_delay3;
  logic [3:0][3:0] owner_delay4;

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      valid_delay1 <= '0;
      valid_delay2 <= '0;
      any_delay1   <= 1'b0;
      any_delay2   <= 1'b0;
    end else begin
      valid_delay1 <= granted;
      valid_delay2 <= valid_delay1;
      any_delay1   <= |granted;
      any_delay2   <= any_delay1;
    end
  end

  always_ff @(posedge clk) begin
    owner_delay3 <= owner_delay2;
    owner_delay4 <= owner_delay3;
  end

  assign return_valid = valid_delay2;
  assign return_owner = owner_delay4;
  assign return_any       = any_delay2;
  assign return_any_early = any_delay1;

endmodule
