# ============================================================================
# clock_balance.tcl : one latency for every tap and slice branch
# ============================================================================
# A tap's latency is the mean arrival over up to 48 of its registers. A
# slice's is the arrival at its clk pin plus the insertion delay of its slow
# view (the middle entry of max_clock_tree_path). The latest sets the
# target; every earlier tap or branch gets buffers ahead of its own buffer,
# in two rounds, since one buffer's delay depends on its neighbours.

proc rise_arrival {pin} {
  with_output_to_variable text { report_arrival -scene slow $pin }
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
  return [expr {($early + $late) / 2}]
}

proc view_insertion {view_file} {
  set channel [open $view_file]
  set text [read $channel]
  close $channel
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([^"]*)"} $text -> values]} {
    return ""
  }
  set values [split $values ,]
  return [lindex $values [expr {[llength $values] / 2}]]
}

proc group_latency {kind members} {
  if {$kind eq "slice"} {
    set pin [rise_arrival [sta::db_to_sta_pin $members]]
    return [expr {$pin eq "" ? "" : $pin + $::slice_insertion}]
  }
  set times {}
  foreach iterm $members {
    if {[llength $times] >= 48} break
    if {[[[$iterm getInst] getMaster] getName] in $::clock_gate_masters} continue
    set arrival [rise_arrival [sta::db_to_sta_pin $iterm]]
    if {$arrival ne ""} { lappend times $arrival }
  }
  if {![llength $times]} { return "" }
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# Buffers in a row ahead of the instance's input, placed beside it
proc pad_ahead {inst count} {
  set block [ord::get_db_block]
  set input [$inst findITerm A]
  set net [$input getNet]
  lassign [$inst getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set name [$inst getName]_pad[incr ::clock_pads]
    set pad [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_pad_cell] $name]
    set out [odb::dbNet_create $block ${name}_net]
    $out setSigType CLOCK
    [$pad findITerm A] connect $net
    [$pad findITerm Y] connect $out
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    set net $out
  }
  $input disconnect
  $input connect $net
}

set slice_insertion [view_insertion [file rootname $::env(SLICE_LEF)]_slow.lib]
if {$slice_insertion eq ""} { error "cts: no max_clock_tree_path in the slice's slow view" }
set clock_pads 0

# Groups: name, kind, the buffer to pad ahead of, members
set groups {}
dict for {tap sinks} $tap_sinks {
  lappend groups [list $tap tap [$trunk_block findInst clk_tap_$tap] $sinks]
}
foreach iterm $slice_pins {
  set name [[$iterm getInst] getName]
  lappend groups [list $name slice [$trunk_block findInst clk_slice_$name] $iterm]
}

for {set round 0} {$round < 2} {incr round} {
  estimate_parasitics -placement
  set latencies [dict create]
  foreach group $groups {
    lassign $group name kind buffer members
    dict set latencies $name [group_latency $kind $members]
  }
  set target [tcl::mathfunc::max {*}[dict values $latencies]]
  foreach group $groups {
    lassign $group name kind buffer members
    set short [expr {$target - [dict get $latencies $name]}]
    set count [expr {int(round($short / $clock_pad_delay))}]
    puts [format "cts: round %d %-14s %7.1f ps, %2d pads" $round $name [dict get $latencies $name] $count]
    if {$count > 0} { pad_ahead $buffer $count }
  }
  detailed_placement
}
puts [format "cts: target latency %.1f ps, %d pad buffers" $target $clock_pads]
