// ============================================================================
// tsu_xcheck_tb.sv : unknown control outputs of tsu_top after reset
// ============================================================================
module tsu_xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  tsu_tb u_bench ();

  // ==========================================================================
  // Reset has acted
  // ==========================================================================
  // Each domain's outputs are judged once its reset has been sampled low for
  // the minimum length of the reset table, and from then on to the end of the
  // run, later resets included. desc_ready and fab_valid are also judged from
  // the third cycle after the first low sample, where the reset table makes
  // them low, which is the fourth edge that samples the reset low.
  localparam int CORE_MIN_LOW = 16;
  localparam int APB_MIN_LOW  = 4;
  localparam int PORT_LOW_AT  = 4;
  localparam int REPORT_LIMIT = 20;

  int     core_low_count = 0;
  int     apb_low_count  = 0;
  bit     core_acted     = 1'b0;
  bit     apb_acted      = 1'b0;
  longint core_samples   = 0;
  longint apb_samples    = 0;
  longint core_unknown   = 0;
  longint apb_unknown    = 0;
  longint core_cycle     = 0;
  longint apb_cycle      = 0;
  longint core_first     = -1;
  longint apb_first      = -1;
  int     reported       = 0;

  task automatic report_unknown(string domain, longint number, string port, logic [7:0] value);
    if (reported < REPORT_LIMIT) begin
      $display("XCHECK UNKNOWN %s cycle %0d time %0t %s = %b", domain, number, $realtime, port, value);
    end
    reported++;
  endtask

  // ==========================================================================
  // clk domain
  // ==========================================================================
  always @(posedge u_bench.clk) begin
    core_cycle++;
    if (u_bench.rst_n === 1'b0) begin
      core_low_count++;
    end else begin
      core_low_count = 0;
    end
    if (core_low_count >= CORE_MIN_LOW) core_acted = 1'b1;

    if (core_acted || core_low_count >= PORT_LOW_AT) begin
      core_samples++;
      if ($isunknown(u_bench.desc_ready)) begin
        report_unknown("clk", core_cycle, "desc_ready", 8'(u_bench.desc_ready));
        core_unknown++;
      end
      if ($isunknown(u_bench.fab_valid)) begin
        report_unknown("clk", core_cycle, "fab_valid", 8'(u_bench.fab_valid));
        core_unknown++;
      end
    end

    if (core_acted) begin
      if ($isunknown(u_bench.desc_done)) begin
        report_unknown("clk", core_cycle, "desc_done", 8'(u_bench.desc_done));
        core_unknown++;
      end
      if ($isunknown(u_bench.desc_done_tag)) begin
        report_unknown("clk", core_cycle, "desc_done_tag", u_bench.desc_done_tag);
        core_unknown++;
      end
      if ($isunknown(u_bench.desc_done_error)) begin
        report_unknown("clk", core_cycle, "desc_done_error", 8'(u_bench.desc_done_error));
        core_unknown++;
      end
      if ($isunknown(u_bench.smem_req)) begin
        report_unknown("clk", core_cycle, "smem_req", 8'($countbits(u_bench.smem_req, 'x, 'z)));
        core_unknown++;
      end
      if (core_first < 0) core_first = core_cycle;
    end
  end

  // ==========================================================================
  // apb_pclk domain
  // ==========================================================================
  always @(posedge u_bench.apb_pclk) begin
    apb_cycle++;
    if (u_bench.apb_presetn === 1'b0) begin
      apb_low_count++;
    end else begin
      apb_low_count = 0;
    end
    if (apb_low_count >= APB_MIN_LOW) apb_acted = 1'b1;

    if (apb_acted) begin
      apb_samples++;
      if ($isunknown(u_bench.apb_pready)) begin
        report_unknown("apb_pclk", apb_cycle, "apb_pready", 8'(u_bench.apb_pready));
        apb_unknown++;
      end
      if ($isunknown(u_bench.apb_pslverr)) begin
        report_unknown("apb_pclk", apb_cycle, "apb_pslverr", 8'(u_bench.apb_pslverr));
        apb_unknown++;
      end
      if (apb_first < 0) apb_first = apb_cycle;
    end
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================
  final begin
    $display("XCHECK SAMPLES clk %0d from cycle %0d, apb_pclk %0d from cycle %0d",
             core_samples, core_first, apb_samples, apb_first);
    $display("XCHECK UNKNOWN_TOTAL clk %0d apb_pclk %0d", core_unknown, apb_unknown);
    if (core_samples == 0 || apb_samples == 0) begin
      $display("XCHECK FAIL a reset never acted, so nothing was judged");
    end else if (core_unknown + apb_unknown > 0) begin
      $display("XCHECK FAIL %0d unknown control output samples", core_unknown + apb_unknown);
    end else begin
      $display("XCHECK PASS");
    end
  end

endmodule
