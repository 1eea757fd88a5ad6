# ============================================================================
# image.tcl : picture of a layout from its DEF
# ============================================================================
set flow_common [file dirname [file normalize [info script]]]
source $flow_common/kit.tcl
source $::env(LEVEL_DIR)/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(DEF)

# Supply wires hidden, so that the cells show
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
