# ============================================================================
# clock_report.tcl : slice clock pins against the top's registers
# ============================================================================
# Writes clock_balance.txt in the stage folder: for each slice, the arrival
# at its clk pin and that arrival plus the slice's own insertion delay, next
# to the mean arrival at its sector registers and at all the top's
# registers, at the slow corner, with the procs of clock_balance.tcl.
set insertion  $slice_insertion
set registers  [mean_clock_arrival clk slow]
set channel [open $out/clock_balance.txt w]
puts $channel [format "top registers, mean arrival       %7.1f ps" $registers]
puts $channel [format "slice insertion delay (view)      %7s ps" $insertion]
puts $channel [format "%-10s %12s %16s %12s %12s" slice pin_ps registers_ps sectors_ps offset_ps]
foreach inst [lsort [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $slice_master} continue
    $inst getName
  }]] {
  set pin_arrival [rise_arrival [get_pins $inst/clk]]
  if {$pin_arrival eq "" || $insertion eq ""} {
    puts $channel [format "%-10s %12s" $inst $pin_arrival]
    continue
  }
  set inside  [expr {$pin_arrival + $insertion}]
  set sectors [mean_arrival [sector_registers $inst]]
  puts $channel [format "%-10s %12.1f %16.1f %12.1f %12.1f" $inst $pin_arrival $inside $sectors [expr {$inside - $sectors}]]
}
close $channel
