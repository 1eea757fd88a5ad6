# ============================================================================
# tsu_top_eco.sdc : constraints of the top after the write-port move
# ============================================================================
# The base constraints are read as they are. The revision tightens two port
# budgets in func; shift and every other delay and exception stay the base's.
source [file join [file dirname [file normalize [info script]]] .. flow constraints tsu_top.sdc]

if {$mode eq "func"} {
  # clk: shared-memory inputs, west edge
  set_input_delay  {*}$core_outside -max [expr {0.50 * $core_period}] $smem_in

  # clk: fabric outputs, east edge
  set_output_delay {*}$core_outside -max [expr {0.55 * $core_period}] $fab_out
}
