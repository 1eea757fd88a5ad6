# ============================================================================
# pad_raise.tcl : hold pads on the shared-memory inputs stepped to slower cells
# ============================================================================
# The unit's flat timing takes the port budgets' reference register from
# every register of the unit, the slices' among them, and reads hold at FF
# on the shared-memory inputs 12 to 15 ps below sign-off and setup at SS
# 6 to 11 ps above; sign-off in turn reads hold about 2 ps below this
# stage and setup about 4 ps above (run eco-r11, trials 1 and 2). The
# routed repair leaves some of these inputs under its margin where a whole
# hold buffer would cost more setup than they have (smem_rdata[918]: 13.1 ps
# of hold here, 20.7 ps of setup; -2.9 ps of hold in the flat timing).
#
# For every endpoint under pad_raise_target of hold slack at the fast
# corner whose path starts at a port that pad_trim_starts matches, each pad
# on its worst hold path steps up pad_raise_ladder to a slower cell while
# the hold slack stays under the target and the setup slack at the slow
# corner of every path through the pad stays at or above
# pad_raise_setup_floor. Held cells keep their masters. Expects out, the
# stage folder, the session in func mode with the slow and fast corners,
# and the procedures of pad_trim.tcl; leaves the changed instances in
# pad_trim_insts for placement and routing.
set pad_raise_ladder {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R
                      HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R
                      HB4xp67_ASAP7_75t_R}

proc pad_raise_slower {master} {
  set index [lsearch -exact $::pad_raise_ladder $master]
  if {$index < 0 || $index + 1 >= [llength $::pad_raise_ladder]} { return "" }
  return [lindex $::pad_raise_ladder [expr {$index + 1}]]
}

proc pad_raise_setup_through {pin} {
  set paths [find_timing_paths -path_delay max -through $pin -corner slow]
  if {![llength $paths]} { return 1e6 }
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

proc pad_raise_hold_to {pin} {
  set paths [find_timing_paths -path_delay min -to $pin -corner fast]
  if {![llength $paths]} { return 1e6 }
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

set pad_trim_insts {}
unset_dont_use $::delay_cells
set pad_raise_log [open $out/pad_raise.txt w]
puts $pad_raise_log [format "# target %.1f ps of hold at FF, setup floor %.1f ps at SS" \
  $pad_raise_target $pad_raise_setup_floor]
puts $pad_raise_log [format "%-9s %-9s %-14s %-20s %-20s %-8s %s" \
  hold_ps after_ps pad from to setup_ps endpoint]

set pad_raise_ends [find_timing_paths -path_delay min -corner fast -group_path_count 5000 \
  -endpoint_path_count 1 -slack_max $pad_raise_target]
set pad_raise_steps 0
set pad_raise_stopped 0
set pad_raise_short 0
foreach path_end $pad_raise_ends {
  set end_pin [$path_end pin]
  set end_name [get_full_name $end_pin]
  set before [sta::time_sta_ui [$path_end slack]]
  set start [get_full_name [$path_end startpoint]]
  if {![llength [lmap pattern $pad_trim_starts { if {![string match $pattern $start]} continue; set pattern }]]} continue
  set pads {}
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin direction] ne "output"} continue
    set inst [$pin instance]
    if {$inst eq "NULL" || $inst eq ""} continue
    if {[get_property $inst ref_name] ni $pad_raise_ladder} continue
    if {[[[ord::get_db_block] findInst [get_full_name $inst]] isDoNotTouch]} continue
    lappend pads [list $inst $pin]
  }
  set hold $before
  foreach pad $pads {
    lassign $pad inst pin
    while {$hold < $pad_raise_target} {
      set master [get_property $inst ref_name]
      set slower [pad_raise_slower $master]
      if {$slower eq ""} break
      replace_cell $inst $slower
      set setup [pad_raise_setup_through $pin]
      if {$setup < $pad_raise_setup_floor} {
        replace_cell $inst $master
        incr pad_raise_stopped
        break
      }
      set hold [pad_raise_hold_to $end_pin]
      incr pad_raise_steps
      set name [get_full_name $inst]
      if {$name ni $pad_trim_insts} { lappend pad_trim_insts $name }
      puts $pad_raise_log [format "%-9.1f %-9.1f %-14s %-20s %-20s %-8.1f %s" \
        $before $hold $name $master $slower $setup $end_name]
    }
    if {$hold >= $pad_raise_target} break
  }
  if {$hold < $pad_raise_target} {
    incr pad_raise_short
    puts $pad_raise_log [format "# short %.1f ps %s" $hold $end_name]
  }
}
puts $pad_raise_log [format "# endpoints %d, steps %d, pads %d, steps refused by the setup floor %d, endpoints left short %d" \
  [llength $pad_raise_ends] $pad_raise_steps [llength $pad_trim_insts] $pad_raise_stopped $pad_raise_short]
close $pad_raise_log
set_dont_use $::delay_cells
puts [format "pad raise: %d endpoints under %.1f ps, %d steps on %d pads, %d refused by the setup floor, %d left short" \
  [llength $pad_raise_ends] $pad_raise_target $pad_raise_steps [llength $pad_trim_insts] \
  $pad_raise_stopped $pad_raise_short]
