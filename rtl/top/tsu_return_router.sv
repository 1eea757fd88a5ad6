// ============================================================================
// tsu_return_router.sv : west input register and routing to the slices
// ============================================================================
module tsu_return_router (
  input  logic                 clk,
  input  logic                 core_reset,
  input  logic                 scan_en,

  // Shared memory and scheduler, in the same cycle
  input  logic [1247:0]        smem_rdata,
  input  logic [3:0][7:0]      return_valid,
  input  logic [3:0][3:0]      return_owner,
  input  logic                 return_any,
  input  logic                 return_any_early,

  // Slices
  output logic [3:0][7:0]      slice_valid,
  output logic [3:0][311:0]    slice_data
);

  // ==========================================================================
  // Unit reset
  // ==========================================================================
  logic unit_reset;

  always_ff @(posedge clk) begin
    unit_reset <= core_reset;
  end

  // ==========================================================================
  // Unit clock gate
  // ==========================================================================
  logic router_clk;
  logic router_enable;

  // The enable register opens the gate in the cycles in which return_any or
  // its registered copy is high, one cycle after they are known upstream.
  always_ff @(posedge clk) begin
    router_enable <= core_reset | return_any_early | return_any;
  end

  tsu_clock_gate u_gate (
    .clk         (clk),
    .enable      (router_enable),
    .test_enable (scan_en),
    .gated_clk   (router_clk)
  );

  // ==========================================================================
  // West input register
  // ==========================================================================
  // west_select[s][k][g] is one-hot for the group that slice s owned, one
  // copy per word to keep the fan-out of each select low.
  logic [3:0][7:0]       west_valid;
  logic [1247:0]         west_data;
  logic [3:0][7:0][3:0]  west_select;

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      west_valid <= '0;
    end else begin
      west_valid <= return_valid;
    end
  end

  always_ff @(posedge router_clk) begin
    west_data <= smem_rdata;
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < 8; k++) begin
        for (int g = 0; g < 4; g++) begin
          west_select[s][k][g] <= return_owner[g][s];
        end
      end
    end
  end

  // ==========================================================================
  // Router register
  // ==========================================================================
  logic [3:0][7:0]   routed_valid;
  logic [3:0][311:0] routed_data;

  always_comb begin
    routed_valid = '0;
    routed_data  = '0;
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < 8; k++) begin
        for (int g = 0; g < 4; g++) begin
          routed_valid[s][k]          = routed_valid[s][k] | (west_select[s][k][g] & west_valid[g][k]);
          routed_data[s][39*k +: 39]  = routed_data[s][39*k +: 39] | ({39{west_select[s][k][g]}} & west_data[39*(8*g + k) +: 39]);
        end
      end
    end
  end

  logic [3:0][7:0]   slice_valid_q;
  logic [3:0][311:0] slice_data_q;

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      slice_valid_q <= '0;
    end else begin
      slice_valid_q <= routed_valid;
    end
  end

  always_ff @(posedge router_clk) begin
    slice_data_q <= routed_data;
  end

  assign slice_valid = slice_valid_q;
  assign slice_data  = slice_data_q;

endmodule
