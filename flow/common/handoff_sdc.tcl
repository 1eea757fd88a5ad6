# ============================================================================
# handoff_sdc.tcl : one mode's constraints written for the routed level
# ============================================================================
set ::clock_tree_built 1
set flow_common [file dirname [file normalize [info script]]]
source $flow_common/kit.tcl
source $::env(LEVEL_DIR)/settings.tcl
set_thread_count $::env(THREADS)

set out  $::env(STAGE_DIR)
set mode $::env(MODE)

# ----------------------------------------------------------------------------
# Views and design
# ----------------------------------------------------------------------------
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }

define_corners slow typical fast
foreach corner {slow typical fast} {
  set tag [dict get {slow SS typical TT fast FF} $corner]
  foreach lib [concat [kit_cell_libs $tag] [dict get $macro_libs $corner]] {
    read_liberty -corner $corner $lib
  }
}

read_db $::env(INPUT_DB)
read_spef $::env(SPEF)

# ----------------------------------------------------------------------------
# Constraints of the mode
# ----------------------------------------------------------------------------
# The SPEF is read first because the port delays count from the mean clock
# arrival of the routed tree. The SDC turns that into one register's clock
# pin (-reference_pin) chosen over all three corners, and the file written
# carries the pin, so it reads without the sign-off command's own SDC procedures.
set ::SIGNOFF_MODE $mode
read_sdc $::env(SDC)
write_sdc $out/${design}_$mode.sdc

# The driving cell is written with the name of the first library that holds
# it, the slow one. Without the name, a session finds the cell in whichever
# corner's library it has loaded.
set channel [open $out/${design}_$mode.sdc]
set text [read $channel]
close $channel
set channel [open $out/${design}_$mode.sdc w]
puts -nonewline $channel [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1}]
close $channel
