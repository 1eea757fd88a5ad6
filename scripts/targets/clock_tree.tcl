# ============================================================================
# clock_tree.tcl : clock arrival at every register of the unit
# ============================================================================

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set level     [env_or LEVEL unit]
set corner    [env_or CORNER SS]
set top_tree   [env_or TOP_TREE 0]
set slice_tree [env_or SLICE_TREE 0]
set slices    {u_slice0 u_slice1 u_slice2 u_slice3}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
source [file dirname [file normalize [info script]]]/kit_views.tcl
read_kit_liberty $corner

read_verilog $::env(SLICE_NETLIST)
if {$level eq "unit"} {
  read_verilog $::env(TOP_NETLIST)
  link_design tsu_top
} else {
  link_design tsu_slice
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
set read_notes {}
if {[env_or SLICE_SPEF ""] eq ""} {
  lappend read_notes "slice parasitics none"
} elseif {$level eq "unit"} {
  foreach slice $slices {
    read_spef -path $slice $::env(SLICE_SPEF)
  }
  lappend read_notes "slice parasitics $::env(SLICE_SPEF) on each copy"
} else {
  read_spef $::env(SLICE_SPEF)
  lappend read_notes "slice parasitics $::env(SLICE_SPEF)"
}
if {$level eq "unit" && [env_or TOP_SPEF ""] ne ""} {
  read_spef $::env(TOP_SPEF)
  lappend read_notes "top parasitics $::env(TOP_SPEF)"
} elseif {$level eq "unit"} {
  lappend read_notes "top parasitics none"
}

# ----------------------------------------------------------------------------
# Clock, functional mode
# ----------------------------------------------------------------------------
# Own clock definition in place of the project SDC, whose port budgets
# depend on the tree. Arrivals are nominal, without the OCV derates. The
# latency is traced through the netlist as it stands, so a level without its
# tree shows an unbuffered clock net, and the report says so.
create_clock -name clk -period [env_or CLOCK_PERIOD 666.7] [get_ports clk]
set_case_analysis 0 [get_ports scan_en]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_propagated_clock [get_clocks clk]

# ----------------------------------------------------------------------------
# Latency over every register clock pin of clk
# ----------------------------------------------------------------------------
set pins [all_registers -clock [get_clocks clk] -clock_pins]
set out [open $::env(OUTPUT) w]
puts $out "# level $level"
puts $out "# corner $corner"
if {$level eq "unit"} { puts $out "# top_tree $top_tree" }
puts $out "# slice_tree $slice_tree"
puts $out "# slice netlist $::env(SLICE_NETLIST)"
if {$level eq "unit"} { puts $out "# top netlist $::env(TOP_NETLIST)" }
foreach note $read_notes { puts $out "# $note" }
puts $out "# register_clock_pins [llength $pins]"
if {$level eq "unit"} {
  puts $out "# slice_register_clock_pins [llength [lsearch -all -regexp [lmap pin $pins { get_full_name $pin }] {^u_slice[0-3]/}]]"
}
close $out

sta::redirect_file_append_begin $::env(OUTPUT)
report_clock_latency -clocks [get_clocks clk] -digits 2
sta::redirect_file_end
