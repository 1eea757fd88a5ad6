# ============================================================================
# flat_timing.tcl : unit timing with every slice copy linked in
# ============================================================================
proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set corner   $::env(CORNER)
set mode     $::env(MODE)
set slices   {u_slice0 u_slice1 u_slice2 u_slice3}
set top_tree [env_or TOP_TREE 1]
set path_count [env_or PATH_COUNT 10]

set out [open $::env(OUTPUT) w]
proc note {text} {
  puts $::out "# $text"
  flush $::out
}
proc figure {name value} {
  puts $::out "FIGURE $name $value"
  flush $::out
}
# Report text of a command. Unlike with_output_to_variable, it lets an
# error in the command stop the session.
proc capture {body} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $body} result]
  set text [sta::redirect_string_end]
  if {$code} { return -code error $result }
  return $text
}
set session_start [clock seconds]
proc progress {step} {
  puts "flat_timing: [expr {[clock seconds] - $::session_start}] s $step"
}
proc section {title} {
  puts $::out "\n== $title"
  flush $::out
}

# Every input must exist before the session spends time on the views
foreach name {SLICE_NETLIST TOP_NETLIST SDC} {
  if {![file readable [env_or $name ""]]} {
    error "flat_timing: $name '[env_or $name ""]' is missing"
  }
}
set spef_files [concat [env_or UNIT_SPEF ""] [env_or SLICE_SPEF ""] [env_or TOP_SPEF ""]]
foreach spef $spef_files {
  if {![file readable $spef]} { error "flat_timing: parasitics $spef are missing" }
}

foreach name {TOP_DATABASE SLICE_NETLIST TOP_NETLIST UNIT_SPEF SLICE_SPEF TOP_SPEF} {
  if {[env_or $name ""] ne ""} {
    note "file $::env($name) of [clock format [file mtime $::env($name)] -format {%Y-%m-%d %H:%M} -gmt 1] UTC"
  }
}
if {[env_or TOP_DATABASE ""] ne "" && [file mtime $::env(SLICE_NETLIST)] > [file mtime $::env(TOP_DATABASE)]} {
  note "the slice netlist is newer than the top database, which was built on an earlier slice"
}
note "corner $corner"
note "mode $mode"
note "top_tree $top_tree"
note "slice netlist $::env(SLICE_NETLIST)"
note "top netlist $::env(TOP_NETLIST)"
note "constraints $::env(SDC)"
note "top stage [env_or TOP_STAGE unknown]"

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
set target_scripts [file dirname [file normalize [info script]]]/../targets
source $target_scripts/kit_views.tcl
source $target_scripts/clock_sinks.tcl
read_kit_liberty $corner
note "liberty libraries [llength [get_libs *]] at $corner"

progress "views read"

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design tsu_top

foreach slice $slices {
  set instance [get_cells -quiet $slice]
  if {[llength $instance] != 1 || ![get_property $instance is_hierarchical]} {
    error "flat_timing: $slice is not linked to the slice netlist"
  }
}

# Filler, decap and tap cells have no timing view and link as black boxes.
# Any other cell without one is an error.
set leaf_count 0
set physical_only 0
set masters [dict create]
set level_counts [dict create]
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical]} continue
  incr leaf_count
  dict incr masters [get_property $instance ref_name]
  dict incr level_counts [lindex [split [get_full_name $instance] /] 0]
}
set unlinked {}
dict for {master count} $masters {
  if {[llength [get_lib_cells -quiet */$master]]} continue
  if {[string match FILLER* $master] || [string match DECAP* $master] || [string match TAPCELL* $master]} {
    incr physical_only $count
  } else {
    lappend unlinked "$master ($count)"
  }
}
note "leaf instances $leaf_count, of which $physical_only filler, decap and tap cells"
# A stub of the slice module in the top netlist would link each copy empty
set slice_counts [lmap slice $slices { expr {[dict exists $level_counts $slice] ? [dict get $level_counts $slice] : 0} }]
note "slice leaf instances [join $slice_counts {, }] in [join $slices {, }]"
if {[lindex [lsort -integer $slice_counts] 0] == 0 || [llength [lsort -unique $slice_counts]] != 1} {
  error "flat_timing: the slice copies hold [join $slice_counts {, }] leaf instances"
}
figure unlinked_masters [llength $unlinked]
if {[llength $unlinked]} {
  note "unlinked masters: [join $unlinked {, }]"
}
progress "netlists linked"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
if {[env_or UNIT_SPEF ""] ne ""} {
  read_spef $::env(UNIT_SPEF)
  note "parasitics $::env(UNIT_SPEF), joined across the slice ports"
} else {
  foreach slice $slices {
    read_spef -path $slice $::env(SLICE_SPEF)
  }
  note "slice parasitics $::env(SLICE_SPEF) on each copy"
  if {[env_or TOP_SPEF ""] ne ""} {
    read_spef $::env(TOP_SPEF)
    note "top parasitics $::env(TOP_SPEF)"
  } else {
    note "top parasitics none"
  }
}
note "top parasitics source [env_or TOP_SPEF_SOURCE unknown]"

