# ============================================================================
# cts.tcl : clock trees of tsu_top, slices early, then repair in both modes
# ============================================================================
source [file dirname [file normalize [info script]]]/../common/load.tcl
source $flow_common/report.tcl

set out   $::env(STAGE_DIR)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_routing_layers -signal $routing_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Slice and memory clock pins off the tree
# ----------------------------------------------------------------------------
# The slices' clk pins and the memories' clock pins leave the core clock net
# before the tree is built. The slices get branches of their own, which
# reach them early by their insertion delay; the line buffer banks and queue
# RAMs get one buffer each beside their pins.
set memory_masters [list $bank_master $queue_master]
set slice_pins {}
set memory_clock_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne $slice_master && $master ni $memory_masters} continue
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getName] ni {clk wclk rclk}} continue
    if {$master eq $slice_master} {
      lappend slice_pins $pin
    } else {
      set registers [lmap load [[$pin getNet] getITerms] {
        set owner [$load getInst]
        if {[$owner isBlock] || [$load getMTerm] ne [[$owner getMaster] findMTerm CLK]} continue
        set owner
      }]
      lappend memory_clock_pins [list $pin [$pin getNet] $registers]
    }
    $pin disconnect
  }
}
puts "cts: [llength $slice_pins] slice and [llength $memory_clock_pins] memory clock pins held back"

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
clock_tree_synthesis -buf_list $clock_tree_buffers -root_buf $clock_tree_root -max_skew $clock_max_skew \
  -sink_clustering_enable
repair_clock_nets

set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Slice branches
# ----------------------------------------------------------------------------
source $::env(LEVEL_DIR)/clock_branches.tcl
detailed_placement
source $::env(LEVEL_DIR)/clock_balance.tcl

# ----------------------------------------------------------------------------
# Memory clock buffers
# ----------------------------------------------------------------------------
# Each memory clock pin gets a buffer beside it, shared by the pins of one
# memory on the same clock net. Its input goes to the leaf net of one of the
# registers that shared that net before the tree, or to a net up to two
# clock buffers above it, so that the gating stays as written: the net, over
# the 16 nearest registers, whose arrival plus the buffer
# comes closest to the registers' mean arrival less memory_clock_advance; a
# far one is charged 1 ps a micron. The memories are clocked that much early
# because their inputs need about 50 ps of hold, and the address and write
# data nets fan out to many banks, where hold buffers would cost setup.
set target [expr {[mean_clock_arrival clk slow] - $memory_clock_advance}]
set memory_buffers {}
foreach entry $memory_clock_pins {
  lassign $entry pin old_net registers
  set key "[[$pin getInst] getName] [$old_net getName]"
  if {[dict exists $memory_buffers $key]} {
    $pin connect [dict get $memory_buffers $key]
    continue
  }
  if {![llength $registers]} { error "cts: no register shares the clock of [[$pin getInst] getName]" }
  lassign [$pin getAvgXY] found x y

  set near [lmap inst $registers {
    lassign [$inst getLocation] fx fy
    list [expr {double(abs($fx - $x) + abs($fy - $y)) / $dbu}] $inst
  }]
  set best ""
  foreach item [lrange [lsort -real -index 0 $near] 0 15] {
    lassign $item distance flop
    set pin_on_net [$flop findITerm CLK]
    for {set level 0} {$level < 3} {incr level} {
      set arrival [rise_arrival [sta::db_to_sta_pin $pin_on_net]]
      if {$arrival eq ""} break
      set cost [expr {abs($arrival + $memory_buffer_delay - $target) + $distance}]
      if {$best eq "" || $cost < $best_cost} {
        set best [$pin_on_net getNet]
        set best_cost $cost
      }
      # One level up: the input of the clock buffer that drives this net
      set driver NULL
      foreach iterm [[$pin_on_net getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq "NULL" || [[$driver getMaster] getName] ni $clock_tree_buffers} break
      set pin_on_net [$driver findITerm A]
    }
  }
  if {$best eq ""} { error "cts: no timed register shares the clock of [[$pin getInst] getName]" }

  set index  [dict size $memory_buffers]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] clkbuf_memory_$index]
  set net    [odb::dbNet_create $block clknet_memory_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  $pin connect $net
  dict set memory_buffers $key $net
}
global_connect
detailed_placement
puts [format "cts: %d memory clock buffers, registers' mean arrival %.1f ps" [dict size $memory_buffers] $target]

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
source $::env(LEVEL_DIR)/port_leaves.tcl
detailed_placement

# ----------------------------------------------------------------------------
# Repair in both modes
# ----------------------------------------------------------------------------
# Setup is repaired in func without the hold delay cells, which would be
# taken as slow buffers. Hold is repaired in shift first, with scan_en free,
# then in func.
estimate_parasitics -placement
repair_design -case_ports
set_dont_use $delay_cells
repair_timing -setup -setup_margin $setup_margin

unset_dont_use $delay_cells
unset_case_analysis [get_ports scan_en]
set ::SIGNOFF_MODE shift
read_sdc $::env(SDC)
repair_timing -hold -hold_margin $hold_margin
set ::SIGNOFF_MODE func
read_sdc $::env(SDC)
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
estimate_parasitics -placement
write_db  $out/cts.odb
write_def $out/cts.def
report_clock_skew > $out/clock_skew.txt
report_clock_latency > $out/clock_latency.txt
source $::env(LEVEL_DIR)/clock_report.tcl
report_stage $out cts
source $::env(LEVEL_DIR)/paths.tcl
