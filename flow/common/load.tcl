# ============================================================================
# load.tcl : reads views, libraries, the design and its constraints
# ============================================================================
set flow_common [file dirname [file normalize [info script]]]
source $flow_common/kit.tcl
source $::env(LEVEL_DIR)/settings.tcl
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }

# ----------------------------------------------------------------------------
# Timing libraries, slow and fast corners unless named
# ----------------------------------------------------------------------------
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
define_corners {*}$corners
foreach corner $corners {
  set tag [dict get {slow SS typical TT fast FF} $corner]
  foreach lib [kit_cell_libs $tag] { read_liberty -corner $corner $lib }
  foreach lib [dict get $macro_libs $corner] { read_liberty -corner $corner $lib }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
} else {
  read_verilog $::env(NETLIST)
  link_design $design
}

set ::SIGNOFF_MODE func
read_sdc $::env(SDC)

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# Repair in both modes. Shift mode, where scan_en is free, pads the enable
# tree and the chains first; its 10 ns clock puts no bound on the setup of
# functional paths, which func mode then repairs and pads against its own
# setup. The session ends in func mode.
proc repair_timing_in_modes {setup_margin hold_margin} {
  unset_case_analysis [get_ports scan_en]
  set ::SIGNOFF_MODE shift
  read_sdc $::env(SDC)
  repair_hold $hold_margin
  set ::SIGNOFF_MODE func
  read_sdc $::env(SDC)
  repair_timing -setup -setup_margin $setup_margin
  repair_hold $hold_margin
}

proc repair_hold {hold_margin} {
  unset_dont_use $::delay_cells
  repair_timing -hold -hold_margin $hold_margin
  set_dont_use $::delay_cells
}

# Hook points of the layout tool, where it has commands of its own
proc run_hook {name} {
  if {[info commands hook_$name] ne ""} { hook_$name }
}
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}
set_dont_use $dont_use_cells
