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
set port_leaf_reach 45.0
source $::env(LEVEL_DIR)/port_leaves.tcl
set port_nets [lsort -unique $port_moved_nets]

# ----------------------------------------------------------------------------
# Slice branches early on the extracted wires
# ----------------------------------------------------------------------------
# The unit's clock skew and insertion count every sink, inside the slices
# too, and the unit's flat timing counts its port budgets from the mean of
# all its registers. Each slice's latency (its pin's arrival and its view's
# insertion delay at the pin's transition) is held against the mean of its
# sector registers, as in the tree's stage, now on the extracted wires. A
# branch more than close_slice_window early gets pad buffers ahead of its
# driver, each about clock_pad_delay, and one more than that late loses as
# many of the tree stage's pads as bring it nearest; the changed nets are
# routed with the others below. The tree's stage reckons the branch wires,
# which cross up to 170 um of channel without a cell, with the placement's
# estimates: on the first trial of run top-r35 S1 and S3 came 63.8 and
# 32.5 ps late here, their pins' transitions 186 and 152 ps against 62 and
# 60 ps there.
set close_slice_window 10.0
source $::env(LEVEL_DIR)/clock_pads.tcl
set clock_pads 0
slice_branch_routing
set slice_gaps [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} continue
  set name [$inst getName]
  lassign [slice_latency [$inst findITerm clk]] latency arrival slew
  set target [mean_arrival [sector_registers $name]]
  dict set slice_gaps $name [expr {$target - $latency}]
  puts [format "close: %s latency %.1f ps (pin %.1f ps, transition %.1f ps) against %.1f ps" \
    $name $latency $arrival $slew $target]
}
set base_insts [$block getInsts]
set pad_count 0
dict for {name gap} $slice_gaps {
  set branch [$block findInst clk_slice_$name]
  if {$branch eq "NULL"} { error "close: no branch buffer clk_slice_$name" }
  if {$gap < -$close_slice_window} {
    set count [expr {int(round(-$gap / $clock_pad_delay))}]
    set net [pad_remove $branch $count]
    lappend port_nets $net
    puts [format "close: %s %.1f ps late, %d pads taken out, fed from %s" $name [expr {-$gap}] $count $net]
    continue
  }
  set count [expr {$gap > $close_slice_window ? int(ceil(($gap - $close_slice_window) / $clock_pad_delay)) : 0}]
  puts [format "close: %s %.1f ps early, %d pads" $name $gap $count]
  if {$count == 0} continue
  lappend port_nets [[[$branch findITerm A] getNet] getName]
  pad_ahead $branch $count
  incr pad_count $count
}
if {$pad_count} {
  # Only the pads move to sites of their own; every other cell is held
  set held {}
  foreach inst $base_insts {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
  foreach net [$block getNets] {
    if {[string match clk_slice_*_pad*_net [$net getName]] && [$net getWire] eq "NULL"} {
      lappend port_nets [$net getName]
    }
  }
  set port_nets [lsort -unique $port_nets]
}

# ----------------------------------------------------------------------------
# Channel wires over their transition limit
# ----------------------------------------------------------------------------
# A channel wire keeps its driver at the mouth and may take no buffer, so
# one near or over its limit gets the stronger driver channel_driver_strong
# and is routed again on M4 to M7, whose resistance is about half that of
# M2 and M3. Held to M4 and M5 with the stock driver, S1's rdd_data[111]
# read 360 ps against 320 at this stage and 349 ps at sign-off, and
# sign-off found two more of S1's pins over their limit that this stage
# read under it (run top-r33, first trials). A wire counts as slow above
# channel_slew_target or its limit, whichever is lower. Later rounds take
# the wires that earlier rounds' routes pushed up: in trials of run
# top-r33 with one and two rounds, S1's rdd_data[131] went from under its
# limit to 320.5 ps and rdd_data[301] to 347.8 ps; three rounds left none.
# A wire still slow after its first reroute keeps to M6 and M7, whose
# resistance is lower again: on the layout of commit f56cf89, S1's
# rdd_data[12] and rdd_data[140], with the strong driver and rerouted on M4
# to M7, still read 361 and 343 ps after three rounds, against 319 ps here and
# at sign-off. A wire that the router leaves a marker on is routed again in
# the next round on M4 and M5 alone, its pin's layers, and stays there: on
# the second trial of run top-r35, S1's rdd_data[1] and rdd_data[164]
# ended M6 wires 0.24 um inside the slice's west edge, over their pins on
# M4, and kept a short each through three rounds and the last detailed
# route, held to M4 to M7 as well as to M6 and M7. The rounds go on until
# no wire is slow and no marker is left, five at most.
set slice_names [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} continue
  $inst getName
}]
set strong_drivers {}
set rerouted {}
set marker_nets {}
set pin_layer_nets {}
foreach round {1 2 3 4 5} {
  # Read with scan_en free, as in shift: held at 0 in func, its channel
  # wires carry no transition for the timer, and sign-off read S1's at
  # 299 ps against 293 ps where this stage had not seen it (run top-r33,
  # fourth trial).
  set_max_transition $channel_slew_target [current_design]
  unset_case_analysis [get_ports scan_en]
  with_output_to_variable slews { report_check_types -max_slew -violators }
  set_case_analysis 0 [get_ports scan_en]
  set_max_transition 1e6 [current_design]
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
  puts "close: round $round, [llength $slow_nets] channel wires over [format %.0f $channel_slew_target] ps or their limit"
  set new_drivers {}
  foreach name $slow_nets {
    foreach iterm [[$block findNet $name] getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] ne $channel_driver} continue
      $inst setDoNotTouch 0
      replace_cell [get_cells [$inst getName]] $channel_driver_strong
      $inst setDoNotTouch 1
      lappend new_drivers $inst
      foreach input [$inst getITerms] {
        if {[$input getIoType] ne "INPUT" || [$input getNet] eq "NULL"} continue
        lappend port_nets [[$input getNet] getName]
      }
    }
  }
  if {[llength $new_drivers]} {
    # Only the stronger drivers move; every other cell is held
    set held {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] ne "PLACED" || $inst in $new_drivers} continue
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
    lappend strong_drivers {*}$new_drivers
  }
  set port_nets [lsort -unique $port_nets]
  if {![llength $slow_nets] && ![llength $port_nets] && ![llength $marker_nets]} break
  # On run top-r32 the reroute of S3's rdd_data[103] on M4 to M7 ended its
  # M6 wire inside the slice's edge cut and left two router markers, so it
  # was held to M4 and M5 until run top-r33, whose rerouted wires on M4 to
  # M7 left none (sign-off's routing check reads them).
  set again {}
  set first {}
  foreach name $slow_nets {
    if {$name in $pin_layer_nets || $name in $marker_nets} continue
    if {$name in $rerouted} { lappend again $name } else { lappend first $name }
  }
  if {[llength $marker_nets]} {
    puts "close: round $round, [join $marker_nets { }] routed again on M4-M5 after router markers"
    set ::channel_layers M4-M5
    set ::channel_nets $marker_nets
    run_hook channel_routing
    lappend pin_layer_nets {*}$marker_nets
  }
  if {[llength $first]} {
    set ::channel_layers M4-M7
    set ::channel_nets $first
    run_hook channel_routing
  }
  if {[llength $again]} {
    set ::channel_layers M6-M7
    set ::channel_nets $again
    run_hook channel_routing
  }
  lappend rerouted {*}$first
  global_route -start_incremental
  foreach name [lsort -unique [concat $slow_nets $port_nets $marker_nets]] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  detailed_route -output_drc $out/drc_channels_$round.rpt -droute_end_iter $droute_iterations
  extract_and_read $out/channels_$round.spef
  set port_nets {}
  set channel [open $out/drc_channels_$round.rpt]
  set markers [read $channel]
  close $channel
  set marker_nets {}
  foreach {-> name} [regexp -all -inline {net:([^\s:]+)} $markers] {
    if {$name ni $marker_nets && $name ni $pin_layer_nets && [$block findNet $name] ne "NULL"} {
      lappend marker_nets $name
    }
  }
  if {[llength $marker_nets]} {
    puts "close: round $round left router markers on [join $marker_nets { }]"
  }
}
puts "close: [llength $strong_drivers] channel drivers made $channel_driver_strong"

