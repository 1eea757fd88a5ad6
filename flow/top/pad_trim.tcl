# ============================================================================
# pad_trim.tcl : hold pads on setup-critical paths, traded for faster cells
# ============================================================================
# Hold repair pads an input path against the clock estimates of its stage,
# and the pads stay when the tree and the routed wires later give the path
# more hold margin. On run top-r30 the descriptor inputs carried up to three
# pads (166 ps at SS) with 36 ps of hold left at FF, while their setup
# slack at SS was 3 to 10 ps, and the unit's flat timing, whose capture
# clock came 11.8 ps earlier than sign-off's, failed desc_data[95] by
# 0.3 ps.
#
# For every endpoint under pad_trim_window of setup slack at the slow
# corner, each pad on its worst path, the last first, steps down the ladder
# to a faster cell while the worst hold slack through the pad at the fast
# corner stays at or above pad_trim_hold_floor, and until the endpoint
# reaches the window. Held cells keep their masters, and where
# pad_trim_starts lists patterns, only paths from the ports that match are
# traded. Expects out, the stage folder, and the session in func mode with
# the slow and fast corners; leaves the changed instances in
# pad_trim_insts for placement and routing.
set pad_trim_ladder {HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R
                     HB1xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R}

# Where pad_trim_extra is set, it maps further pad masters to a faster
# one; such a pad must carry the hold repair's instance name.
proc pad_trim_faster {master} {
  if {[info exists ::pad_trim_extra] && [dict exists $::pad_trim_extra $master]} {
    return [dict get $::pad_trim_extra $master]
  }
  set index [lsearch -exact $::pad_trim_ladder $master]
  if {$index < 0 || $index + 1 >= [llength $::pad_trim_ladder]} { return "" }
  return [lindex $::pad_trim_ladder [expr {$index + 1}]]
}

# Worst hold slack in ps at the fast corner through a pin; a pin on no
# constrained path reads as a large figure.
proc pad_trim_hold_through {pin} {
  set paths [find_timing_paths -path_delay min -through $pin -corner fast]
  if {![llength $paths]} { return 1e6 }
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

proc pad_trim_setup_to {pin} {
  set paths [find_timing_paths -path_delay max -to $pin -corner slow]
  if {![llength $paths]} { return 1e6 }
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

set pad_trim_insts {}
# The pads are barred from the other repairs; here they are the cells
unset_dont_use $::delay_cells
set pad_trim_log [open $out/pad_trim.txt w]
puts $pad_trim_log [format "# window %.1f ps at SS, hold floor %.1f ps at FF" \
  $pad_trim_window $pad_trim_hold_floor]
puts $pad_trim_log [format "%-9s %-9s %-14s %-20s %-20s %-8s %s" \
  setup_ps after_ps pad from to hold_ps endpoint]

set pad_trim_ends [find_timing_paths -path_delay max -corner slow -group_path_count 5000 \
  -endpoint_path_count 1 -slack_max $pad_trim_window]
set pad_trim_steps 0
set pad_trim_held 0
foreach path_end $pad_trim_ends {
  set end_pin [$path_end pin]
  set end_name [get_full_name $end_pin]
  set before [sta::time_sta_ui [$path_end slack]]
  # Where pad_trim_starts is set, only paths from the ports it matches
  if {[info exists pad_trim_starts]} {
    set start [get_full_name [$path_end startpoint]]
    if {![llength [lmap pattern $pad_trim_starts { if {![string match $pattern $start]} continue; set pattern }]]} continue
  }
  # Pads on the path, the one nearest the endpoint first
  set pads {}
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin direction] ne "output"} continue
    set inst [$pin instance]
    if {$inst eq "NULL" || $inst eq ""} continue
    set pad_master [get_property $inst ref_name]
    if {$pad_master ni [lrange $pad_trim_ladder 0 end-1]} {
      if {![info exists pad_trim_extra] || ![dict exists $pad_trim_extra $pad_master]} continue
      if {![string match hold* [get_full_name $inst]]} continue
    }
    # A held cell (the write-port revision holds every cell off its open
    # paths) keeps its master
    if {[[[ord::get_db_block] findInst [get_full_name $inst]] isDoNotTouch]} continue
    set pads [linsert $pads 0 [list $inst $pin]]
  }
  set slack $before
  foreach pad $pads {
    lassign $pad inst pin
    while {$slack < $pad_trim_window} {
      set master [get_property $inst ref_name]
      set faster [pad_trim_faster $master]
      if {$faster eq ""} break
      replace_cell $inst $faster
      set hold [pad_trim_hold_through $pin]
      if {$hold < $pad_trim_hold_floor} {
        replace_cell $inst $master
        incr pad_trim_held
        break
      }
      set slack [pad_trim_setup_to $end_pin]
      incr pad_trim_steps
      set name [get_full_name $inst]
      if {$name ni $pad_trim_insts} { lappend pad_trim_insts $name }
      puts $pad_trim_log [format "%-9.1f %-9.1f %-14s %-20s %-20s %-8.1f %s" \
        $before $slack $name $master $faster $hold $end_name]
    }
    if {$slack >= $pad_trim_window} break
  }
}
puts $pad_trim_log [format "# endpoints %d, steps %d, pads %d, steps refused by the hold floor %d" \
  [llength $pad_trim_ends] $pad_trim_steps [llength $pad_trim_insts] $pad_trim_held]
close $pad_trim_log
set_dont_use $::delay_cells
puts [format "pad trim: %d endpoints under %.1f ps, %d steps on %d pads, %d refused by the hold floor" \
  [llength $pad_trim_ends] $pad_trim_window $pad_trim_steps [llength $pad_trim_insts] $pad_trim_held]
