# ============================================================================
# route.tcl : global and detailed routing of tsu_top
# ============================================================================
set ::clock_tree_built 1
source [file dirname [file normalize [info script]]]/../common/load.tcl
source $flow_common/report.tcl

set out $::env(STAGE_DIR)
set_routing_layers -signal $routing_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# The slices' clock branch wires keep to their layers and rule
source $::env(LEVEL_DIR)/clock_pads.tcl
slice_branch_routing

# ----------------------------------------------------------------------------
# Global routing and repair
# ----------------------------------------------------------------------------
global_route -congestion_report_file $out/congestion_first.rpt -allow_congestion
estimate_parasitics -global_routing
report_stage $out first_route
file rename -force $out/summary.txt $out/summary_first.txt

repair_design -case_ports -slew_margin $slew_margin
repair_timing_in_modes $setup_margin $hold_margin
detailed_placement
check_placement

# The second route may overflow too, so that its report and timing are
# written before the stage stops.
global_route -congestion_report_file $out/congestion.rpt -allow_congestion
estimate_parasitics -global_routing
write_db  $out/global_route.odb
write_def $out/global_route.def
report_stage $out global_route
source $::env(LEVEL_DIR)/paths.tcl

# ----------------------------------------------------------------------------
# Gate to detailed routing
# ----------------------------------------------------------------------------
# Detailed routing starts only where the layout can route clean and setup is
# within route_setup_floor, because the router mends neither. The congestion
# report counts gcells over the reserve for pin access, which the router may
# still use, so the layout tool's own routability check judges where it has
# one.
proc congested_gcells {report} {
  set channel [open $report]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}
set setup [sta::worst_slack -max]
set reserve_overflow [congested_gcells $out/congestion.rpt]
if {[info commands hook_routability] ne ""} {
  set routable [hook_routability $out/routability.rpt]
} else {
  set routable [expr {$reserve_overflow == 0}]
}
puts [format "route: %d gcells over the reserve, routable %d, setup %.1f ps" \
  $reserve_overflow $routable $setup]
if {!$routable || $setup < $route_setup_floor} {
  error [format "route: detailed routing not started (routable %d, setup %.1f ps)" $routable $setup]
}

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
detailed_route -output_drc $out/drc.rpt -droute_end_iter $droute_iterations

# The repair on extracted wires leaves every net on a slice pin as globally
# routed. For the sector wires over the slices it had put its buffers off
# the route, in the west column, which cost up to 350 ps where global
# routing had met setup within 17 ps (runs top-r17 to top-r20).
set slice_pin_nets 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    $net setDoNotTouch 1
    incr slice_pin_nets
  }
}
puts "route: $slice_pin_nets nets on slice pins kept from the repair on extracted wires"
run_hook after_detailed_route
check_antennas -report_file $out/antenna.rpt

write_db  $out/route.odb
write_def $out/route.def
report_stage $out route
source $::env(LEVEL_DIR)/paths.tcl
