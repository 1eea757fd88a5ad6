# ============================================================================
# tsu_slice.sdc : slice constraints for func and shift modes
# ============================================================================
# Times in ps, capacitance in fF.

set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------
set period [dict get {func 666.7 shift 10000.0} $mode]

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The staging banks have a typical view only, so their own arcs take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Functional mode holds the scan muxes and clock-gate test pins inactive.
# In shift mode scan_en stays free so that its net is timed and repaired.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Port electrical
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# The top places no buffer between a slice pin and its nearest top cell, and
# its routes to the read, tile, sector and scan pins run 60 to 200 um on M4
# to M7.
# Those outputs are timed into 60 fF. Those inputs, and the scan inputs,
# which the top drives from the same channel mouths, see up to 250 ps of
# transition there. The flow and sign-off time the inputs from the driving
# cell, which OpenSTA puts ahead of a transition, so the 250 ps holds in the
# timing views alone, whose constraints leave out the driving cell.
set channel_outputs [get_ports -filter {direction == output} {rdq_* rdd_* tile_* sec_* scan_out[*]}]
set channel_inputs  [get_ports -filter {direction == input} {rdq_* rdd_* tile_* sec_* scan_en scan_in[*]}]
set_load 60 $channel_outputs
set_input_transition 250 $channel_inputs

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every port is registered on both sides of the boundary. In shift mode the
# scan share of the 10 ns clock holds for all ports alike.
set input_share  [dict get {func 0.55 shift 0.50} $mode]
set output_share [dict get {func 0.60 shift 0.50} $mode]

# An input changes no earlier than a top register's clock-to-output and the
# channel driver after the mean clock. Flat timing at FF found every path
# into the slices at least 55 ps later than that edge (run top-r16), and a
# minimum of 0 had padded each input with about 170 ps of hold delay at SS.
set input_minimum 40

# ----------------------------------------------------------------------------
# Read request and return (rdq_, rdd_), west edge
# ----------------------------------------------------------------------------
set read_inputs  [get_ports -filter {direction == input}  {rdq_* rdd_*}]
set read_outputs [get_ports -filter {direction == output} {rdq_* rdd_*}]

set_input_delay  {*}$outside -max [expr {$input_share * $period}] $read_inputs
set_input_delay  {*}$outside -min $input_minimum $read_inputs
set_output_delay {*}$outside -max [expr {$output_share * $period}] $read_outputs
set_output_delay {*}$outside -min 0 $read_outputs

# ----------------------------------------------------------------------------
# Tile handshake and status (tile_), reset
# ----------------------------------------------------------------------------
set tile_inputs  [get_ports -filter {direction == input}  {rst_n tile_*}]
set tile_outputs [get_ports -filter {direction == output} {tile_*}]

set_input_delay  {*}$outside -max [expr {$input_share * $period}] $tile_inputs
set_input_delay  {*}$outside -min $input_minimum $tile_inputs
set_output_delay {*}$outside -max [expr {$output_share * $period}] $tile_outputs
set_output_delay {*}$outside -min 0 $tile_outputs

# ----------------------------------------------------------------------------
# Sector output (sec_), north edge
# ----------------------------------------------------------------------------
set sector_inputs  [get_ports -filter {direction == input}  {sec_*}]
set sector_outputs [get_ports -filter {direction == output} {sec_*}]

set_input_delay  {*}$outside -max [expr {$input_share * $period}] $sector_inputs
set_input_delay  {*}$outside -min $input_minimum $sector_inputs
set_output_delay {*}$outside -max [expr {$output_share * $period}] $sector_outputs
set_output_delay {*}$outside -min 0 $sector_outputs

# ----------------------------------------------------------------------------
# Scan (scan_en, scan_in, scan_out)
# ----------------------------------------------------------------------------
set scan_inputs  [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

set_input_delay  {*}$outside -max [expr {$input_share * $period}] $scan_inputs
set_input_delay  {*}$outside -min $input_minimum $scan_inputs
set_output_delay {*}$outside -max [expr {$output_share * $period}] $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
