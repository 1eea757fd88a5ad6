# ============================================================================
# handoff.tcl : one corner's parasitics and timing view of a level
# ============================================================================
# Run once a corner (CORNERS holds one name): with several corners loaded the
# fast view takes the slow clock-to-output.
set ::clock_tree_built 1

# The view is written without the ports' driving cells, which would count
# into every arc. The command does nothing while the level's SDC is read, so
# that an SDC which sources another loses them too.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
source [file dirname [file normalize [info script]]]/load.tcl
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

set out $::env(STAGE_DIR)
set corner [lindex $corners 0]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The kit has one set of extraction rules, with a single model, so the slow
# session extracts and the other corners read its SPEF.
if {$corner eq "slow"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out/${design}_slow.spef
}
read_spef $out/${design}_slow.spef

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib

# ----------------------------------------------------------------------------
# Abstract and netlist
# ----------------------------------------------------------------------------
# The slice keeps its edge shapes in the abstract, as the top was built with.
# The top is a closed block to the core, so its used layers are blocked.
if {$corner eq "slow"} {
  if {[info exists ::abstract_edge_detail] && [info commands hook_write_abstract] ne ""} {
    hook_write_abstract $out/$design.lef
  } else {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
  }
  write_verilog $out/$design.v
}
