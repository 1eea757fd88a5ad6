# ============================================================================
# clock_tree.tcl : clock arrival at every sink of the clk tree
# ============================================================================

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set level      [env_or LEVEL unit]
set corner     [env_or CORNER SS]
set top_tree   [env_or TOP_TREE 0]
set slice_tree [env_or SLICE_TREE 0]

set inputs [list SLICE_NETLIST [expr {$level eq "unit" ? "UNIT_SPEF" : "SLICE_SPEF"}]]
if {$level eq "unit"} { lappend inputs TOP_NETLIST }
foreach name $inputs {
  if {![file readable [env_or $name ""]]} {
    error "clock_tree: $name '[env_or $name ""]' is missing"
  }
}

# ----------------------------------------------------------------------------
# Views and netlists
# ----------------------------------------------------------------------------
set scripts [file dirname [file normalize [info script]]]
source $scripts/kit_views.tcl
source $scripts/clock_sinks.tcl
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
# The unit reads one SPEF joined across the slice pins, so that the wire on
# both sides of each slice's clk pin loads the top's branch buffer.
if {$level eq "unit"} {
  read_spef $::env(UNIT_SPEF)
  set parasitics $::env(UNIT_SPEF)
} else {
  read_spef $::env(SLICE_SPEF)
  set parasitics $::env(SLICE_SPEF)
}

# ----------------------------------------------------------------------------
# Clock, functional mode
# ----------------------------------------------------------------------------
# Own clock definition in place of the project SDC, and no timing derate:
# the skew target is a property of the tree, and timing analysis applies
# the OCV derate to each path on its own.
create_clock -name clk -period [env_or CLOCK_PERIOD 666.7] [get_ports clk]
set_case_analysis 0 [get_ports scan_en]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_propagated_clock [get_clocks clk]

# ----------------------------------------------------------------------------
# Arrival at every sink
# ----------------------------------------------------------------------------
# Each sink counts at the middle of its early and late arrival of the rising
# edge. Without a derate the two differ only by the pin capacitance ranges
# of the Liberty views.
set sinks [clock_sinks clk]
set memories [get_cells -quiet -hierarchical -filter "ref_name == fakeregfile_64x64 || ref_name == fakeram7_128x64"]
set design [expr {$level eq "unit" ? "tsu_top" : "tsu_slice"}]
set out [open $::env(OUTPUT) w]
puts $out "# level $level"
puts $out "# corner $corner"
if {$level eq "unit"} { puts $out "# top_tree $top_tree" }
puts $out "# slice_tree $slice_tree"
puts $out "# slice_netlist $::env(SLICE_NETLIST)"
if {$level eq "unit"} { puts $out "# top_netlist $::env(TOP_NETLIST)" }
puts $out "# parasitics $parasitics"
puts $out "# memories [llength $memories]"
puts $out "# sinks [dict size $sinks]"

# The arrival properties need a timed design; reading them first crashes
# the timer
sta::worst_slack_cmd max
set rows {}
set without_arrival 0
dict for {name pin} $sinks {
  set arrival [sink_arrival $pin]
  if {![llength $arrival]} {
    incr without_arrival
    puts $out "# without_arrival_pin $name"
    continue
  }
  set master [get_property [get_cells -of_objects $pin] ref_name]
  lappend rows [format "%s\t%.2f\t%.2f\t%.2f\t%s" [sink_class $name $master $design] {*}$arrival $name]
}
puts $out "# without_arrival $without_arrival"
puts $out "class\tarrival_ps\tearly_ps\tlate_ps\tsink"
puts $out [join $rows "\n"]
puts $out "# end"
close $out
