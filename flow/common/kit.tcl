# ============================================================================
# kit.tcl : ASAP7 views, cells and grids shared by both levels
# ============================================================================
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
set tech_lef  $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {R L SL} { string cat $platform_dir/lef/asap7sc7p5t_28_ ${vt} _1x_220121a.lef }]
set cell_gds  [lmap vt {R L SL} { string cat $platform_dir/gds/asap7sc7p5t_28_ ${vt} _220121a.gds }]
set vt_tags   {R L SL}

# Liberty of every flavour at one corner (SS, TT or FF)
proc kit_cell_libs {corner} {
  set files {}
  foreach vt $::vt_tags {
    foreach {group stamp} {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
      lappend files {*}[glob $::lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${stamp}.lib*]
    }
  }
  return $files
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
set site_name          asap7sc7p5t
set tap_master         TAPCELL_ASAP7_75t_R
set tie_low_master     TIELOx1_ASAP7_75t_R
set clock_buffer       BUFx12_ASAP7_75t_R
set clock_root         BUFx12_ASAP7_75t_R
set hold_buffer        BUFx2_ASAP7_75t_R
set port_buffer        BUFx2_ASAP7_75t_R
set output_port_buffer BUFx2_ASAP7_75t_R
set scan_twins {
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
}
set clock_gate_masters {ICGx1_ASAP7_75t_R}
set dont_use_cells {
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
  DFFHQx4_* DFFASRHQNx1_* DFFLQ* DHL* DLL*
  DFFHQN*_ASAP7_75t_L DFFHQN*_ASAP7_75t_SL SDF*_ASAP7_75t_L SDF*_ASAP7_75t_SL
  ICG*_ASAP7_75t_L ICG*_ASAP7_75t_SL
}
# The hold delay cells fall under *xp* above. Hold repair alone frees them
# (load.tcl), so that port buffering and design repair never take one as a
# plain buffer.
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set fill_masters [concat {*}[lmap vt {R L SL} {
  list FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt DECAPx1_ASAP7_75t_$vt DECAPx2_ASAP7_75t_$vt \
       DECAPx4_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx10_ASAP7_75t_$vt
}]]

# ----------------------------------------------------------------------------
# Grid of the rows
# ----------------------------------------------------------------------------
set site_width  0.054
set row_height  0.270
