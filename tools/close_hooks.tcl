# ============================================================================
# close_hooks.tcl : laypnr's repair for the top's last closure stage
# ============================================================================
# Sourced by flow/top/close.tcl when CLOSE_HOOKS names this file.

# Repair on exactly extracted wires, every net priced as the final stage
# and sign-off price it, for any gain; the nets on slice pins stay as they
# are, and slew and capacitance are left to the earlier repairs.
proc hook_close_timing {} {
  set extract [list -ext_model_file $::platform_dir/rcx_patterns.rules -exact]

  # Hold in shift mode first, which the stage's port-leaf moves change after
  # the route stage's repair: a scan hop into a moved smem_addr register
  # missed by 26.5 ps at sign-off (run top-r32, first trial). At the
  # repair's own margin this pass took 4,800 buffers, whose legalization
  # cost 58 ps of setup in func, so it aims at 5 ps and is held to 0.2% of
  # the cells, and the func repair follows it.
  unset_case_analysis [get_ports scan_en]
  set ::SIGNOFF_MODE shift
  read_sdc $::env(SDC)
  repair_routed_timing -hold_margin 5.0 -extract_args $extract -skip_design \
    -hold_args [list -max_buffer_percent 0.2]
  set ::SIGNOFF_MODE func
  read_sdc $::env(SDC)

  repair_routed_timing -setup_margin $::close_setup_margin -hold_margin $::hold_margin \
    -extract_args $extract -skip_design -all_gains
}
