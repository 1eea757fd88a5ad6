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
  repair_routed_timing -setup_margin $::setup_margin -hold_margin $::hold_margin \
    -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules] \
    -design_args [list -case_ports -slew_margin $::slew_margin]
}
