# ============================================================================
# route.tcl : detailed route and routed repair of the write-port move
# ============================================================================
set ::clock_tree_built 1
source $::env(LEVEL_DIR)/../common/load.tcl
source $flow_common/report.tcl
if {[info exists ::env(ECO_HOOKS)] && $::env(ECO_HOOKS) ne ""} {
  source $::env(ECO_HOOKS)
}

set out   $::env(STAGE_DIR)
set block [ord::get_db_block]
set_routing_layers -signal $routing_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Detailed routing and repair on extracted wires
# ----------------------------------------------------------------------------
# Only the nets that the move stage opened have lost their wires; the rest
# are loaded as they are. The cells and nets that it held stay held through
# the repair, so that it reaches only the moved port's paths and the
# shared-memory inputs.
#
# Each route stops after eco_droute_iterations or eco_droute_seconds. At
# 16 iterations and 480 s, while the base still kept markers at the slices'
# edges, the route of run eco-r3's first trial ended with 33 markers
# beside the fabric fence; the base of run top-r28 has none, so the router
# now has 64 iterations and 20 minutes to clear the revision's own.
set eco_droute_iterations 64
set eco_droute_seconds    1200
proc route_in_detail {report} {
  if {[info commands hook_eco_detailed_route] ne ""} {
    hook_eco_detailed_route $report
  } else {
    detailed_route -output_drc $report -droute_end_iter $::eco_droute_iterations
  }
}
route_in_detail $out/drc.rpt
run_hook eco_routed_repair

# The repair's reroutes may put back cells and wires that touch the new
# ones (run eco-r1), so the router runs once more on the whole database,
# which leaves sound wires as they are, and writes the final markers.
route_in_detail $out/drc.rpt
check_antennas -report_file $out/antenna.rpt

# ----------------------------------------------------------------------------
# Release of the held cells and nets
# ----------------------------------------------------------------------------
set held [open $::env(ECO_HELD)]
set released 0
while {[gets $held line] >= 0} {
  lassign $line kind name
  set object [expr {$kind eq "cell" ? [$block findInst $name] : [$block findNet $name]}]
  if {$object eq "NULL"} continue
  $object setDoNotTouch 0
  incr released
}
close $held
puts "eco: $released cells and nets released"

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db  $out/route.odb
write_def $out/route.def
report_stage $out route
source $::env(LEVEL_DIR)/paths.tcl
