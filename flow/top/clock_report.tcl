# ============================================================================
# clock_report.tcl : slice clock pins against the top's registers
# ============================================================================
# Writes clock_balance.txt in the stage folder: for each slice, the arrival
# and transition at its clk pin and the slice's latency (the arrival plus
# its view's insertion delay at that transition), next to the mean arrival
# at its sector registers and at all the top's registers, at the slow
# corner, with the procs of clock_pads.tcl.
source [file join [file dirname [info script]] clock_pads.tcl]
set registers  [mean_clock_arrival clk slow]
set channel [open $out/clock_balance.txt w]
puts $channel [format "top registers, mean arrival       %7.1f ps" $registers]
puts $channel [format "%-10s %10s %14s %14s %12s %12s" slice pin_ps transition_ps registers_ps sectors_ps offset_ps]
foreach inst [lsort [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $slice_master} continue
    $inst getName
  }]] {
  lassign [slice_latency [[$block findInst $inst] findITerm clk]] inside pin_arrival slew
  set sectors [mean_arrival [sector_registers $inst]]
  puts $channel [format "%-10s %10.1f %14.1f %14.1f %12.1f %12.1f" $inst $pin_arrival $slew $inside $sectors [expr {$inside - $sectors}]]
}
close $channel