progress "parasitics read"

# Every driver must find its whole net in the parasitics. Tie cells and
# drivers whose net has no load (unused adder carries, unread inputs) need
# no wire and are left out.
proc load_count {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1} {
    if {[string match TIE* [get_property [$pin instance] ref_name]]} { return 0 }
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  if {![llength $net]} { return 0 }
  expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}
}

set annotation [capture { report_parasitic_annotation -report_unannotated }]
set unannotated 0
set partial 0
set without_load 0
set listing none
set missing {}
foreach line [split $annotation "\n"] {
  if {[regexp {Found (\d+) unannotated drivers} $line]} {
    set listing unannotated
    continue
  }
  if {[regexp {Found (\d+) partially unannotated drivers} $line]} {
    set listing partial
    continue
  }
  if {![regexp {^ (\S+)$} $line -> name]} continue
  if {[load_count $name] == 0} {
    incr without_load
    continue
  }
  if {$listing eq "unannotated"} {
    incr unannotated
  } else {
    incr partial
  }
  lappend missing "$listing $name"
}
note "drivers left out of the annotation check: $without_load tie cells or without a load"
figure unannotated_drivers $unannotated
figure partially_annotated_drivers $partial
set annotation_file [file rootname $::env(OUTPUT)]_parasitics.txt
set listing_out [open $annotation_file w]
puts $listing_out [join $missing "\n"]
close $listing_out
note "drivers without full parasitics listed in $annotation_file"
progress "annotation checked"

# ----------------------------------------------------------------------------
# Constraints of the mode
# ----------------------------------------------------------------------------
set ::clock_tree_built $top_tree
set ::SIGNOFF_MODE $mode
# Every false path that the constraints set is noted, so that the endpoints
# it cuts can be told from those without any constraint (below)
set ::false_path_calls {}
foreach command {::set_false_path ::sta::set_false_path} {
  if {[info commands $command] eq ""} continue
  rename $command ${command}_kept
  proc $command {args} "lappend ::false_path_calls \$args; uplevel 1 \[linsert \$args 0 ${command}_kept\]"
}
read_sdc $::env(SDC)
foreach command {::set_false_path ::sta::set_false_path} {
  if {[info commands ${command}_kept] eq ""} continue
  rename $command {}
  rename ${command}_kept $command
}
note "clocks [lmap clock [all_clocks] { get_name $clock }], propagated $top_tree"

progress "constraints read"
set setup_check [capture {
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
}]
set unconstrained 0
set no_clock 0
regexp {There are (\d+) unconstrained endpoints} $setup_check -> unconstrained
regexp {There are (\d+) register/latch pins with no clock} $setup_check -> no_clock
set other_warnings [llength [lsearch -all -regexp [split $setup_check "\n"] \
  {^Warning: (?!There are \d+ (unconstrained endpoints|register/latch pins with no clock))}]]
