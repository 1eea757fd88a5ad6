# ============================================================================
# scan_chains.tcl : top chains stitched by location within each clock
# ============================================================================
# The top has flops on two clocks, and no chain may mix them, so the shared
# stitching runs once for each clock's flops, with chains of its own.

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
  scan_stitch $core_chains $in_port $out_port $core 0
  scan_stitch $apb_chains $in_port $out_port $apb $core_chains
  puts "scan: [llength $core] clk flops in $core_chains chains, [llength $apb] apb_pclk flops in $apb_chains"
}
