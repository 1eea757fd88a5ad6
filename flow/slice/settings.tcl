# ============================================================================
# settings.tcl : slice settings by stage of the flow
# ============================================================================
set design tsu_slice

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set bank_master fakeregfile_64x64
set macro_lefs  [list $platform_dir/lef/$bank_master.lef]
# The banks are abstract views with no layout
set macro_gds   {}
set macro_libs  [dict create \
  slow    [list $lib_dir/$bank_master.lib] \
  typical [list $lib_dir/$bank_master.lib] \
  fast    [list $lib_dir/$bank_master.lib]]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set utilization     0.56
set aspect_ratio    1.0
# Four bank columns and their two strips take about 70 um of the width
set outline_minimum 80.0
set strip_width     18.0
set macro_halo      1.0
set pin_keepout     4.0
set pin_keepout_pct 40
set tap_distance    25
set routing_layers  M2-M6
set clock_layers    M4-M6
set pin_layer_horizontal M4
set pin_layer_vertical   M5

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chains  16
set scan_exclude {*sync_stage1*}

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------
set place_density  0.65
# The top's wires to the read, tile and sector pins load each output with
# about 60 fF, and no top buffer may stand in between
set output_port_buffer BUFx12f_ASAP7_75t_R
set setup_margin   20
set slew_margin    10
set hold_margin    8

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set clock_max_skew 30

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set routing_adjustment 0.25
set droute_iterations  64

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# Shapes within this distance of the boundary stay in the LEF, so that the
# top can drop its vias onto the edge pins between the slice's own wires.
set abstract_edge_detail 1.0

# Length of the edge pins into the slice
set pin_length 0.4