# Of the endpoints that check_setup lists, two kinds are constrained on
# purpose and do not count: one that only an unclocked input reaches, such
# as a reset synchronizer's first stage, whose path the SDC bounds with
# set_max_delay (a path with that bound reaches it); and one whose every
# path an SDC false path removes, such as a slice's scan_out in func (it is
# constrained once the false paths are read as no-ops). What is left has no
# constraint at all and counts.
proc listed_endpoints {text} {
  set names {}
  set in_list 0
  foreach line [split $text "\n"] {
    if {[regexp {^Warning: There are \d+ unconstrained endpoints} $line]} { set in_list 1; continue }
    if {$in_list && [regexp {^  (\S+)$} $line -> name]} { lappend names $name; continue }
    set in_list 0
  }
  return $names
}
proc endpoint_object {name} {
  set object [get_pins -quiet $name]
  if {![llength $object]} { set object [get_ports -quiet $name] }
  if {![llength $object]} { error "flat_timing: unconstrained endpoint $name not found" }
  return $object
}
set bounded {}
set excepted {}
set missing {}
if {$unconstrained > 0} {
  set listed [listed_endpoints $setup_check]
  if {[llength $listed] != $unconstrained} {
    error "flat_timing: check_setup counts $unconstrained unconstrained endpoints and lists [llength $listed]"
  }
  set others {}
  foreach name $listed {
    set report [capture { report_checks -to [endpoint_object $name] -path_delay max -format end }]
    if {[string match "*No paths found*" $report] || ![regexp {\d} $report]} {
      lappend others $name
    } else {
      lappend bounded $name
    }
  }
  if {[llength $others]} {
    # The false paths are taken off, the endpoints checked again, and the
    # false paths set back as the constraints had them
    foreach call $::false_path_calls { eval [linsert $call 0 unset_path_exceptions] }
    set still [listed_endpoints [capture {
      check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
    }]]
    foreach call $::false_path_calls { eval [linsert $call 0 set_false_path] }
    foreach name $others {
      if {$name in $still} { lappend missing $name } else { lappend excepted $name }
    }
    note "false paths taken off and set back for that check: [llength $::false_path_calls]"
  }
  set unconstrained [llength $missing]
}
figure unconstrained_endpoints $unconstrained
note "endpoints bounded by set_max_delay alone: [llength $bounded] [join $bounded]"
note "endpoints whose every path an SDC false path removes: [llength $excepted]\
  [join [lrange $excepted 0 7]][expr {[llength $excepted] > 8 ? " ..." : ""}]"
figure unclocked_register_pins $no_clock
figure other_setup_warnings $other_warnings
section "check_setup"
puts $out [string trim $setup_check]
progress "endpoints checked"

# ----------------------------------------------------------------------------
# Slack, setup and hold
# ----------------------------------------------------------------------------
# Every slice port is registered on both sides, so a path across a slice
# boundary starts on one side of it and ends on the other.
proc side {pin_name} {
  expr {[regexp {^(u_slice[0-3])/} $pin_name -> slice] ? $slice : "top"}
}
proc crossing {start end} {
  set from [side $start]
  set to [side $end]
  if {$from eq $to} { return inside }
  expr {$to eq "top" ? "out_of" : "into"}
}

# Summary lines: startpoint (cell) endpoint (cell) slack
proc summary_paths {text} {
  set paths {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+) \(\S+\)\s+(\S+) \(\S+\)\s+(-?[\d.]+)$} $line -> start end slack]} {
      lappend paths [list $start $end $slack]
    }
  }
  lsort -real -index 2 $paths
}

# Path ends by name, as -from and -to take them
proc path_start {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} { return [get_cells -of_objects $pin] }
  return [get_ports $name]
}
proc path_end {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} { return $pin }
  return [get_ports $name]
}

