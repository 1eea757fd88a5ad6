# ============================================================================
# move.tcl : write port to the east edge, repair, global route
# ============================================================================
# Runs on the routed base database. The fabric port pins move to the
# northern 60% of the east edge; the fabric output register, its fence and
# its clock leaves stay where they are. Only new buffers and resized cells
# may move, and no clock net is touched.
set ::clock_tree_built 1
source $::env(LEVEL_DIR)/../common/load.tcl
source $flow_common/report.tcl

set out   $::env(STAGE_DIR)
set base  $::env(ECO_BASE_DIR)
set block [ord::get_db_block]
set_routing_layers -signal $routing_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Base figures under the revision's budgets
# ----------------------------------------------------------------------------
read_spef $base/final.spef

# The fabric outputs' budget as sign-off reads it (eco/tsu_top_eco.sdc):
# the late arrival at SS of the reference register that the constraints
# pick on the base's extracted clock tree, for this and the later stages.
set reference [lindex [at_mean_arrival clk] end]
with_output_to_variable arrival [list report_arrival -scene slow -digits 6 $reference]
if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $arrival -> early_latency late_latency]} {
  error "eco: no rising clock arrival at the reference [get_full_name $reference]: $arrival"
}
set late_latency [expr {$late_latency - [sta::time_sta_ui [lindex [[lindex [get_clocks clk] 0] waveform] 0]]}]
set channel [open $out/output_latency.txt w]
puts $channel [format %.3f $late_latency]
close $channel
puts [format "eco: reference %s, clock at SS %.1f ps early, %.1f ps late" \
  [get_full_name $reference] $early_latency $late_latency]
set ::env(ECO_OUTPUT_LATENCY_FILE) $out/output_latency.txt
set ::SIGNOFF_MODE func
read_sdc $::env(SDC)
report_stage $out base
file rename -force $out/summary.txt $out/summary_base.txt
file rename -force $out/setup_paths.txt $out/setup_paths_base.txt

# ----------------------------------------------------------------------------
# Fabric port, its registers and their fence
# ----------------------------------------------------------------------------
set die         [$block getDieArea]
set die_width   [ord::dbu_to_microns [$die xMax]]
set die_height  [ord::dbu_to_microns [$die yMax]]
set east_from   [expr {0.40 * $die_height}]
set east_to     $die_height

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

proc signal_iterms {inst direction} {
  lmap iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND CLOCK}} continue
    if {$direction eq "input" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
    set iterm
  }
}

# Each output port is followed back, and each input port forward, through
# single-input cells to its register.
proc port_register {port} {
  set net [$port getNet]
  if {[$port getIoType] eq "OUTPUT"} {
    set inst [net_driver $net]
    while {$inst ne "NULL" && ![[$inst getMaster] isSequential]} {
      set inputs [signal_iterms $inst input]
      if {[llength $inputs] != 1} { return NULL }
      set inst [net_driver [[lindex $inputs 0] getNet]]
    }
    return $inst
  }
  set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; $iterm getInst }]
  while {[llength $loads] == 1 && ![[[lindex $loads 0] getMaster] isSequential]} {
    set outputs [signal_iterms [lindex $loads 0] output]
    if {[llength $outputs] != 1} { return NULL }
    set loads [lmap iterm [[[lindex $outputs 0] getNet] getITerms] { if {![$iterm isInputSignal]} continue; $iterm getInst }]
  }
  return [expr {[llength $loads] == 1 ? [lindex $loads 0] : "NULL"}]
}

set fabric_ports {}
set fabric_regions {}
foreach port [$block getBTerms] {
  if {![string match fab_* [$port getName]]} continue
  set register [port_register $port]
  if {$register eq "NULL"} {
    error "eco: no register found behind port [$port getName]"
  }
  set group [$register getGroup]
  if {$group ne "NULL" && [$group getRegion] ne "NULL" && [$group getRegion] ni $fabric_regions} {
    lappend fabric_regions [$group getRegion]
  }
  set location [$register getLocation]
  set pin_box [$port getBBox]
  lappend fabric_ports [list $port [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]] \
    [get_property [get_ports [$port getName]] slack_max] \
    [ord::dbu_to_microns [$pin_box xMin]] [ord::dbu_to_microns [$pin_box yMin]]]
}
if {[llength $fabric_regions] != 1} {
  error "eco: the fabric registers lie in [llength $fabric_regions] fences, not one"
}
set fence [lindex [[lindex $fabric_regions 0] getBoundaries] 0]
puts [format "eco: %d fabric ports, registers fenced in %s at x %.2f-%.2f y %.2f-%.2f um" \
  [llength $fabric_ports] [[lindex $fabric_regions 0] getName] \
  [ord::dbu_to_microns [$fence xMin]] [ord::dbu_to_microns [$fence xMax]] \
  [ord::dbu_to_microns [$fence yMin]] [ord::dbu_to_microns [$fence yMax]]]
