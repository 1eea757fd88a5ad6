# ============================================================================
# kit_views.tcl : Liberty views of the kit and the banks
# ============================================================================
proc read_kit_liberty {corner} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach vt {R L SL} {
    foreach {group stamp} {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
      foreach view [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${stamp}.lib*] {
        read_liberty $view
      }
    }
  }
  read_liberty $lib_dir/fakeregfile_64x64.lib
  read_liberty $lib_dir/fakeram7_128x64.lib
}
