# ============================================================================
# def_netlist.tcl : netlist and estimated parasitics from a stage DEF
# ============================================================================
source [file dirname [file normalize [info script]]]/kit_views.tcl
read_kit_liberty [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
if {[info exists ::env(SLICE_LIB)] && $::env(SLICE_LIB) ne ""} {
  read_liberty $::env(SLICE_LIB)
}
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Wire values of the kit, placement estimate; routed layouts are extracted
# by the flow and need no estimate
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement -spef_file $::env(OUT_SPEF)
write_verilog $::env(OUT_NETLIST)
