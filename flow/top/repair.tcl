# ============================================================================
# repair.tcl : reroute of the nets that the detailed router left in error
# ============================================================================
# The router stops with markers where top wires meet the slices' edge shapes
# (run top-r16). Each net named by a marker loses its wires and is routed
# again, up to three times, on the routed database.
set ::clock_tree_built 1
source [file dirname [file normalize [info script]]]/../common/load.tcl
source $flow_common/report.tcl

set out   $::env(STAGE_DIR)
set block [ord::get_db_block]
set_routing_layers -signal $routing_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

proc marker_nets {report} {
  set channel [open $report]
  set text [read $channel]
  close $channel
  set names {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    if {$name in {VDD VSS}} continue
    if {$name ni $names} { lappend names $name }
  }
  return $names
}

file copy -force [file dirname $out]/route/drc.rpt $out/drc_start.rpt
set report $out/drc_start.rpt
set repair_rounds 3
for {set round 1} {$round <= $repair_rounds} {incr round} {
  set names [marker_nets $report]
  puts "repair: round $round, [llength $names] nets with markers"
  if {![llength $names]} break

  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  set report $out/drc_$round.rpt
  detailed_route -output_drc $report -droute_end_iter $droute_iterations
}
file copy -force $report $out/drc.rpt
check_antennas -report_file $out/antenna.rpt

estimate_parasitics -global_routing
write_db  $out/repair.odb
write_def $out/repair.def
report_stage $out repair
source $::env(LEVEL_DIR)/paths.tcl
