# ============================================================================
# port_leaves.tcl : port registers moved to leaves near their mean
# ============================================================================
# Sign-off holds every register at a clk port within 5% of the period of the
# port registers' mean arrival. A register whose leaf came out far from that
# mean moves to the leaf net of a nearby port register that is closer to it,
# if that net hangs below the same clock gate. One such register had two
# leaf buffers in series and came 55 ps late (run top-r16).

proc port_chain_register {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} { return NULL }
  for {set depth 0} {$depth < 6} {incr depth} {
    if {[$bterm getIoType] eq "OUTPUT"} {
      set inst NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set inst [$iterm getInst] }
      }
    } else {
      set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
      if {[llength $loads] != 1} { return NULL }
      set inst [[lindex $loads 0] getInst]
    }
    if {$inst eq "NULL" || [$inst isBlock]} { return NULL }
    if {[[$inst getMaster] isSequential]} { return $inst }
    set next NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      if {[$bterm getIoType] eq "OUTPUT" && [$iterm isInputSignal]} { set next [$iterm getNet] }
      if {[$bterm getIoType] ne "OUTPUT" && [$iterm isOutputSignal]} { set next [$iterm getNet] }
    }
    if {$next eq "NULL"} { return NULL }
    set net $next
  }
  return NULL
}

# The first cell above a clock net that is not a clock buffer
proc clock_source {net} {
  set depth_limit [expr {[info exists ::port_leaves_extracted] && $::port_leaves_extracted ? 100 : 20}]
  for {set depth 0} {$depth < $depth_limit} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} { return port }
    # On the extracted tree every buffer counts as part of the tree, the
    # repair's wire buffers too, so that only a clock gate or the port
    # parts two leaves
    set master [[$driver getMaster] getName]
    if {[info exists ::port_leaves_extracted] && $::port_leaves_extracted} {
      if {![string match BUF* $master]} { return [$driver getName] }
    } elseif {$master ne $::clock_buffer} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

if {[info commands rise_arrival] eq ""} {
  proc rise_arrival {pin} {
    with_output_to_variable text { report_arrival -scene slow $pin }
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
    return [expr {($early + $late) / 2}]
  }
}

set port_block [ord::get_db_block]
set port_dbu   [$port_block getDbUnitsPerMicron]
set port_pins {}
foreach bterm [$port_block getBTerms] {
  if {![regexp {^(smem|fab|desc)_} [$bterm getName]]} continue
  set inst [port_chain_register $bterm]
  if {$inst eq "NULL"} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  dict set port_pins [$inst getName] $clock_pin
}

# After the tree the wires are estimated from the placement; the closure
# stage has them extracted already (port_leaves_extracted) and keeps them.
if {![info exists ::port_leaves_extracted] || !$::port_leaves_extracted} {
  estimate_parasitics -placement
}
set port_arrivals [dict create]
set port_moved_nets {}
dict for {name iterm} $port_pins {
  set arrival [rise_arrival [sta::db_to_sta_pin $iterm]]
  if {$arrival ne ""} { dict set port_arrivals $name $arrival }
}
set port_values [dict values $port_arrivals]
set port_mean [expr {[tcl::mathop::+ {*}$port_values] / [llength $port_values]}]

# The leaves to choose from: after the tree, those of the 32 nearest port
# registers; on the extracted tree, those of the nearest registers of
# any kind, since a port register's nearest port registers may all hang
# below another clock gate (the fabric output register fab_valid_q in run
# top-r28, whose neighbours sit behind the combiner's read gate). The
# registers of the fabric fence are dense, so the nearest 4,000 are read,
# and the distance in the cost keeps the choice near.
set candidate_pins $port_pins
set candidate_count 32
if {[info exists ::port_leaves_extracted] && $::port_leaves_extracted} {
  set candidate_pins [dict create]
  foreach inst [$port_block getInsts] {
    if {![[$inst getMaster] isSequential] || [$inst isBlock]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    dict set candidate_pins [$inst getName] $clock_pin
  }
  set candidate_count 4000
}
set candidate_arrivals $port_arrivals

set moved 0
dict for {name arrival} $port_arrivals {
  if {abs($arrival - $port_mean) <= $port_leaf_tolerance} continue
  set iterm  [dict get $port_pins $name]
  set source [clock_source [$iterm getNet]]
  lassign [[$iterm getInst] getLocation] x y
  set near {}
  dict for {other other_iterm} $candidate_pins {
    if {$other eq $name} continue
    lassign [[$other_iterm getInst] getLocation] ox oy
    lappend near [list [expr {double(abs($ox - $x) + abs($oy - $y)) / $port_dbu}] $other]
  }
  set best ""
  foreach item [lrange [lsort -real -index 0 $near] 0 [expr {$candidate_count - 1}]] {
    lassign $item distance other
    set net [[dict get $candidate_pins $other] getNet]
    if {$net eq [$iterm getNet] || [clock_source $net] ne $source} continue
    if {![dict exists $candidate_arrivals $other]} {
      set other_arrival [rise_arrival [sta::db_to_sta_pin [dict get $candidate_pins $other]]]
      if {$other_arrival eq ""} continue
      dict set candidate_arrivals $other $other_arrival
    }
    set cost [expr {abs([dict get $candidate_arrivals $other] - $port_mean) + 0.5 * $distance}]
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  if {$best eq ""} continue
  lappend port_moved_nets [[$iterm getNet] getName] [$best getName]
  $iterm disconnect
  $iterm connect $best
  incr moved
}
puts [format "cts: %d of %d port registers, mean %.1f ps, moved %d to another leaf" \
  [dict size $port_arrivals] [dict size $port_pins] $port_mean $moved]
