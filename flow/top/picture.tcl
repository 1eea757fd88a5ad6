# ============================================================================
# picture.tcl : layout picture of the top from its DEF
# ============================================================================
# Run by openroad with QT_QPA_PLATFORM=offscreen; PICTURE_LAYERS names the
# metal layers to show, PICTURE_DEF and PICTURE_PNG the files, and
# PICTURE_RESOLUTION the microns a pixel (0.25 unless set).
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_64x64.lef
read_lef $platform_dir/lef/fakeram7_128x64.lef
read_lef $::env(SLICE_LEF)
read_def $::env(PICTURE_DEF)

proc draw_picture {} {
  gui::set_display_controls "Layers/*" visible false
  foreach layer $::env(PICTURE_LAYERS) {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.25}]
  save_image -resolution $resolution $::env(PICTURE_PNG)
}
gui::show draw_picture false
