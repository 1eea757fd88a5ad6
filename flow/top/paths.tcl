# ============================================================================
# paths.tcl : worst paths by module and the Vt mix after a stage
# ============================================================================
# Expects out, the stage folder. Names are flat, so the module of a register
# is the first part of its instance name (u_write_combiner, u_slice2, ...).
proc path_module {name} {
  regsub {/[^/]*$} $name {} instance
  if {[regexp {^([^.]+)\.} $instance -> head]} { return $head }
  return (top)
}

# ----------------------------------------------------------------------------
# Failing and near endpoints by module
# ----------------------------------------------------------------------------
set by_module [dict create]
set channel [open $out/paths_by_module.txt w]
puts $channel [format "%-10s %-56s %-56s %s" slack_ps startpoint endpoint modules]
foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 1000] {
  set start [get_full_name [$path startpoint]]
  set end   [get_full_name [$path endpoint]]
  set modules "[path_module $start] -> [path_module $end]"
  dict incr by_module $modules
  puts $channel [format "%-10.1f %-56s %-56s %s" [sta::time_sta_ui [$path slack]] $start $end $modules]
}
puts $channel "\nworst 100 endpoints by module pair"
foreach {modules count} [lsort -stride 2 -index 1 -integer -decreasing $by_module] {
  puts $channel [format "  %5d  %s" $count $modules]
}
close $channel

# ----------------------------------------------------------------------------
# Vt mix
# ----------------------------------------------------------------------------
set logic_cells 0
set slvt_cells  0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr logic_cells
  if {[string match *_SL [$master getName]]} { incr slvt_cells }
}
set summary [open $out/summary.txt a]
puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt_cells / max($logic_cells, 1)}]]
close $summary
