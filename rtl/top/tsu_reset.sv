// ============================================================================
// tsu_reset.sv : reset synchronizers and port release timing
// ============================================================================
module tsu_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       apb_pclk,
  input  logic       apb_presetn,
  output logic       core_reset,
  output logic       apb_reset,
  output logic       ready_enable,
  output logic       credit_enable,
  output logic [3:0] slice_reset_n
);

  // ==========================================================================
  // Synchronizers
  // ==========================================================================
  logic core_reset_n_sync;
  logic apb_reset_n_sync;

  tsu_sync #(.WIDTH(1)) u_core_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (core_reset_n_sync)
  );

  tsu_sync #(.WIDTH(1)) u_apb_sync (
    .clk      (apb_pclk),
    .async_in (apb_presetn),
    .sync_out (apb_reset_n_sync)
  );

  assign core_reset = ~core_reset_n_sync;
  assign apb_reset  = ~apb_reset_n_sync;

  // ==========================================================================
  // Release counter
  // ==========================================================================
  // The synchronized reset falls in release cycle 2, when the count is 0.
  // The descriptor port opens in release cycle 8, so its register sees
  // ready_enable from cycle 7. A credit pulse in cycle 8 is in the credit
  // input register in cycle 9, where credit_enable rises.
  logic [2:0] release_count;
  logic       ready_enable_q;
  logic       credit_enable_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      release_count   <= 3'd0;
      ready_enable_q  <= 1'b0;
      credit_enable_q <= 1'b0;
    end else begin
      if (release_count != 3'd7) begin
        release_count <= release_count + 3'd1;
      end
      if (release_count == 3'd4) begin
        ready_enable_q <= 1'b1;
      end
      if (release_count == 3'd6) begin
        credit_enable_q <= 1'b1;
      end
    end
  end

  assign ready_enable  = ready_enable_q;
  assign credit_enable = credit_enable_q;

  // ==========================================================================
  // Slice resets
  // ==========================================================================
  logic [3:0] slice_reset_n_q;

  always_ff @(posedge clk) begin
    slice_reset_n_q <= {4{core_reset_n_sync}};
  end

  assign slice_reset_n = slice_reset_n_q;

endmodule
