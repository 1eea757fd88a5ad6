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
      lappend memory_clock_pins [list $pin [$pin getNet]]
    }
    $pin disconnect
  }
}
puts "cts: [llength $slice_pins] slice and [llength $memory_clock_pins] memory clock pins held back"

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_root -max_skew $clock_max_skew \
  -sink_clustering_enable
repair_clock_nets

set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Slice branches
# ----------------------------------------------------------------------------
source $::env(LEVEL_DIR)/clock_trunk.tcl
detailed_placement
source $::env(LEVEL_DIR)/clock_balance.tcl

# ----------------------------------------------------------------------------
# Memory clock buffers
# ----------------------------------------------------------------------------
# Each memory gets one clock buffer beside its pins, fed from the leaf net of
# the nearest register on the same clock net whose arrival plus the buffer
# comes closest to the registers' mean arrival; a far net is charged 1 ps a
# micron.
set target [mean_clock_arrival clk slow]
set memory_buffers {}
foreach entry $memory_clock_pins {
  lassign $entry pin old_net
  set memory [$pin getInst]
  set name [$memory getName]
  if {[dict exists $memory_buffers $name]} {
    $pin connect [dict get $memory_buffers $name]
    continue
  }
  lassign [$pin getAvgXY] found x y

  set near {}
  foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [[$inst getMaster] isBlock]} continue
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] getName] in $clock_gate_masters} continue
    lassign [$inst getLocation] fx fy
    set distance [expr {double(abs($fx - $x) + abs($fy - $y)) / $dbu}]
    lappend near [list $distance $inst]
  }
  set best ""
  foreach item [lrange [lsort -real -index 0 $near] 0 15] {
    lassign $item distance flop
    set arrival [rise_arrival [get_pins [$flop getName]/CLK]]
    if {$arrival eq ""} continue
    set cost [expr {abs($arrival + $memory_buffer_delay - $target) + $distance}]
    if {$best eq "" || $cost < $best_cost} {
      set best [[$flop findITerm CLK] getNet]
      set best_cost $cost
    }
  }
  if {$best eq ""} { error "cts: no clocked register found for $name" }

  set index  [dict size $memory_buffers]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] clkbuf_memory_$index]
  set net    [odb::dbNet_create $block clknet_memory_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  $pin connect $net
  dict set memory_buffers $name $net
}
global_connect
detailed_placement
puts [format "cts: %d memory clock buffers, registers' mean arrival %.1f ps" [dict size $memory_buffers] $target]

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
