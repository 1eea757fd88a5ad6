# ============================================================================
# final.tcl : fill and extracted timing of tsu_top with the shared step
# ============================================================================
source [file dirname [file normalize [info script]]]/../common/final.tcl
source $::env(LEVEL_DIR)/paths.tcl
