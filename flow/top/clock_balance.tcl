# ============================================================================
# clock_balance.tcl : slice branches padded to their sector registers
# ============================================================================
# A slice's latency is the arrival at its clk pin plus the insertion delay
# of its slow view (the middle entry of max_clock_tree_path). The target is
# the mean arrival at the combiner's sector registers that take the slice's
# sectors; every branch that comes earlier gets buffers ahead of its own
# buffer, in three rounds, since one buffer's delay depends on its
# neighbours; the first round takes 80% of the gap.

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

# The sector registers sit behind the combiner's clock gate, about 40 ps
# after the top's mean. Balanced to the mean, every slice launched its
# sectors that much ahead of their capture, which took a hold buffer on
# nearly every sector bit at the fast corner.
proc sector_registers {slice_name} {
  if {![regexp {(\d+)\D*$} $slice_name -> index]} { error "cts: no slice index in $slice_name" }
  set pattern [string map [list INDEX $index] {g_assembly\\?\[INDEX\\?\]\.u_assembly\.sector_data}]
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp $pattern [$inst getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL"} { lappend pins [sta::db_to_sta_pin $clock_pin] }
  }
  if {![llength $pins]} { error "cts: no sector registers of $slice_name" }
  return $pins
}

proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [rise_arrival $pin]
    if {$arrival eq ""} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {!$count} { error "cts: no clock arrival at the sector registers" }
  return [expr {$sum / $count}]
}

source [file join [file dirname [info script]] clock_pads.tcl]

set slice_insertion [view_insertion [file rootname $::env(SLICE_LEF)]_slow.lib]
if {$slice_insertion eq ""} { error "cts: no max_clock_tree_path in the slice's slow view" }
set clock_pads 0

set sector_pins [dict create]
foreach iterm $slice_pins {
  set name [[$iterm getInst] getName]
  dict set sector_pins $name [sector_registers $name]
}

for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  foreach iterm $slice_pins {
    set name [[$iterm getInst] getName]
    set target [mean_arrival [dict get $sector_pins $name]]
    set latency [expr {[rise_arrival [sta::db_to_sta_pin $iterm]] + $slice_insertion}]
    set share [expr {$round == 0 ? 0.8 : 1.0}]
    set count [expr {int(round($share * ($target - $latency) / $clock_pad_delay))}]
    puts [format "cts: round %d %-9s %7.1f ps against %7.1f ps, %2d pads" $round $name $latency $target $count]
    if {$count > 0} { pad_ahead [$trunk_block findInst clk_slice_$name] $count }
  }
  detailed_placement
}
puts [format "cts: %d pad buffers on the slice branches" $clock_pads]
