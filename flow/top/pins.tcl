# ============================================================================
# pins.tcl : port sides of tsu_top
# ============================================================================
# Sourced at the floorplan and again after global placement, ahead of
# place_pins, so it takes the outline and the slices from the database.
set pin_block [ord::get_db_block]
set pin_die   [$pin_block getDieArea]
set pin_width [ord::dbu_to_microns [$pin_die xMax]]
set pin_slices [lmap inst [$pin_block getInsts] {
  if {[[$inst getMaster] getName] ne $::slice_master} continue
  set inst
}]
set pin_slice_west [tcl::mathfunc::min {*}[lmap inst $pin_slices {ord::dbu_to_microns [[$inst getBBox] xMin]}]]
set pin_slice_east [tcl::mathfunc::max {*}[lmap inst $pin_slices {ord::dbu_to_microns [[$inst getBBox] xMax]}]]

proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName]; break }
    }
  }
  return $names
}

clear_io_pin_constraints

# West: shared-memory read port in eight bands from south to north. Band k
# holds bank k of every group (banks k, 8+k, 16+k, 24+k), because the read
# scheduler and the return router select among the groups bank by bank, so
# each of their multiplexers stays within one band.
set pin_height [ord::dbu_to_microns [$pin_die yMax]]
set band_height [expr {($pin_height - 4.0) / 8}]
for {set bank_in_group 0} {$bank_in_group < 8} {incr bank_in_group} {
  set names {}
  for {set group 0} {$group < 4} {incr group} {
    set bank [expr {8 * $group + $bank_in_group}]
    lappend names "smem_req\[$bank\]" "smem_gnt\[$bank\]"
    for {set bit 0} {$bit < 11} {incr bit} { lappend names "smem_addr\[[expr {11 * $bank + $bit}]\]" }
    for {set bit 0} {$bit < 39} {incr bit} { lappend names "smem_rdata\[[expr {39 * $bank + $bit}]\]" }
  }
  set from [format %.3f [expr {2.0 + $bank_in_group * $band_height}]]
  set to   [format %.3f [expr {2.0 + ($bank_in_group + 1) * $band_height}]]
  set_io_pin_constraint -pin_names $names -region left:$from-$to
}

# North: fabric port over the fabric output region at the north-east
set fabric_from [format %.3f [expr {$pin_width - $::fabric_width}]]
set fabric_to   [format %.3f [expr {$pin_width - 2.0}]]
set_io_pin_constraint -pin_names [port_names {fab_*}] -region top:$fabric_from-$fabric_to

# South: core clock at the east end of the west column, where the slice
# branches leave through the south and middle channels
set clock_from [format %.3f [expr {$pin_slice_west - 8.0}]]
set clock_to   [format %.3f [expr {$pin_slice_west - 4.0}]]
set_io_pin_constraint -pin_names clk -region bottom:$clock_from-$clock_to

# South: descriptor, APB, APB clock, resets and scan under the west column,
# west of S3's channel fence. Nothing may be placed under the south channel
# or in the fence, so a port there would have its buffer far from it.
set south_to [format %.3f [expr {$pin_slice_west - $::south_mouth_width - 2.0}]]
set_io_pin_constraint -pin_names [port_names {desc_* apb_* rst_n scan_*}] -region bottom:2-$south_to
