# ============================================================================
# top_parasitics.tcl : top netlist and parasitics from a stage DEF
# ============================================================================
source [file dirname [file normalize [info script]]]/../targets/kit_views.tcl
read_kit_liberty SS
set platform_dir $::env(FLOW_HOME)/platforms/asap7

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# A routed DEF is extracted with the kit's rules, as the flow's final step
# does. A placed one gets wire estimates with the flow's own clock layer.
if {$::env(ROUTED)} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $::env(OUT_SPEF)
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement -spef_file $::env(OUT_SPEF)
}
write_verilog $::env(OUT_NETLIST)
