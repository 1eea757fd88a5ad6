# ============================================================================
# handoff_check.tcl : reads a hand-off folder back in OpenROAD
# ============================================================================
# CHECK is views (abstract and timing views) or a mode (netlist, SPEF, SDC).
# Any file that can't be read, or that disagrees with the others, stops the
# session with an error.
set flow_common [file dirname [file normalize [info script]]]
source $flow_common/kit.tcl
source $::env(LEVEL_DIR)/settings.tcl
set_thread_count $::env(THREADS)

set folder $::env(HANDOFF)
set check  $::env(CHECK)
set corners {slow typical fast}

proc fail {message} {
  puts "handoff_check: FAIL $message"
  exit 1
}

# Signal pin names of the abstract, kept from the views check for the modes
set port_file [pwd]/ports.txt

read_lef $tech_lef

# ----------------------------------------------------------------------------
# Abstract and timing views
# ----------------------------------------------------------------------------
if {$check eq "views"} {
  read_lef $folder/$design.lef
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} { fail "$design.lef has no macro $design" }
  set lef_pins [lsort [lmap mterm [$master getMTerms] { $mterm getName }]]
  set supplies [lmap mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    $mterm getName
  }]
  if {[lsort $supplies] ne {VDD VSS}} { fail "$design.lef has supply pins {$supplies}" }
  set channel [open $port_file w]
  puts $channel [join $lef_pins \n]
  close $channel
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  puts [format "handoff_check: %s.lef %.3f x %.3f um, %d signal pins" $design \
    [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] [expr {[llength $lef_pins] - 2}]]

  foreach corner $corners {
    read_liberty $folder/${design}_$corner.lib
    set cell [get_lib_cells -quiet ${design}_$corner/$design]
    if {[llength $cell] != 1} { fail "${design}_$corner.lib has no cell $design" }
    set lib_pins {}
    set ports [[lindex $cell 0] liberty_port_iterator]
    while {[$ports has_next]} {
      set port [$ports next]
      if {[$port is_bus]} {
        set members [$port member_iterator]
        while {[$members has_next]} { lappend lib_pins [get_name [$members next]] }
        $members finish
      } else {
        lappend lib_pins [get_name $port]
      }
    }
    $ports finish
    if {[lsort $lib_pins] ne $lef_pins} {
      fail "${design}_$corner.lib and $design.lef name different pins"
    }
    set arcs [llength [[lindex $cell 0] timing_arc_sets]]
    if {$arcs == 0} { fail "${design}_$corner.lib has no timing arcs" }
    puts "handoff_check: ${design}_$corner.lib cell $design, [llength $lib_pins] pins, $arcs arc sets"
  }
  exit 0
}

# ----------------------------------------------------------------------------
# Netlist, SPEF of each corner and the mode's SDC
# ----------------------------------------------------------------------------
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
define_corners {*}$corners
foreach corner $corners {
  set tag [dict get {slow SS typical TT fast FF} $corner]
  foreach lib [concat [kit_cell_libs $tag] [dict get $macro_libs $corner]] {
    read_liberty -corner $corner $lib
  }
}
read_verilog $folder/$design.v
link_design $design

set net_pins [lsort [lmap bterm [[ord::get_db_block] getBTerms] { $bterm getName }]]
set channel [open $port_file]
set lef_pins [split [string trim [read $channel]] \n]
close $channel
set lef_signals [lsearch -all -inline -not -regexp $lef_pins {^(VDD|VSS)$}]
if {$net_pins ne $lef_signals} { fail "$design.v and $design.lef name different ports" }

foreach corner $corners {
  read_spef -corner $corner $folder/${design}_$corner.spef
}
read_sdc $folder/${design}_$check.sdc
if {[llength [all_clocks]] == 0} { fail "${design}_$check.sdc defines no clock" }

# A driver without loads (a full adder's unused CON, say) has no wire and
# no SPEF entry, so only loaded drivers must be annotated.
sta::with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  fail "no count of partially unannotated drivers"
}
if {$partial > 0} { fail "$partial drivers partially annotated by the SPEF" }
set loaded {}
set unloaded 0
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  # An input port drives the net of its own name
  if {[get_pins -quiet $name] ne ""} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    fail "unannotated driver $name not found"
  }
  if {$net eq ""} { fail "unannotated driver $name has no net" }
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {$loads eq ""} {
    incr unloaded
  } else {
    lappend loaded $name
  }
}
if {$loaded ne ""} { fail "[llength $loaded] loaded drivers not in the SPEF, first [lindex $loaded 0]" }
puts "handoff_check: $design $check: every loaded driver annotated, $unloaded drivers without loads"

# Worst slack of each clock group, for the record only
foreach corner $corners {
  set slacks {}
  foreach {check_name delay} {setup max hold min} {
    sta::with_output_to_variable text \
      [list report_checks -scenes $corner -path_delay $delay -format slack_only -digits 1]
    set groups [lmap {line group slack} [regexp -all -inline -line {^(\S+)\s+(-?[0-9.]+)$} $text] {
      string cat $group " " $slack
    }]
    if {$groups eq ""} { fail "no $check_name slack at $corner" }
    lappend slacks "$check_name [join $groups {, }]"
  }
  puts "handoff_check: $design $check $corner: [join $slacks {; }] ps"
}
