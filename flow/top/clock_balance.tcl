# ============================================================================
# clock_balance.tcl : slice branches padded to their sector registers
# ============================================================================
# A slice's latency is the arrival at its clk pin plus the insertion delay
# of its slow view at the pin's transition (slice_latency in
# clock_pads.tcl). The target is the mean arrival at the combiner's sector
# registers that take the slice's sectors; every branch that comes earlier
# gets buffers ahead of its own buffer, in three rounds, since one buffer's
# delay depends on its neighbours; the first round takes 80% of the gap.

source [file join [file dirname [info script]] clock_pads.tcl]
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
    lassign [slice_latency $iterm] latency arrival slew
    set share [expr {$round == 0 ? 0.8 : 1.0}]
    set count [expr {int(round($share * ($target - $latency) / $clock_pad_delay))}]
    puts [format "cts: round %d %-9s %7.1f ps against %7.1f ps, pin %.1f ps, transition %.1f ps, %2d pads" \
      $round $name $latency $target $arrival $slew $count]
    if {$count > 0} { pad_ahead [$trunk_block findInst clk_slice_$name] $count }
  }
  detailed_placement
}
puts [format "cts: %d pad buffers on the slice branches" $clock_pads]