# ----------------------------------------------------------------------------
# Timing on exact parasitics
# ----------------------------------------------------------------------------
# Sign-off's own extraction has read up to 3 ps below the final stage's
# (run top-r16), and 12.3 ps below it on a line-buffer read that runs
# through five buffers to its register (run top-r33, first trial: +10.3 ps
# at the final stage, -2.0 ps at sign-off), so the repair aims 15 ps above
# zero.
set close_setup_margin 15.0
run_hook close_timing

# ----------------------------------------------------------------------------
# Hold pads on setup-critical paths
# ----------------------------------------------------------------------------
# Flat timing read desc_data[95] 0.3 ps short at SS, with three hold pads on
# it and 36 ps of hold left at FF in this stage (27.5 ps at sign-off), since
# its capture clock came 11.8 ps earlier there than at sign-off (run
# top-r30). Pads on paths under the window step down to faster cells while
# the hold through them stays 10 ps above the repair's own margin, about
# what this stage and sign-off differed by on that path; the cells that
# changed are legalised alone and their nets routed again.
#
# The constraints pick the port budgets' reference register by the clock
# arrivals, and a small change can move that pick: on run top-r35 the
# descriptor inputs read over 15 ps of setup here, +2.5 ps at the final
# stage and -0.9 ps at sign-off (desc_data[110], four endpoints), with
# 35 ps of hold at FF through five BUFx2 pads. The trade therefore reads
# the constraints again on the repaired wires, looks 25 ps deep, and steps
# BUFx2 pads on to LVT and SLVT, as the ECO stage's trade does.
read_sdc $::env(SDC)
set pad_trim_window 25.0
set pad_trim_hold_floor [expr {$hold_margin + 10.0}]
set pad_trim_extra {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL}
global_route -start_incremental
source $::env(LEVEL_DIR)/pad_trim.tcl
if {[llength $pad_trim_insts]} {
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[$inst getName] in $pad_trim_insts} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
  foreach name $pad_trim_insts {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
  }
}
global_route -end_incremental
detailed_route -output_drc $out/drc.rpt -droute_end_iter $droute_iterations
check_antennas -report_file $out/antenna.rpt

extract_and_read $out/close.spef
write_db  $out/close.odb
write_def $out/close.def
report_stage $out close
source $::env(LEVEL_DIR)/paths.tcl