set slice_inputs [get_pins -filter "direction == input" [lmap slice $slices { string cat $slice /* }]]
set slice_outputs [get_pins -filter "direction == output" [lmap slice $slices { string cat $slice /* }]]
note "slice boundary pins [llength $slice_inputs] in, [llength $slice_outputs] out"
set paths_file [file rootname $::env(OUTPUT)]_paths.txt
set paths_out [open $paths_file w]
close $paths_out

foreach {check delay} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]
  figure ${check}_worst_slack_ps [format %.2f $worst]
  figure ${check}_wns_ps [format %.2f [expr {min(0.0, $worst)}]]
  figure ${check}_tns_ps [format %.1f $tns]
  figure ${check}_failing_endpoints [sta::endpoint_violation_count $delay]

  section "$check, worst paths of each group"
  set text [capture {
    report_checks -path_delay $delay -group_path_count $path_count -endpoint_path_count 1 -format summary
  }]
  puts $out [string trim $text]
  set paths [summary_paths $text]
  set worst_endpoint [expr {[llength $paths] ? [lindex $paths 0 1] : "none"}]
  figure ${check}_worst_endpoint $worst_endpoint
  progress "$check slack"

  # Failing endpoints by where their worst path runs
  set text [capture {
    report_checks -path_delay $delay -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1 -format summary
  }]
  set classes [dict create into 0 out_of 0 inside 0]
  foreach path [summary_paths $text] {
    if {[lindex $path 2] < 0} {
      dict incr classes [crossing [lindex $path 0] [lindex $path 1]]
    }
  }
  figure ${check}_into_slices_failing_endpoints [dict get $classes into]
  figure ${check}_out_of_slices_failing_endpoints [dict get $classes out_of]
  figure ${check}_inside_a_level_failing_endpoints [dict get $classes inside]
  progress "$check failing endpoints"

  # Worst paths through the slice pins, each direction alone
  foreach {direction pins} [list into $slice_inputs out_of $slice_outputs] {
    section "$check, worst paths [string map {_ " "} $direction] the slices"
    set text [capture {
      report_checks -path_delay $delay -through $pins -group_path_count $path_count \
        -endpoint_path_count 1 -format summary
    }]
    puts $out [string trim $text]
    set paths [summary_paths $text]
    if {[llength $paths]} {
      figure ${check}_${direction}_slices_worst_slack_ps [lindex $paths 0 2]
      set boundary_worst($direction) [lindex $paths 0]
    } else {
      figure ${check}_${direction}_slices_worst_slack_ps none
    }
  }
  progress "$check boundary paths"

  if {$worst_endpoint ne "none"} {
    set paths_out [open $paths_file a]
    puts $paths_out "== $check, worst path"
    close $paths_out
    report_checks -path_delay $delay -to [path_end $worst_endpoint] -format full_clock_expanded \
      -fields {capacitance slew fanout} -digits 2 >> $paths_file
  }
  foreach direction {into out_of} {
    if {![info exists boundary_worst($direction)]} continue
    lassign $boundary_worst($direction) path_from path_to
    set paths_out [open $paths_file a]
    puts $paths_out "== $check, worst path [string map {_ " "} $direction] the slices"
    close $paths_out
    report_checks -path_delay $delay -from [path_start $path_from] -to [path_end $path_to] -format full_clock_expanded \
      -fields {capacitance slew fanout} -digits 2 >> $paths_file
  }
  array unset boundary_worst
}
note "full worst paths in $paths_file"

# ----------------------------------------------------------------------------
# Clock skew and insertion delay of clk
# ----------------------------------------------------------------------------
# Measured as check-clock measures them: the OCV derate is taken off, and
# each sink counts at the middle of its early and late arrival.
unset_timing_derate
set groups [dict create]
set without_arrival 0
dict for {name pin} [clock_sinks clk] {
  set arrival [sink_arrival $pin]
  if {![llength $arrival]} {
    incr without_arrival
    continue
  }
  set master [get_property [get_cells -of_objects $pin] ref_name]
  foreach group [list [sink_class $name $master tsu_top] all_sinks] {
    dict lappend groups $group [list [lindex $arrival 0] $name]
  }
}
figure clock_sinks_without_arrival $without_arrival

section "clock arrival of clk at $corner, without derate"
puts $out [format "%-28s %7s %9s %9s %9s %9s" group sinks earliest latest spread mean]
foreach group [concat all_sinks [lsort [dict keys [dict remove $groups all_sinks]]]] {
  set entries [lsort -real -index 0 [dict get $groups $group]]
  set arrivals [lmap entry $entries { lindex $entry 0 }]
  set earliest [lindex $arrivals 0]
  set latest [lindex $arrivals end]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts $out [format "%-28s %7d %9.1f %9.1f %9.1f %9.1f" $group [llength $arrivals] \
               $earliest $latest [expr {$latest - $earliest}] $mean]
  if {$group eq "all_sinks"} {
    figure clock_sinks [llength $arrivals]
    figure clock_earliest_ps [format %.1f $earliest]
    figure clock_insertion_ps [format %.1f $latest]
    figure clock_skew_ps [format %.1f [expr {$latest - $earliest}]]
    note "earliest sink [lindex $entries 0 1]"
    note "latest sink [lindex $entries end 1]"
  }
}

progress "clock arrivals taken"
puts $out "\nEND flat_timing $corner $mode"
close $out
