# ============================================================================
# place.tcl : placement, scan stitching and repair at the slow corner
# ============================================================================
source [file dirname [file normalize [info script]]]/load.tcl
source $flow_common/scan.tcl
source $flow_common/report.tcl

set out $::env(STAGE_DIR)
set_routing_layers -signal $routing_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# First placement, pins and chains
# ----------------------------------------------------------------------------
# A quick placement gives the pins their places by the cells that they feed;
# the timing-driven placement then runs against those pins.
global_placement -skip_io -density $place_density
source $::env(LEVEL_DIR)/pins.tcl
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
if {[file exists $::env(LEVEL_DIR)/keepouts.tcl]} {
  source $::env(LEVEL_DIR)/keepouts.tcl
}

# A buffer at every port, so that no port meets logic straight
buffer_ports -inputs -buffer_cell $port_buffer
buffer_ports -outputs -buffer_cell $output_port_buffer

# Repair would size the output buffers down to the slack at the constrained
# load. They keep their size, so that a level's pins drive its parent's wires
# with the edge that its timing views promise.
foreach port [get_ports -filter {direction == output} *] {
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter {direction == output}] {
    set cell [get_cells -of_objects $driver]
    if {[get_property $cell ref_name] eq $output_port_buffer} { set_dont_touch $cell }
  }
}

global_placement -timing_driven -density $place_density

scan_stitch $scan_chains scan_in scan_out
global_placement -incremental -timing_driven -density $place_density

# Keep-outs of partial density steer global placement only. They are removed
# before legalization, which would count the taps and endcaps under them.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} { odb::dbBlockage_destroy $blockage }
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design -case_ports -slew_margin $slew_margin
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
estimate_parasitics -placement
write_db  $out/place.odb
write_def $out/place.def
write_verilog $out/place.v
report_stage $out place
