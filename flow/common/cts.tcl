# ============================================================================
# cts.tcl : clock tree, constraints on the built tree, setup and hold repair
# ============================================================================
source [file dirname [file normalize [info script]]]/load.tcl
source $flow_common/report.tcl

set out $::env(STAGE_DIR)
set block [ord::get_db_block]
set_routing_layers -signal $routing_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Macro clock pins off the tree builder's macro tree
# ----------------------------------------------------------------------------
# The tree builder would give the macros a tree of their own, clocked well
# before the flops. Their clock pins leave the net here and join the flops'
# tree once it stands.
set macro_clock_pins {}
foreach clock_pin [get_pins -of_objects [get_cells -hierarchical *]] {
  if {![get_property $clock_pin is_clock]} continue
  set pin [sta::sta_to_db_pin $clock_pin]
  if {![[$pin getInst] isBlock]} continue
  set flops {}
  foreach load [[$pin getNet] getITerms] {
    if {[[$load getMTerm] getName] eq "CLK" && ![[$load getInst] isBlock]} { lappend flops [$load getInst] }
  }
  if {![llength $flops]} continue
  lappend macro_clock_pins [list $pin $flops]
  $pin disconnect
}
puts "cts: [llength $macro_clock_pins] macro clock pins held back"

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_root -max_skew $clock_max_skew \
  -sink_clustering_enable
repair_clock_nets

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(SDC)

# ----------------------------------------------------------------------------
# Macro clock buffers
# ----------------------------------------------------------------------------
# Each macro gets a buffer of its own, so that its 25 fF clock pins load no
# leaf net. The buffer's input goes to the tree net near the macro whose
# arrival, plus the buffer, comes closest to the flops' mean arrival at the
# slow corner; a far net is charged 1 ps a micron. The buffer takes about
# 60 ps into the 50 fF of a bank's two clock pins at SS.
proc rise_arrival {pin} {
  with_output_to_variable text { report_arrival -scene slow $pin }
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
  return [expr {($early + $late) / 2}]
}

# The tree net near a macro whose arrival plus the buffer's delay comes
# closest to the target; a far net is charged 1 ps a micron.
proc macro_feed {x y flops buffer_delay target} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set near {}
  foreach flop $flops {
    lassign [$flop getLocation] fx fy
    lappend near [list [expr {double(abs($fx - $x) + abs($fy - $y)) / $dbu}] $flop]
  }
  set best ""
  set best_cost 0
  foreach item [lrange [lsort -real -index 0 $near] 0 15] {
    lassign $item distance flop
    set clock_pin [$flop findITerm CLK]
    set feeds [list [$clock_pin getNet] [rise_arrival [get_pins [$flop getName]/CLK]]]
    foreach driver [[$clock_pin getNet] getITerms] {
      if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] eq $::clock_buffer} {
        set input [[$driver getInst] findITerm A]
        lappend feeds [$input getNet] [rise_arrival [get_pins [[$driver getInst] getName]/A]]
      }
    }
    foreach {net arrival} $feeds {
      if {$arrival eq ""} continue
      set cost [expr {abs($arrival + $buffer_delay - $target) + $distance}]
      if {$best eq "" || $cost < $best_cost} {
        set best $net
        set best_cost $cost
      }
    }
  }
  return $best
}

estimate_parasitics -placement
set target [mean_clock_arrival clk slow]
set dbu [$block getDbUnitsPerMicron]
set macro_buffers {}
set macro_places {}
foreach entry $macro_clock_pins {
  lassign $entry pin flops
  set macro [$pin getInst]
  set name [$macro getName]
  if {[dict exists $macro_buffers $name]} {
    $pin connect [dict get $macro_buffers $name]
    continue
  }
  lassign [$pin getAvgXY] found x y
  set best [macro_feed $x $y $flops 60.0 $target]

  set index [dict size $macro_buffers]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  $pin connect $net
  dict set macro_buffers $name $net
  dict set macro_places $name [list $buffer $pin $x $y $flops]
}
global_connect

# Second pass with each buffer's own delay into its macro, as estimated
# once it stands. With the first guess of 60 ps the banks' clock pins came
# up to 37 ps after the flops' mean on the routed slice (run slice-r12).
estimate_parasitics -placement
set moved 0
dict for {name place} $macro_places {
  lassign $place buffer pin x y flops
  set input_arrival [rise_arrival [get_pins [$buffer getName]/A]]
  set macro_arrival [rise_arrival [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]]
  if {$input_arrival eq "" || $macro_arrival eq ""} continue
  set best [macro_feed $x $y $flops [expr {$macro_arrival - $input_arrival}] $target]
  set input [$buffer findITerm A]
  if {$best eq [$input getNet]} continue
  $input disconnect
  $input connect $best
  incr moved
}
puts "cts: $moved macro clock buffers moved to another feed"
global_connect
detailed_placement
puts [format "cts: %d macro clock buffers, flops' mean arrival %.1f ps" [dict size $macro_buffers] $target]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design -case_ports -slew_margin $slew_margin
repair_timing_in_modes $setup_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
write_db  $out/cts.odb
write_def $out/cts.def
report_clock_skew > $out/clock_skew.txt
report_clock_latency > $out/clock_latency.txt
report_stage $out cts
