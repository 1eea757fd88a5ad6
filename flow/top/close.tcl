# ============================================================================
# close.tcl : last repair of tsu_top on fully extracted wires
# ============================================================================
# The repair after detailed routing prices most nets quickly, about 2% off,
# and stopped at +1.6 ps where the final stage's full extraction read
# -4.0 ps (run top-r27). This stage starts from the full extraction, as the
# final stage and sign-off do, and mends what is left on the routed
# database.
set ::clock_tree_built 1
source [file dirname [file normalize [info script]]]/../common/load.tcl
source $flow_common/report.tcl
if {[info exists ::env(CLOSE_HOOKS)] && $::env(CLOSE_HOOKS) ne ""} {
  source $::env(CLOSE_HOOKS)
}

set out   $::env(STAGE_DIR)
set block [ord::get_db_block]
set_routing_layers -signal $routing_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# Timed as read back from the SPEF, as in the final stage
proc extract_and_read {file} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $file
  read_spef $file
}
define_process_corner -ext_model_index 0 X
extract_and_read $out/start.spef
report_stage $out close_start
file rename -force $out/summary.txt $out/summary_start.txt

# ----------------------------------------------------------------------------
# Port registers far from the mean
# ----------------------------------------------------------------------------
# Sign-off holds each port register within 5% of the period (33.3 ps) of
# the port registers' mean arrival. The tree's stage moves those further
# than 15 ps from it by the placement's wire estimates, and two fabric
# registers still came 60 ps late on the extracted tree (run top-r28). On
# the extracted wires, a register more than close_port_tolerance off moves
# to a nearby leaf of the same clock gate, and both leaf nets are routed
# again with the channel wires below.
set close_port_tolerance 20.0
set ::port_leaves_extracted 1
set port_leaf_tolerance $close_port_tolerance
source $::env(LEVEL_DIR)/port_leaves.tcl
set port_nets [lsort -unique $port_moved_nets]

# ----------------------------------------------------------------------------
# Channel wires over their transition limit
# ----------------------------------------------------------------------------
# A channel wire keeps its driver at the mouth and may take no buffer, so
# one over its limit is held to M4 to M7, whose resistance is about half
# that of M2 and M3, and routed again.
with_output_to_variable slews { report_check_types -max_slew -violators }
set slice_names [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} continue
  $inst getName
}]
set slow_nets {}
foreach line [split $slews \n] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} continue
  set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
  if {$net eq "NULL" || ![$net isDoNotTouch]} continue
  set on_slice 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getName] in $slice_names} { set on_slice 1 }
  }
  if {$on_slice && [$net getName] ni $slow_nets} { lappend slow_nets [$net getName] }
}
puts "close: [llength $slow_nets] channel wires over their transition limit"
if {[llength $slow_nets] || [llength $port_nets]} {
  if {[llength $slow_nets]} {
    set ::channel_nets $slow_nets
    run_hook channel_routing
  }
  global_route -start_incremental
  foreach name [concat $slow_nets $port_nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  detailed_route -output_drc $out/drc_channels.rpt -droute_end_iter $droute_iterations
  extract_and_read $out/channels.spef
}

# ----------------------------------------------------------------------------
# Timing on exact parasitics
# ----------------------------------------------------------------------------
# Sign-off's own extraction has read up to 3 ps below the final stage's
# (run top-r16), so the repair aims a little above zero.
set close_setup_margin 5.0
run_hook close_timing
detailed_route -output_drc $out/drc.rpt -droute_end_iter $droute_iterations
check_antennas -report_file $out/antenna.rpt

extract_and_read $out/close.spef
write_db  $out/close.odb
write_def $out/close.def
report_stage $out close
source $::env(LEVEL_DIR)/paths.tcl
