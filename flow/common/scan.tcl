# ============================================================================
# scan.tcl : scan flop swap, enable wiring and chain stitching
# ============================================================================

proc scan_excluded {inst} {
  foreach pattern $::scan_exclude {
    if {[string match $pattern [$inst getName]]} { return 1 }
  }
  return 0
}

# The master that an instance will have once scan is in
proc scan_master_of {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $::scan_twins $name] && ![scan_excluded $inst]} {
    return [[ord::get_db] findMaster [dict get $::scan_twins $name]]
  }
  return $master
}

# Every flop with a scan input, whatever size repair has given it
proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master findMTerm SI] ne "NULL"} { lappend flops $inst }
  }
  return $flops
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# The scan twin has two pins more, which dbInst::swapMaster refuses, so the
# flop is made anew under its own name with its nets.
proc scan_swap_master {inst master} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set nets {}
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [[$pin getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$pin getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets { [$twin findITerm $pin] connect $net }
  return $twin
}

proc scan_replace_flops {exclude} {
  set swapped 0
  set kept 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $::scan_twins $name]} continue
    if {[scan_excluded $inst]} {
      incr kept
      continue
    }
    scan_swap_master $inst [[ord::get_db] findMaster [dict get $::scan_twins $name]]
    incr swapped
  }
  puts "scan: $swapped flops swapped, $kept left out of the chains"
}

# ----------------------------------------------------------------------------
# Enable to every scan flop and clock gate
# ----------------------------------------------------------------------------
# Gates that synthesis inferred come with SE tied low; they are moved to the
# enable here, and the tie cells that fed only them are removed.
proc scan_connect_enable {port} {
  set block [ord::get_db_block]
  set enable [[$block findBTerm $port] getNet]
  set ties {}
  foreach inst [scan_flops] {
    [$inst findITerm SE] connect $enable
  }
  set gates 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::clock_gate_masters} continue
    set pin [$inst findITerm SE]
    set net [$pin getNet]
    if {$net ne "NULL" && $net eq $enable} continue
    if {$net ne "NULL"} {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} { lappend ties [$driver getInst] }
      }
      $pin disconnect
    }
    $pin connect $enable
    incr gates
  }
  foreach tie [lsort -unique $ties] {
    if {[[$tie getMaster] getName] ne $::tie_low_master} {
      error "scan: clock gate test pin driven by [$tie getName]"
    }
    foreach pin [$tie getITerms] {
      if {[$pin isOutputSignal]} { set net [$pin getNet] }
    }
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
    }
  }
  puts "scan: enable on [llength [scan_flops]] flops and $gates inferred clock gates"
}

# ----------------------------------------------------------------------------
# Chains by location
# ----------------------------------------------------------------------------
# The flops are cut into equal vertical slabs, one a chain, in x order. Each
# chain climbs the western half of its slab and comes down the eastern half,
# so that it starts and ends near the south edge, where the scan pins are.
# A level with several clocks stitches each clock's flops apart, giving their
# list and the index of their first chain.
proc scan_stitch {chains in_port out_port {flops {}} {first 0}} {
  set block [ord::get_db_block]
  if {![llength $flops]} { set flops [scan_flops] }
  set placed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend placed [list $inst $x $y]
  }
  set placed [lsort -integer -index 1 $placed]
  set total [llength $placed]
  if {$total < $chains} { error "scan: $total flops for $chains chains" }
  set base [expr {$total / $chains}]
  set extra [expr {$total % $chains}]

  set start 0
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$base + ($chain < $extra ? 1 : 0)}]
    set slab [lrange $placed $start [expr {$start + $length - 1}]]
    incr start $length
    set half [expr {$length / 2}]
    set up   [lsort -integer -index 2 [lrange $slab 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $slab $half end]]
    set order [concat $up $down]

    set index [expr {$first + $chain}]
    set in_term  [$block findBTerm "$in_port\[$index\]"]
    set out_term [$block findBTerm "$out_port\[$index\]"]
    if {$in_term eq "NULL" || $out_term eq "NULL"} { error "scan: no port $in_port\[$index\] or $out_port\[$index\]" }
    set previous [$in_term getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "$in_port\[$index\]"]
      $in_term connect $previous
    }
    foreach entry $order {
      set inst [lindex $entry 0]
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $previous
      }
    }
    scan_drive_port $out_term $previous [lindex $order end 0] $index
    lappend lengths [llength $order]
  }
  puts "scan: chains $first to [expr {$first + $chains - 1}] of [join [lsort -integer -unique $lengths] { or }] flops"
}

# The port leaves its tie cell and takes the chain's last flop through a
# buffer of its own, since the flop's output also feeds logic
proc scan_drive_port {term net flop chain} {
  set block [ord::get_db_block]
  set old [$term getNet]
  if {$old ne "NULL"} {
    $term disconnect
    if {[llength [$old getBTerms]] == 0} {
      foreach pin [$old getITerms] {
        set inst [$pin getInst]
        if {[$pin isOutputSignal] && [[$inst getMaster] getName] eq $::tie_low_master} {
          odb::dbInst_destroy $inst
        }
      }
      if {[llength [$old getITerms]] == 0} { odb::dbNet_destroy $old }
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::output_port_buffer] scan_out_buffer_$chain]
  set port_net [odb::dbNet_create $block scan_out_net_$chain]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $term connect $port_net
  lassign [$flop getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
