# ============================================================================
# final.tcl : fill, extraction and final timing
# ============================================================================
set ::clock_tree_built 1
source [file dirname [file normalize [info script]]]/load.tcl
source $flow_common/report.tcl

set out $::env(STAGE_DIR)
set_routing_layers -signal $routing_layers -clock $clock_layers

filler_placement $fill_masters
global_connect
check_placement

write_db  $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# Views for the stream merge, which runs outside this tool
set views [open $out/views.txt w]
puts $views "lef [concat $tech_lef $cell_lefs $macro_lefs]"
puts $views "gds [concat $cell_gds $macro_gds]"
close $views

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
# The extracted values are timed as read back from the SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/final.spef
read_spef $out/final.spef
# The SDC picks the port budgets' reference register by the clock arrivals,
# so it is read again on the extracted wires: read before them, at load,
# it took a register behind a clock gate whose late arrival on the
# extracted tree came 85 ps after the registers' mean at SS, and the stage read
# -45.0 ps of setup and -12.0 ps of hold on the top's ports where the
# closure stage had read +2.6 and +14.6 ps (run top-r35, third trial).
read_sdc $::env(SDC)
report_stage $out final
