# ============================================================================
# tsu_top_eco.sdc : constraints of the top after the write-port move
# ============================================================================
# The base constraints are read as they are. The revision tightens two port
# budgets in func; shift and every other delay and exception stay the base's.
source [file join [file dirname [file normalize [info script]]] .. flow constraints tsu_top.sdc]

if {$mode eq "func"} {
  # clk: shared-memory inputs, west edge
  set_input_delay  {*}$core_outside -max [expr {0.50 * $core_period}] $smem_in

  # clk: fabric outputs, east edge. Sign-off counts an output budget from
  # the late arrival of the reference register's clock, with no
  # reconvergence credit. The layout tool's timer counts it from the early
  # arrival plus the credit that the launch and reference clocks share: on
  # fab_data[914] of run eco-r3, 497.5 + 23.1 ps at SS against 570.0 ps
  # late, 49 ps below sign-off's reading. The ECO's own stages therefore
  # give the budget as a delay from the clock's ideal edge, less the late
  # arrival at the reference register that eco/move.tcl measures at SS on
  # the base's extracted clock tree, which the revision leaves as it is
  # (ECO_OUTPUT_LATENCY_FILE). Their repairs aim ECO_OUTPUT_MARGIN above
  # that budget, since the global routes read the port wires shorter than
  # the router lays them. Sign-off and the hand-off views read the budget
  # as written.
  set latency_file [expr {[info exists ::env(ECO_OUTPUT_LATENCY_FILE)] ? $::env(ECO_OUTPUT_LATENCY_FILE) : ""}]
  set output_margin [expr {[info exists ::env(ECO_OUTPUT_MARGIN)] ? $::env(ECO_OUTPUT_MARGIN) : 0.0}]
  if {$latency_file ne "" && [file exists $latency_file]} {
    set channel [open $latency_file]
    set late_latency [string trim [read $channel]]
    close $channel
    set_output_delay -clock clk -max [expr {0.55 * $core_period - $late_latency + $output_margin}] $fab_out
  } else {
    set_output_delay {*}$core_outside -max [expr {0.55 * $core_period}] $fab_out
  }
}