puts [format "eco: die %.2f x %.2f um, new pins on the east edge from y %.2f to %.2f um" \
  $die_width $die_height $east_from $east_to]

# ----------------------------------------------------------------------------
# Cells that the revision may change
# ----------------------------------------------------------------------------
# Only the paths between the moved pins and their registers, and those from
# the shared-memory inputs, whose budget tightens, are open to repair: the
# cells and nets from each port to its register, and the register itself,
# which may be sized. Every other cell and net is held, the clock tree
# among them, until the routed repair is done.
set open_cells [dict create]
set open_nets  [dict create]
proc open_path {port} {
  set net [$port getNet]
  dict set ::open_nets [$net getName] 1
  if {[$port getIoType] eq "OUTPUT"} {
    set inst [net_driver $net]
    while {$inst ne "NULL"} {
      dict set ::open_cells [$inst getName] 1
      if {[[$inst getMaster] isSequential]} break
      set inputs [signal_iterms $inst input]
      if {[llength $inputs] != 1} break
      set net [[lindex $inputs 0] getNet]
      dict set ::open_nets [$net getName] 1
      set inst [net_driver $net]
    }
    return
  }
  while {1} {
    set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; $iterm getInst }]
    if {[llength $loads] != 1} return
    set inst [lindex $loads 0]
    dict set ::open_cells [$inst getName] 1
    if {[[$inst getMaster] isSequential]} return
    set outputs [signal_iterms $inst output]
    if {[llength $outputs] != 1} return
    set net [[lindex $outputs 0] getNet]
    dict set ::open_nets [$net getName] 1
  }
}
foreach port [$block getBTerms] {
  if {[string match fab_* [$port getName]] || [string match smem_gnt* [$port getName]] \
      || [string match smem_rdata* [$port getName]]} {
    open_path $port
  }
}
set held [open $out/held.txt w]
foreach inst [$block getInsts] {
  if {[dict exists $open_cells [$inst getName]] || [$inst isDoNotTouch]} continue
  $inst setDoNotTouch 1
  puts $held "cell [$inst getName]"
}
foreach net [$block getNets] {
  if {[dict exists $open_nets [$net getName]] || [$net isDoNotTouch] || [$net isSpecial]} continue
  $net setDoNotTouch 1
  puts $held "net [$net getName]"
}
close $held
puts "eco: [dict size $open_cells] cells and [dict size $open_nets] nets open to repair, the rest held"

