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
    } elseif {$master ni $::clock_tree_buffers} {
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

# On the extracted tree, the registers that a port reaches through logic of
# more than one input are checked too, as sign-off counts every register on
# a port's paths: fab_credit's register, behind an AND gate, came 74 ps
# after the mean at sign-off of run top-r29. The mean stays that of the
# registers at the ends of the ports' single chains.
proc port_cone_registers {bterm depth_limit} {
  set found {}
  set nets [list [$bterm getNet]]
  set seen [dict create]
  for {set depth 0} {$depth < $depth_limit && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst isBlock]} continue
        if {[$bterm getIoType] eq "OUTPUT" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
        if {[[$inst getMaster] isSequential]} { lappend found $inst; continue }
        foreach other [$inst getITerms] {
          if {[$other getNet] eq "NULL" || [[$other getMTerm] getSigType] in {POWER GROUND CLOCK}} continue
          if {[$bterm getIoType] eq "OUTPUT" ? [$other isInputSignal] : [$other isOutputSignal]} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $found
}
if {[info exists ::port_leaves_extracted] && $::port_leaves_extracted} {
  set cone_added 0
  foreach bterm [$port_block getBTerms] {
    if {![regexp {^(smem|fab|desc)_} [$bterm getName]]} continue
    foreach inst [port_cone_registers $bterm 16] {
      if {[dict exists $port_pins [$inst getName]]} continue
      set clock_pin [$inst findITerm CLK]
      if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
      set arrival [rise_arrival [sta::db_to_sta_pin $clock_pin]]
      if {$arrival eq ""} continue
      dict set port_pins [$inst getName] $clock_pin
      dict set port_arrivals [$inst getName] $arrival
      incr cone_added
    }
  }
  puts "port leaves: $cone_added registers in the ports' cones added to the check"
}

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
    # On the extracted tree the new leaf's buffer stands within
    # port_leaf_reach um, or the longer leaf wire breaks the clock pin's
    # transition limit (fab_valid_q moved to a leaf buffer 61 um away,
    # 63 ps against 60 at TT, run top-r29; its own leaf's stood 35 um away)
    if {[info exists ::port_leaves_extracted] && $::port_leaves_extracted} {
      set leaf_driver NULL
      foreach leaf_iterm [$net getITerms] {
        if {[$leaf_iterm isOutputSignal]} { set leaf_driver [$leaf_iterm getInst] }
      }
      if {$leaf_driver eq "NULL"} continue
      lassign [$leaf_driver getLocation] dx dy
      if {double(abs($dx - $x) + abs($dy - $y)) / $port_dbu > $::port_leaf_reach} continue
    }
    if {![dict exists $candidate_arrivals $other]} {
      set other_arrival [rise_arrival [sta::db_to_sta_pin [dict get $candidate_pins $other]]]
      if {$other_arrival eq ""} continue
      dict set candidate_arrivals $other $other_arrival
    }
    # A leaf as far from the mean as the register's own is no gain
    if {abs([dict get $candidate_arrivals $other] - $port_mean) > $port_leaf_tolerance} continue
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
