# ============================================================================
# clock_trunk.tcl : trunk of the core clock and the slices' branches
# ============================================================================
# The top's registers lie in a ring round the slices: the west column and
# the north band. A tree builder balancing over the whole die runs its upper
# levels round that ring. The trunk here runs up the east side of the west
# column from the clock pin and along the north band, with a tap over each
# sixth of the registers; the tree builder then grows a tree under each tap
# alone. The slices get branches of their own from the root, so that their
# clk pins are reached early by their insertion delay.

proc trunk_buffer {name master location input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net  [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  lassign $location x y
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $net
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

proc centroid {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [pin_location $iterm] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

# ----------------------------------------------------------------------------
# Outline of the ring
# ----------------------------------------------------------------------------
set trunk_block [ord::get_db_block]
set trunk_die   [$trunk_block getDieArea]
set die_width   [ord::dbu_to_microns [$trunk_die xMax]]
set die_height  [ord::dbu_to_microns [$trunk_die yMax]]
set slice_boxes [lmap inst [$trunk_block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} continue
  $inst getBBox
}]
set column_east [ord::dbu_to_microns [tcl::mathfunc::min {*}[lmap box $slice_boxes {$box xMin}]]]
set band_south  [ord::dbu_to_microns [tcl::mathfunc::max {*}[lmap box $slice_boxes {$box yMax}]]]
set spine_x     [expr {$column_east - $macro_halo - 3.0}]

# ----------------------------------------------------------------------------
# Sinks by tap
# ----------------------------------------------------------------------------
# Registers and clock gates on the clock net go to one of three column taps
# (by height, under the band) or three band taps (by x). Slice clk pins are
# kept apart.
set root_net [[$trunk_block findBTerm clk] getNet]
set tap_sinks [dict create]
set slice_pins {}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq $slice_master} {
    lappend slice_pins $iterm
    continue
  }
  lassign [pin_location $iterm] x y
  if {$y < $band_south} {
    set tap column_[expr {min(2, int(3 * $y / $band_south))}]
  } else {
    set tap band_[expr {min(2, int(3 * $x / $die_width))}]
  }
  dict lappend tap_sinks $tap $iterm
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------
# Spine buffers stand every third of the column's height at spine_x, then
# two more carry the trunk along the band. Each tap buffer sits at its
# sinks' centroid and is fed by the nearest spine buffer.
set clock_pin_box [[lindex [[$trunk_block findBTerm clk] getBPins] 0] getBBox]
set clock_x [ord::dbu_to_microns [expr {([$clock_pin_box xMin] + [$clock_pin_box xMax]) / 2}]]

set root [trunk_buffer clk_trunk_root $clock_root [list $clock_x 1.0] $root_net]
set spine [dict create]
set previous $root
foreach {name location} [list \
    column_0 [list $spine_x [expr {$band_south / 6}]] \
    column_1 [list $spine_x [expr {$band_south / 2}]] \
    column_2 [list $spine_x [expr {5 * $band_south / 6}]] \
    band_0   [list $spine_x [expr {$band_south + 4.0}]] \
    band_1   [list [expr {$die_width / 2}] [expr {$band_south + 4.0}]] \
    band_2   [list [expr {5 * $die_width / 6}] [expr {$band_south + 4.0}]]] {
  set previous [trunk_buffer clk_spine_$name $clock_root $location $previous]
  dict set spine $name $previous
}

set tap_nets [dict create]
dict for {tap sinks} $tap_sinks {
  set net [trunk_buffer clk_tap_$tap $clock_buffer [centroid $sinks] [dict get $spine $tap]]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  dict set tap_nets $tap $net
  puts "cts: tap $tap with [llength $sinks] sinks at [centroid $sinks]"
}

# ----------------------------------------------------------------------------
# Slice branches
# ----------------------------------------------------------------------------
# Each slice's clk pin gets a buffer at the mouth of the channel that leads
# to it, at the spine's height nearest the pin, fed from the root.
set slice_nets [dict create]
foreach iterm $slice_pins {
  set inst [$iterm getInst]
  lassign [pin_location $iterm] x y
  set net [trunk_buffer clk_slice_[$inst getName] $clock_root [list $spine_x $y] $root]
  $iterm disconnect
  $iterm connect $net
  dict set slice_nets [$inst getName] $net
}
global_connect
