# ============================================================================
# settings.tcl : top-level settings by stage of the flow
# ============================================================================
set design tsu_top

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The slice joins by its abstract, and by its timing views once they exist.
set bank_master  fakeregfile_64x64
set queue_master fakeram7_128x64
set slice_master tsu_slice
set macro_lefs [list \
  $platform_dir/lef/$bank_master.lef \
  $platform_dir/lef/$queue_master.lef \
  $::env(SLICE_LEF)]
set macro_libs [dict create]
foreach corner {slow typical fast} {
  set views [list $lib_dir/$bank_master.lib $lib_dir/$queue_master.lib]
  set view_file [file rootname $::env(SLICE_LEF)]_$corner.lib
  if {[file exists $view_file] && [file size $view_file] > 0} {
    lappend views $view_file
  }
  dict set macro_libs $corner $views
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Sizes in um. The die follows from the slice outline and these margins.
set west_column    70.0
set channel        12.0
set north_band     88.0
# The strip takes the moved write port's buffers and routes, and brings the
# outline to 1.1:1
set east_strip     59.6
# The fabric fence keeps its west end over the band's last bank pair, and
# reaches the east edge across the wider strip
set fabric_width   119.6
set fabric_depth   24.0

# West-edge pins of S1 and S3 have their top registers fenced at the west
# end of their channel, and one driver there, set back by a few sites.
set channel_pins          {rdq_* rdd_* tile_* rst_n}
set channel_driven_pins   {rdq_* rdd_* tile_* rst_n scan_*}
set channel_mouth_width   9.0
set channel_mouth_height  64.0
# S3's fence lies along the south edge, at the south channel's mouth, under
# the queue RAMs. Its drivers then spread under five M7 straps instead of
# two, and no wire climbs the fence's height to the channel (run top-r16).
set south_mouth_width     25.0
set south_mouth_height    19.44
set channel_driver        BUFx12f_ASAP7_75t_R
# A channel wire above channel_slew_target (ps) or its pin's limit gets the
# strong driver in the closure stage. At 300 ps sign-off still read the
# scan_en pins of S1 and S3 at 297 to 299 ps against 293 ps (run top-r33,
# third trial).
set channel_driver_strong BUFx24_ASAP7_75t_R
set channel_slew_target   280.0
set channel_mouth_setback 3.0
set channel_layers        M4-M7
set channel_layer_pins    {rdq_*}
set bank_margin    5.0
set queue_x        16.0
set queue_y        21.6
set queue_gap      10.0
set macro_grid_x   0.432
set macro_grid_y   2.16
set macro_halo     2.0
set tap_distance   25
set routing_layers M2-M7
set clock_layers   M4-M7
set pin_layer_horizontal {M4 M6}
set pin_layer_vertical   {M5 M7}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The top's own chains: scan_in[15:0] to scan_out[15:0]. The last chain holds
# the apb_pclk flops, so that no chain mixes the two clocks.
set scan_chains     16
set scan_exclude    {*sync_stage1*}
set scan_apb_chains 1

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------
set place_density 0.60
set port_buffer   BUFx2_ASAP7_75t_R

set setup_margin  0
set hold_margin   10

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set clock_max_skew      30
# The tree takes the larger buffers as well, with the largest at its root.
# With BUFx12 alone the tree came to 12 levels and reached the registers at
# 569 to 600 ps at this stage (run top-r34); with these, 11 levels and 509
# to 531 ps on the same placement.
set clock_tree_buffers  {BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
set clock_tree_root     BUFx24_ASAP7_75t_R
# Each slice's branch: its driver at the channel mouth, and the layers of
# the wire from it to the slice's clk pin, which crosses up to 170 um of
# channel without a cell
set clock_branch_driver BUFx24_ASAP7_75t_R
set clock_branch_layers M6-M7
set memory_buffer_delay 60.0
set memory_clock_advance 40.0
set clock_pad_cell      BUFx2_ASAP7_75t_R
set clock_pad_delay     22.0
# Port registers further than this from their mean arrival change leaf
set port_leaf_tolerance 15.0

# ----------------------------------------------------------------------------
# Routing and final
# ----------------------------------------------------------------------------
# M2 and M3 keep a quarter of their tracks for the cells' pin access. M4 to
# M7 carry the band's and the channels' through routes and keep less.
set slew_margin        10
set routing_adjustments {M2-M3 0.25 M4-M7 0.15}
# Detailed routing starts within 60 ps of setup, because the repair on
# extracted wires after it has recovered 20 to 45 ps and the rest is left
# to the routed database's ECO stage. The misses are on the channel routes
# to S1 and S3 (run top-r16).
set route_setup_floor  -60.0
set droute_iterations  64
set macro_gds [list [file dirname $::env(SLICE_LEF)]/../final/final.gds]
