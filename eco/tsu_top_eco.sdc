# ============================================================================
# tsu_top_eco.sdc : constraints of the top after the write-port move
# ============================================================================
# The base constraints are read as they are. The revision tightens two port
# budgets in func; shift and every other delay and exception stay the base's.
source [file join [file dirname [file normalize [info script]]] .. flow constraints tsu_top.sdc]

if {$mode eq "func"} {
  # clk: shared-memory inputs, west edge
  set_input_delay  {*}$core_outside -max [expr {0.50 * $core_period}] $smem_in

  # clk: fabric outputs, east edge. The layout tool's timer counts an
  # output budget from the reference register's early clock arrival, less
  # the reconvergence credit, where sign-off counts it from the late one: on
  # the revision's outputs it read 28 to 49 ps below sign-off (run eco-r2).
  # The ECO's own stages set ECO_OUTPUT_RELIEF to the least of these, so
  # that their repair aims at what sign-off judges; sign-off and the
  # hand-off views read the budget as written.
  set output_relief 0.0
  if {[info exists ::env(ECO_OUTPUT_RELIEF)]} {
    set output_relief $::env(ECO_OUTPUT_RELIEF)
  }
  set_output_delay {*}$core_outside -max [expr {0.55 * $core_period - $output_relief}] $fab_out
}
