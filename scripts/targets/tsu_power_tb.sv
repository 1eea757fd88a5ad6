// ============================================================================
// tsu_power_tb.sv : workload run of the testbench with the DUT's activity
// ============================================================================
module tsu_power_tb;
  timeunit 1ns;
  timeprecision 1ps;

  tsu_tb u_bench ();

  // ==========================================================================
  // Activity dump
  // ==========================================================================
  // The dump is on from the first line of the workload to the end of the
  // feed, and again from the drained unit through the idle window. This keeps
  // the file to the two windows that the bench reports; the times that it
  // prints decide the exact bounds later.
  string dump_file;

  initial begin
    if (!$value$plusargs("dump=%s", dump_file)) dump_file = "activity.vcd";
    $dumpfile(dump_file);
    $dumpvars(0, u_bench.dut);
    $dumpoff;
    wait (u_bench.lines_total != 0);
    $dumpon;
    $display("POWER DUMP ON %0t", $realtime);
    wait (u_bench.feeding == 1'b0);
    #5.0;
    $dumpoff;
    $display("POWER DUMP OFF %0t", $realtime);
    wait (u_bench.inflight_count == 0);
    $dumpon;
    $display("POWER DUMP ON %0t", $realtime);
    wait (u_bench.idle_quiet == 1'b1);
    wait (u_bench.idle_quiet == 1'b0);
    #1.0;
    $dumpoff;
    $display("POWER DUMP OFF %0t", $realtime);
  end

endmodule
