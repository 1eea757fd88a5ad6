# ============================================================================
# route.tcl : routing of tsu_top with the shared routing step
# ============================================================================
source [file dirname [file normalize [info script]]]/../common/route.tcl
source $::env(LEVEL_DIR)/paths.tcl
