# ============================================================================
# place.tcl : placement, scan stitching and repair of tsu_top at SS
# ============================================================================
source [file dirname [file normalize [info script]]]/../common/load.tcl
source $flow_common/scan.tcl
source $flow_common/report.tcl
source $::env(LEVEL_DIR)/scan_chains.tcl

set out   $::env(STAGE_DIR)
set block [ord::get_db_block]
set_routing_layers -signal $routing_layers -clock $clock_layers

# The hold delay cells are for hold repair after the tree; kept out of the
# setup and electrical repair here, which would take them as slow buffers.
set_dont_use $delay_cells

# ----------------------------------------------------------------------------
# First placement, pins and chains
# ----------------------------------------------------------------------------
global_placement -skip_io -density $place_density
source $::env(LEVEL_DIR)/pins.tcl
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
global_placement -timing_driven -density $place_density

scan_stitch_by_clock $scan_chains $scan_apb_chains scan_in scan_out
global_placement -incremental -timing_driven -density $place_density

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Plain buffers, because the hold delay cells are allowed and would be
# chosen. Those on the fabric ports join the fabric output fence, which they
# would otherwise be legalized out of.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set fabric_group [$block findGroup fabric_output]
foreach port [$block getBTerms] {
  if {![string match fab_* [$port getName]]} continue
  foreach iterm [[$port getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential] || [$inst getGroup] ne "NULL"} continue
    $fabric_group addInst $inst
  }
}

source $::env(LEVEL_DIR)/channel_drivers.tcl

# The south slices' sector wires leave their pins on the middle channel's
# side and cross the channel and a north slice to their one register each
# in the band, with no row on the way. Left to the repair, the buffers of
# S2's wires were legalized into the west column and led 240 of its 288
# wires west along the middle channel, which overflowed by 2,400 gcells
# (the trials before run top-r28). Held whole, each wire is driven by the
# slice's output buffer to the band, as run top-r27 routed most of them.
set south_y [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} continue
  lindex [$inst getLocation] 1
}]]
set sector_nets 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master || [lindex [$inst getLocation] 1] != $south_y} continue
  foreach iterm [$inst getITerms] {
    if {![string match sec_* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    [$iterm getNet] setDoNotTouch 1
    incr sector_nets
  }
}
puts "place: $sector_nets sector wires of the south slices held from repair"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design -case_ports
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
source $::env(LEVEL_DIR)/paths.tcl
