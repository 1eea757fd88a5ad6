# ============================================================================
# scan_chains.tcl : top chains stitched by location within each clock
# ============================================================================
# The shared stitching takes every scan flop at once. The top has flops on
# two clocks, so each clock gets chains of its own here, stitched the same
# way: equal vertical slabs in x, up the west half and down the east half.

# Clock port that reaches a flop, through buffers, inverters and clock gates
proc scan_clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} { return [[lindex $ports 0] getName] }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} break
    set clock_input [$driver findITerm CLK]
    if {$clock_input eq "NULL"} {
      set inputs [lmap iterm [$driver getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
      }]
      if {[llength $inputs] != 1} break
      set clock_input [lindex $inputs 0]
    }
    set net [$clock_input getNet]
  }
  return ""
}

proc scan_stitch_group {flops first_chain chains in_port out_port} {
  set block [ord::get_db_block]
  set placed [lsort -integer -index 1 [lmap inst $flops {
    lassign [$inst getLocation] x y
    list $inst $x $y
  }]]
  set total [llength $placed]
  set base  [expr {$total / $chains}]
  set extra [expr {$total % $chains}]

  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$base + ($chain < $extra ? 1 : 0)}]
    set slab   [lrange $placed $start [expr {$start + $length - 1}]]
    incr start $length
    set half  [expr {$length / 2}]
    set up    [lsort -integer -index 2 [lrange $slab 0 [expr {$half - 1}]]]
    set down  [lsort -integer -decreasing -index 2 [lrange $slab $half end]]
    set index [expr {$first_chain + $chain}]

    set in_term  [$block findBTerm "$in_port\[$index\]"]
    set out_term [$block findBTerm "$out_port\[$index\]"]
    set previous [$in_term getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "$in_port\[$index\]"]
      $in_term connect $previous
    }
    set order [concat $up $down]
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
    puts "scan: chain $index of $length flops"
  }
}

proc scan_stitch_by_clock {chains apb_chains in_port out_port} {
  set core {}
  set apb  {}
  foreach inst [scan_flops] {
    switch -- [scan_clock_port $inst] {
      clk      { lappend core $inst }
      apb_pclk { lappend apb $inst }
      default  { error "scan: no clock port found for [$inst getName]" }
    }
  }
  set core_chains [expr {$chains - $apb_chains}]
  scan_stitch_group $core 0 $core_chains $in_port $out_port
  scan_stitch_group $apb $core_chains $apb_chains $in_port $out_port
  puts "scan: [llength $core] clk flops in $core_chains chains, [llength $apb] apb_pclk flops in $apb_chains"
}
