# ============================================================================
# macros.tcl : staging banks in two facing pairs of columns
# ============================================================================
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die_width  [expr {double([[$block getDieArea] xMax]) / $dbu}]
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]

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
# A bank has its pins on its west edge (R0). From east to west: an R0 column
# flush with the die's east edge, a strip, an MY column, then back to back a
# second R0 column, a strip and a second MY column. Each strip thus faces the
# pins of four banks. Bank origins sit on a 2.16 um grid in y, a whole number
# of rows (0.27) and of M4 tracks (0.048), so that every pin lands on a track.
set grid       2.16
set bank_pitch [expr {ceil($bank_height / $grid) * $grid}]
set stack      [expr {$bank_pitch + $bank_height}]
set stack_y    [expr {floor(($die_height - $stack) / 2 / $grid) * $grid}]
set stack_top  [expr {$stack_y + $stack}]

set east_x       [expr {$die_width - $bank_width}]
set east_mirror  [expr {$east_x - $strip_width - $bank_width}]
set west_x       [expr {$east_mirror - $bank_width}]
set west_mirror  [expr {$west_x - $strip_width - $bank_width}]
if {$west_mirror < $strip_width} {
  error [format "floorplan: %.2f um left west of the banks for the input path" $west_mirror]
}

# Column x, orientation and banks, east to west
set columns [list \
  [list $east_x      R0 [lrange $banks 6 7]] \
  [list $east_mirror MY [lrange $banks 4 5]] \
  [list $west_x      R0 [lrange $banks 2 3]] \
  [list $west_mirror MY [lrange $banks 0 1]]]

foreach column $columns {
  lassign $column x orientation members
  foreach bank $members row {0 1} {
    set y [expr {$stack_y + $row * $bank_pitch}]
    place_macro -macro_name $bank -location [list $x $y] -orientation $orientation -exact
    [$block findInst $bank] setPlacementStatus FIRM
    puts [format "floorplan: %-40s %7.3f %7.3f %s" $bank $x $y $orientation]
  }
}

# ----------------------------------------------------------------------------
# Keep-outs in front of the pins
# ----------------------------------------------------------------------------
# The 208 pins of a bank sit at 0.096 um on M4. Cells are thinned out in a
# band in front of them, so that the router has room to reach every pin.
foreach column $columns {
  lassign $column x orientation
  if {$orientation eq "R0"} {
    set band [list [expr {$x - $pin_keepout}] $stack_y $x $stack_top]
  } else {
    set edge [expr {$x + $bank_width}]
    set band [list $edge $stack_y [expr {$edge + $pin_keepout}] $stack_top]
  }
  create_blockage -region $band -max_density $pin_keepout_pct
}
