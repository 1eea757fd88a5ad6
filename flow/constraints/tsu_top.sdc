# ============================================================================
# tsu_top.sdc : timing constraints of the top level
# ============================================================================
# Times in ps, loads in fF. SIGNOFF_MODE selects func (default) or shift.

set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "tsu_top.sdc: unknown mode $mode"
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set core_period [expr {$mode eq "shift" ? 10000.0 : 666.7}]
set apb_period  10000.0

create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name apb_pclk -period $apb_period  [get_ports apb_pclk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The line buffer banks and queue RAMs have one Liberty view for every
# corner, so their own delays carry 10% each way.
set typical_only [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64 || ref_name == fakeram7_128x64"]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late  1.10 -cell_delay $typical_only

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode holds scan_en low; in shift it stays a timed input so that
# the enable net and the shift paths get setup and hold repair.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# Scan data is false in func, where scan_en at 0 deselects every scan input.
# The scan flops' Liberty keeps one SI check without a condition, which the
# case analysis cannot turn off, and the slices' chains run through their
# scan_in and scan_out pins. Shift times all of these. A flow session that
# read this file in func first still holds the false paths, so shift takes
# them back.
set scan_data_pins  [get_pins -hierarchical */SI]
set slice_scan_in   [get_pins {u_slice*/scan_in[*]}]
set slice_scan_out  [get_pins {u_slice*/scan_out[*]}]
if {$mode eq "func"} {
  set_false_path -to   $scan_data_pins
  set_false_path -to   $slice_scan_in
  set_false_path -through $slice_scan_out
} else {
  unset_path_exceptions -to   $scan_data_pins
  unset_path_exceptions -to   $slice_scan_in
  unset_path_exceptions -through $slice_scan_out
}

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------
set_load 4.0 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside  [at_mean_arrival apb_pclk]

# ----------------------------------------------------------------------------
# clk: shared-memory read port, west edge
# ----------------------------------------------------------------------------
set smem_in  [get_ports {smem_gnt[*] smem_rdata[*]}]
set smem_out [get_ports {smem_req[*] smem_addr[*]}]
set_input_delay  {*}$core_outside -max [expr {0.40 * $core_period}] $smem_in
set_input_delay  {*}$core_outside -min 0.0                          $smem_in
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] $smem_out
set_output_delay {*}$core_outside -min 0.0                          $smem_out

# ----------------------------------------------------------------------------
# clk: fabric write port, north edge
# ----------------------------------------------------------------------------
set fab_in  [get_ports fab_credit]
set fab_out [get_ports {fab_valid fab_addr[*] fab_data[*]}]
set_input_delay  {*}$core_outside -max [expr {0.45 * $core_period}] $fab_in
set_input_delay  {*}$core_outside -min 0.0                          $fab_in
set_output_delay {*}$core_outside -max [expr {0.45 * $core_period}] $fab_out
set_output_delay {*}$core_outside -min 0.0                          $fab_out

# ----------------------------------------------------------------------------
# clk: descriptor port, south edge
# ----------------------------------------------------------------------------
set desc_in  [get_ports {desc_valid desc_data[*]}]
set desc_out [get_ports {desc_ready desc_done desc_done_tag[*] desc_done_error}]
set_input_delay  {*}$core_outside -max [expr {0.50 * $core_period}] $desc_in
set_input_delay  {*}$core_outside -min 0.0                          $desc_in
set_output_delay {*}$core_outside -max [expr {0.50 * $core_period}] $desc_out
set_output_delay {*}$core_outside -min 0.0                          $desc_out

# ----------------------------------------------------------------------------
# clk: scan ports, south edge
# ----------------------------------------------------------------------------
# In shift the budget is half the 10 ns shift period. In func scan_out only
# follows the last flop of its chain and scan_in reaches only deselected scan
# inputs, so both keep a tenth of the core period: every port stays timed and
# keeps its hold check, while the wires to the slices' scan pins across the
# channels still fit the cycle. Chain 15 holds the apb_pclk flops and is
# timed against that clock.
set scan_share  [expr {$mode eq "shift" ? 0.50 : 0.10}]
set scan_input_names  {}
set scan_output_names {}
for {set chain 0} {$chain < 80} {incr chain} {
  if {$chain == 15} continue
  lappend scan_input_names  "scan_in\[$chain\]"
  lappend scan_output_names "scan_out\[$chain\]"
}
if {$mode eq "shift"} {
  lappend scan_input_names scan_en
}
set scan_inputs  [get_ports $scan_input_names]
set scan_outputs [get_ports $scan_output_names]
set_input_delay  {*}$core_outside -max [expr {$scan_share * $core_period}] $scan_inputs
set_input_delay  {*}$core_outside -min 0.0                                 $scan_inputs
set_output_delay {*}$core_outside -max [expr {$scan_share * $core_period}] $scan_outputs
set_output_delay {*}$core_outside -min 0.0                                 $scan_outputs

# ----------------------------------------------------------------------------
# apb_pclk: APB port, south edge
# ----------------------------------------------------------------------------
set apb_in  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$apb_outside -max [expr {0.50 * $apb_period}] $apb_in
set_input_delay  {*}$apb_outside -min 0.0                         $apb_in
set_output_delay {*}$apb_outside -max [expr {0.50 * $apb_period}] $apb_out
set_output_delay {*}$apb_outside -min 0.0                         $apb_out

set apb_scan_share [expr {$mode eq "shift" ? 0.50 : 0.10}]
set_input_delay  {*}$apb_outside -max [expr {$apb_scan_share * $apb_period}] [get_ports {scan_in[15]}]
set_input_delay  {*}$apb_outside -min 0.0                                    [get_ports {scan_in[15]}]
set_output_delay {*}$apb_outside -max [expr {$apb_scan_share * $apb_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$apb_outside -min 0.0                                    [get_ports {scan_out[15]}]

# ----------------------------------------------------------------------------
# Asynchronous reset pins
# ----------------------------------------------------------------------------
# Each reset pin is asynchronous and feeds only its domain's two-flop
# synchronizer. The wire to the first stage is bounded to one period of that
# domain's clock, and the hold check is dropped because the synchronizer
# resolves any timing of the edge.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency $apb_period -from [get_ports apb_presetn]
set_false_path -hold -from [get_ports apb_presetn]

# ----------------------------------------------------------------------------
# Crossings between clk and apb_pclk
# ----------------------------------------------------------------------------
# The clocks are asynchronous. Register snapshots cross under a request and
# acknowledge handshake, with the request and the acknowledge each passing a
# two-flop synchronizer. Every crossing path is bounded to one core period so
# that the held data settles before the synchronized strobe that samples it,
# and its hold check is dropped because the two edges have no fixed phase.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks apb_pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
