# ============================================================================
# clock_branches.tcl : the slices' own clock branches from the root
# ============================================================================
# The slices' clk pins leave the core clock net before the tree is built and
# get one driver each here, at the mouth of the channel that leads to the
# pin, fed from the clock port's net. The channels hold no rows, so the wire
# from the driver to the pin takes no cell: it gets the largest buffer and
# the upper layers (slice_branch_routing in clock_pads.tcl). clock_balance.tcl then pads each branch so that the
# slice's registers, behind its own insertion delay, meet the mean of the
# top's registers.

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

set trunk_block [ord::get_db_block]
set slice_boxes [lmap inst [$trunk_block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} continue
  $inst getBBox
}]
set column_east [ord::dbu_to_microns [tcl::mathfunc::min {*}[lmap box $slice_boxes {$box xMin}]]]
set branch_x    [expr {$column_east - $macro_halo - 3.0}]
set root_net    [[$trunk_block findBTerm clk] getNet]

set slice_nets [dict create]
foreach iterm $slice_pins {
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  set net [trunk_buffer clk_slice_[$inst getName] $clock_branch_driver [list $branch_x [ord::dbu_to_microns $y]] $root_net]
  $iterm connect $net
  dict set slice_nets [$inst getName] $net
}
global_connect
source [file join [file dirname [info script]] clock_pads.tcl]
puts "cts: slice branch wires [slice_branch_routing]"
