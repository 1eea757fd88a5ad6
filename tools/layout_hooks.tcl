# ============================================================================
# layout_hooks.tcl : laypnr's own commands at the flow's hook points
# ============================================================================
# Sourced by flow/common/load.tcl when LAYOUT_HOOKS names this file. Each
# proc stands for one hook point; the flow runs without them on plain
# OpenROAD.

# Estimates follow the extraction rules, so that the tree and repairs see
# the wire loads that extraction will report.
set_extraction_rules_file -flow $platform_dir/rcx_patterns.rules

# Repair on extracted wires after detailed routing, with rerouting
proc hook_after_detailed_route {} {
  set extract [list -ext_model_file $::platform_dir/rcx_patterns.rules]
  set design  [list -case_ports -slew_margin $::slew_margin]
  if {[info exists ::max_wire_length]} { lappend design -max_wire_length $::max_wire_length }
  repair_routed_timing -setup_margin $::setup_margin -hold_margin $::hold_margin \
    -extract_args $extract -design_args $design

  # Func mode holds scan_en at 0, and the timer then sees no slew on its
  # tree. A second round in shift mode, where scan_en is free, repairs the
  # tree's slews on extracted wires. It pads no hold, which there would
  # ignore func setup. The session ends in func mode.
  unset_case_analysis [get_ports scan_en]
  set ::SIGNOFF_MODE shift
  read_sdc $::env(SDC)
  repair_routed_timing -skip_hold -extract_args $extract -design_args $design
  set ::SIGNOFF_MODE func
  read_sdc $::env(SDC)
}

# Routability of the globally routed layout: 1 where the layout tool
# expects a clean detailed route, with the crowded places in the report
proc hook_routability {report} {
  return [check_routability -allow_congestion -report_file $report]
}

# Block abstract that keeps the shapes within edge_detail of the boundary
# and closes the layers in use inside it. The shapes are kept as drawn
# (bloat factor 0): the default growth merged the west edge's pins, their
# wires and the grid's via pads into one wide M4 block (run top-r16).
proc hook_write_abstract {file} {
  write_abstract_lef -bloat_factor 0 -edge_detail $::abstract_edge_detail $file
}

# Layer range of the unbuffered channel wires to the far slices
proc hook_channel_routing {} {
  set_net_routing -layers $::channel_layers [get_nets $::channel_nets]
}
