# ============================================================================
# macros.tcl : staging banks in two facing columns
# ============================================================================
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} { lappend banks [$inst getName] }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 8} { error "floorplan: [llength $banks] staging banks found, 8 expected" }

set master      [[ord::get_db] findMaster $bank_master]
set bank_width  [expr {double([$master getWidth]) / $dbu}]
set bank_height [expr {double([$master getHeight]) / $dbu}]

# ----------------------------------------------------------------------------
# Columns
# ----------------------------------------------------------------------------
# The pins lie on the macro's west edge on M4. The east column keeps R0 and
# stands flush with the die's east edge; the west column is mirrored (MY), so
# both face the central strip. Bank origins sit on a 2.16 um grid, which is a
# whole number of rows (0.27) and of M4 tracks (0.048), so that every pin
# lands on a track.
set grid       2.16
set bank_pitch [expr {ceil($bank_height / $grid) * $grid}]
set stack      [expr {3 * $bank_pitch + $bank_height}]
set stack_y    [expr {floor(($die_height - $stack) / 2 / $grid) * $grid}]
set east_x     [expr {$die_width - $bank_width}]
set west_x     [expr {$east_x - $strip_width - $bank_width}]

foreach bank $banks index {0 1 2 3 4 5 6 7} {
  set row [expr {$index % 4}]
  set y [expr {$stack_y + $row * $bank_pitch}]
  if {$index < 4} {
    place_macro -macro_name $bank -location [list $west_x $y] -orientation MY -exact
  } else {
    place_macro -macro_name $bank -location [list $east_x $y] -orientation R0 -exact
  }
  [$block findInst $bank] setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Keep-outs in front of the pins
# ----------------------------------------------------------------------------
# The 208 pins of a bank sit at 0.096 um on M4. Cells are thinned out in a
# band in front of them, so that the router has room to reach every pin.
set stack_top [expr {$stack_y + $stack}]
create_blockage -region [list [expr {$west_x + $bank_width}] $stack_y \
  [expr {$west_x + $bank_width + $pin_keepout}] $stack_top] -max_density $pin_keepout_pct
create_blockage -region [list [expr {$east_x - $pin_keepout}] $stack_y $east_x $stack_top] \
  -max_density $pin_keepout_pct
