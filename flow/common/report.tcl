# ============================================================================
# report.tcl : timing, area and cell reports of a stage
# ============================================================================
proc report_stage {out stage} {
  report_checks -path_delay max -group_path_count 50 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $out/setup_paths.txt
  report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $out/hold_paths.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
  report_design_area > $out/area.txt
  report_cell_usage > $out/cell_usage.txt

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} continue
    if {[string match "FILLER*" [$master getName]] || [string match "DECAP*" [$master getName]]} continue
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set summary [open $out/summary.txt w]
  puts $summary "stage    $stage"
  puts $summary [format "wns_ps   %.1f" [sta::worst_slack -max]]
  puts $summary [format "tns_ps   %.1f" [sta::total_negative_slack -max]]
  puts $summary [format "hold_ps  %.1f" [sta::worst_slack -min]]
  puts $summary "cells    $cells"
  puts $summary [format "area_um2 %.1f" $area]
  close $summary
  set channel [open $out/summary.txt]
  puts [read $channel]
  close $channel
}