# ----------------------------------------------------------------------------
# State of the base
# ----------------------------------------------------------------------------
# Masters, places and nets of every cell, so that the repair's new and
# resized cells can be told from the rest, and the nets they touch found.
proc signal_nets_of {inst} {
  set names {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} continue
    lappend names [$net getName]
  }
  return $names
}
remove_fillers
set base_master [dict create]
set base_nets   [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set base_master $name [[$inst getMaster] getName]
  dict set base_nets $name [signal_nets_of $inst]
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# Pins on the east edge
# ----------------------------------------------------------------------------
# The pins fill the edge from its north end down, one each eco_pin_pitch,
# alternating between the horizontal pin layers, so that the lowest pin,
# the end of the longest wire, stands as high as the pin layers allow.
# Spread evenly over the whole northern 60% of the edge (runs eco-r1 to
# eco-r3) the lowest pins lay about 215 um of wire from the north-east
# registers. At 0.080 um the bus detoured at the pins, and at 0.120 um the
# lowest wires were too slow (trials of run eco-r4).
#
# Each pin goes to the port that loses least by it. A port's slack after
# the move is estimated from its slack in the base, with the base's pin,
# less the delay of the longer wire: wire_delay(L) = a L + b L^2, with L
# the Manhattan length from the port's register to its pin, fitted to the
# worst port of run eco-r3 (98 ps on about 215 um). Going up from the
# lowest pin, each pin takes the port whose estimated slack there is the
# largest, so that the longest wires fall on the ports with the most slack.
set eco_pin_pitch 0.100
set edge_margin 2.0
set pin_to   [expr {$east_to - $edge_margin}]
set count    [llength $fabric_ports]
set pin_from [expr {$pin_to - $count * $eco_pin_pitch}]
if {$pin_from < $east_from + $edge_margin} {
  error "eco: $count pins at $eco_pin_pitch um reach below the northern 60% of the east edge"
}
proc wire_delay_ps {length} { expr {0.15 * $length + 0.0014 * $length * $length} }
set free {}
foreach entry $fabric_ports {
  lassign $entry port x y slack base_x base_y
  set base_length [expr {abs($base_x - $x) + abs($base_y - $y)}]
  lappend free [list $port [expr {$die_width - $x}] $y [expr {$slack + [wire_delay_ps $base_length]}]]
}
set assigned {}
for {set index [expr {$count - 1}]} {$index >= 0} {incr index -1} {
  set pin_y [expr {$pin_to - ($index + 0.5) * $eco_pin_pitch}]
  set best -1
  set best_slack 0.0
  set position 0
  foreach entry $free {
    lassign $entry port dx y credit
    set estimate [expr {$credit - [wire_delay_ps [expr {$dx + abs($y - $pin_y)}]]}]
    if {$best < 0 || $estimate > $best_slack} {
      set best $position
      set best_slack $estimate
    }
    incr position
  }
  lappend assigned [list [lindex $free $best 0] $index $pin_y $best_slack]
  set free [lreplace $free $best $best]
}
set worst_estimate [tcl::mathfunc::min {*}[lmap entry $assigned { lindex $entry 3 }]]
set longest 0.0
foreach entry $assigned {
  lassign $entry port index y
  set layer [lindex $pin_layer_horizontal [expr {$index % [llength $pin_layer_horizontal]}]]
  place_pin -pin_name [$port getName] -layer $layer -location [list $die_width $y] -force_to_die_boundary
  set wire [[$port getNet] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
foreach entry $fabric_ports {
  lassign $entry port x y
  set box [$port getBBox]
  set length [expr {$die_width - $x + abs($y - [ord::dbu_to_microns [$box yMin]])}]
  if {$length > $longest} { set longest $length }
}
puts [format "eco: %d pins placed from y %.2f to %.2f um, one each %.3f um on %s" $count \
  $pin_from $pin_to $eco_pin_pitch [join $pin_layer_horizontal /]]
puts [format "eco: longest register-to-pin distance %.1f um, worst estimated slack %.1f ps" $longest $worst_estimate]
set ordered [lsort -real -index 1 $fabric_ports]

# The port nets get their new global routes here, so that the repair
# below times them on their real length.
global_route -end_incremental -allow_congestion
set probe [[lindex $ordered 0 0] getNet]
foreach guide [lrange [$probe getGuides] 0 0] {
  set box [$guide getBox]
  puts [format "eco: %s guide at x %.2f-%.2f y %.2f-%.2f um" [$probe getName] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
    [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
}
global_route -start_incremental

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Setup and hold in both modes under the revision's budgets. Slew and load
# are left to the repair on extracted wires: at global routing the
# estimate keeps every limit with a wide margin and strings repeaters of
# 30 ps each along the port wires, which then miss setup.
# The base's hold pads on the fabric input stay. Taken off, they gained
# fab_credit 88 ps of setup, but the gate-level backpressure run of the
# release run then failed on the revision: the bench drives the input
# 50 ps after the clock edge at the port, and without the pads the new
# credit reached its register, clocked about 620 ps after that edge at SS,
# ahead of the edge that should have taken the old one.

estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
set ::SIGNOFF_MODE shift
read_sdc $::env(SDC)
repair_hold $hold_margin
set ::SIGNOFF_MODE func
read_sdc $::env(SDC)
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_hold $hold_margin

# ----------------------------------------------------------------------------
# Legalization of the new and resized cells
# ----------------------------------------------------------------------------
# Every base cell that kept its master is locked, so that the placer moves
# only what the repair made or resized, and gets its own status back after.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_master $name]} continue
  if {[dict get $base_master $name] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set base_place [dict create]
foreach inst [$block getInsts] {
  dict set base_place [$inst getName] [$inst getLocation]
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# ----------------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------------
# Every net on a new, resized, moved or removed cell loses its wires, so
# that the router takes it up again from its new guides.
set touched [dict create]
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_master $name]} {
    incr added
  } elseif {[dict get $base_master $name] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[dict get $base_place $name] ne [$inst getLocation]} {
    incr moved
  } else {
    continue
  }
  foreach net [signal_nets_of $inst] { dict set touched $net 1 }
}
set removed 0
dict for {name nets} $base_nets {
  if {[$block findInst $name] ne "NULL"} continue
  incr removed
  foreach net $nets { dict set touched $net 1 }
}
foreach entry $fabric_ports {
  dict set touched [[[lindex $entry 0] getNet] getName] 1
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr rerouted
}
puts "eco: $added cells added, $resized resized, $moved moved, $removed removed; $rerouted nets to route again"

global_route -end_incremental -congestion_report_file $out/congestion.rpt -allow_congestion

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
write_db  $out/move.odb
write_def $out/move.def
report_stage $out global_route
source $::env(LEVEL_DIR)/paths.tcl
