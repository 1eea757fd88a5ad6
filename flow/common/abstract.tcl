# ============================================================================
# abstract.tcl : block LEF and one timing view per corner
# ============================================================================
# Run once a corner (CORNERS holds one name): with several corners loaded the
# fast view takes the slow clock-to-output. The SDC given has no driving cells,
# which would otherwise count into every arc of the view.
set ::clock_tree_built 1
source [file dirname [file normalize [info script]]]/load.tcl

set out $::env(STAGE_DIR)
set corner [lindex $corners 0]

read_spef $::env(SPEF)
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
# Where the layout tool can keep the shapes near the boundary, the level
# above reaches the edge pins between them instead of meeting a closed layer.
if {$corner eq "slow"} {
  if {[info commands hook_write_abstract] ne ""} {
    hook_write_abstract $out/$design.edge.lef
  } else {
    write_abstract_lef -bloat_occupied_layers $out/$design.edge.lef
  }

  # The block's own wire on each pin joins the pin's port, so that the level
  # above sees it as the pin's metal and not as an obstruction over the pin.
  set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
  set band [expr {[info exists abstract_edge_detail] ? $abstract_edge_detail : 0}]
  puts [exec $python $flow_common/abstract_pins.py $out/$design.edge.lef $out/$design.pins.lef $band]

  # The block's own cuts near its edges, which the abstract writer leaves
  # out, so that the level above keeps its vias on the edge pins clear of
  # them. V4 and V5 join the pin layers M4 and M5 to the layers around them.
  set routed_def [file join [file dirname $::env(INPUT_DB)] final.def]
  puts [exec $python $flow_common/abstract_cuts.py $out/$design.pins.lef $out/$design.lef \
    $routed_def $tech_lef $band V4 V5]
}
