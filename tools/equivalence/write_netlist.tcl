# ============================================================================
# write_netlist.tcl : netlist of a layout stage from its database
# ============================================================================
read_db $::env(EQUIV_DB)
write_verilog $::env(EQUIV_NETLIST)
