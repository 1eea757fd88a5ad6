# ============================================================================
# synth.tcl : gatesyn synthesis of one level at the slow corner
# ============================================================================
# Words: top module, output folder, file list, SDC, then black boxes.
lassign $argv top out_dir file_list sdc_file
set blackboxes [lrange $argv 4 end]

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# RVT comes first: flops and clock gates are RVT, matching the RTL's own
# ICGx1_ASAP7_75t_R. LVT and SLVT are for late logic only.
foreach vt {R L SL} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    set stamp [dict get {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} $group]
    set file [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_${stamp}.lib*]
    read_liberty $file
  }
}
read_liberty $lib_dir/fakeregfile_64x64.lib
read_liberty $lib_dir/fakeram7_128x64.lib
if {[info exists ::env(EXTRA_LIBS)]} {
  foreach lib $::env(EXTRA_LIBS) { read_liberty $lib }
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# Only flops with a scan twin (DFFHQNx1..x3 become SDFHx1..x3 in layout).
# Scan flops themselves are swapped in after the floorplan.
set_dont_use {
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
  DFFHQx4_* DFFASRHQNx1_* DFFLQ* SDF* DHL* DLL*
  DFFHQN*_ASAP7_75t_L DFFHQN*_ASAP7_75t_SL
  ICG*_ASAP7_75t_L ICG*_ASAP7_75t_SL
}
set_dont_use -quiet {ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set sources {}
foreach line [split [read [set channel [open $file_list]]] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} { lappend sources $line }
}
close $channel

set box_options {}
foreach box $blackboxes { lappend box_options -blackbox $box }
read_rtl -top $top {*}$box_options {*}$sources

# ----------------------------------------------------------------------------
# Registers and gating
# ----------------------------------------------------------------------------
# Registers keep their names and are never merged, so that the RTL check of
# sign-off and the scan chains see every register of the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_reset_inputs [expr {[info exists ::env(RESET_INPUTS)] ? $::env(RESET_INPUTS) : {rst_n}}]
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 4 -max_bits 32

# ----------------------------------------------------------------------------
# Constraints and build
# ----------------------------------------------------------------------------
set ::sdc_mode func
read_sdc -read_dir /opt/signoff $sdc_file
synthesize -effort high -stages $out_dir/stages

report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/checks.txt
write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv

# The counts subcommand stops on a black box that no Liberty names (UTIL-010).
# A box with its view among EXTRA_LIBS is counted as one cell; without views
# the level keeps report_cell_usage's table alone.
if {![llength $blackboxes] || [info exists ::env(EXTRA_LIBS)]} {
  write_cell_counts -netlist $out_dir/$top.v -top $top $out_dir/cell_counts.txt
} else {
  puts "synth: cell counts left out, no Liberty view for [join $blackboxes {, }]"
}
