# ============================================================================
# idle_power.tcl : power of one activity window on the unit's netlists
# ============================================================================

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set corner [env_or CORNER TT]
set slices {u_slice0 u_slice1 u_slice2 u_slice3}

# ----------------------------------------------------------------------------
# Views and netlists
# ----------------------------------------------------------------------------
source [file dirname [file normalize [info script]]]/kit_views.tcl
read_kit_liberty $corner

read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design tsu_top

set notes [list "corner $corner" "vcd $::env(VCD)" \
  "slice netlist $::env(SLICE_NETLIST)" "top netlist $::env(TOP_NETLIST)"]
if {[env_or SLICE_SPEF ""] ne ""} {
  foreach slice $slices {
    read_spef -path $slice $::env(SLICE_SPEF)
  }
  lappend notes "slice parasitics $::env(SLICE_SPEF) on each copy"
} else {
  lappend notes "slice parasitics none"
}
if {[env_or TOP_SPEF ""] ne ""} {
  read_spef $::env(TOP_SPEF)
  lappend notes "top parasitics $::env(TOP_SPEF)"
} else {
  lappend notes "top parasitics none"
}

# ----------------------------------------------------------------------------
# Clocks, functional mode
# ----------------------------------------------------------------------------
create_clock -name clk      -period 666.7   [get_ports clk]
create_clock -name apb_pclk -period 10000.0 [get_ports apb_pclk]
set_clock_groups -asynchronous -group clk -group apb_pclk
set_case_analysis 0 [get_ports scan_en]
set_propagated_clock [all_clocks]
set_load 4.0 [all_outputs]

# ----------------------------------------------------------------------------
# Activity and power
# ----------------------------------------------------------------------------
set out [open $::env(OUTPUT) w]
foreach note $notes { puts $out "# $note" }
puts $out "# leaf_pins [llength [get_pins -hierarchical *]]"
close $out

sta::redirect_file_append_begin $::env(OUTPUT)
read_vcd -scope $::env(SCOPE) $::env(VCD)
report_power -digits 6
sta::redirect_file_end
