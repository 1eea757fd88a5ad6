# ============================================================================
# keepouts.tcl : routing keep-outs at the slice's west-edge pins
# ============================================================================
# Sourced after the pins take their final places; place_pins finds no slot
# on an edge that a keep-out already covers.
# West-edge keep-outs. The top lands on these M4 pins and may drop a V4 cut
# anywhere on them; the slice's own V4 cut 0.024 um beside one broke the V4
# spacing in the merged GDS (run top-r27), and the abstract carries no cut
# shapes. So the slice puts no V4 within 0.6 um of the west edge, and no M4
# of its own between 0.46 and 0.6 um, beyond the end-of-line keep-out
# (0.048 um) of a top wire merged with a 0.4 um pin. Its own wires reach
# the pins from M3.
set keepout_block [ord::get_db_block]
set keepout_tech  [ord::get_db_tech]
set keepouts_made 0
foreach obstruction [$keepout_block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "V4" && [$box xMin] == 0} { set keepouts_made 1 }
}
if {!$keepouts_made} {
  set keepout_top   [[$keepout_block getDieArea] yMax]
  odb::dbObstruction_create $keepout_block [$keepout_tech findLayer V4] \
    0 0 [ord::microns_to_dbu 0.6] $keepout_top
  odb::dbObstruction_create $keepout_block [$keepout_tech findLayer M4] \
    [ord::microns_to_dbu 0.46] 0 [ord::microns_to_dbu 0.6] $keepout_top
}
