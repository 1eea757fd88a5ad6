# ============================================================================
# eco_hooks.tcl : layout tool's own commands for the write-port ECO
# ============================================================================
# Sourced by eco/route.tcl when ECO_HOOKS names this file.

# Detailed route with a wall-time limit besides the iteration limit
proc hook_eco_detailed_route {report} {
  detailed_route -output_drc $report -droute_end_iter $::eco_droute_iterations \
    -droute_time_limit $::eco_droute_seconds
}

# Repair on extracted wires with rerouting, in func mode only. The scan
# enable tree is held by the ECO, so the base's second round in shift mode
# has nothing to reach. The reroutes share one time limit, because the
# base's markers at the slices' edges never clear.
proc hook_eco_routed_repair {} {
  set extract [list -ext_model_file $::platform_dir/rcx_patterns.rules]
  set design  [list -case_ports -slew_margin $::slew_margin]
  set route   [list -droute_end_iter $::eco_droute_iterations -droute_time_limit $::eco_droute_seconds]
  repair_routed_timing -rounds 2 -setup_margin $::setup_margin -hold_margin $::hold_margin \
    -extract_args $extract -design_args $design -route_args $route
}
