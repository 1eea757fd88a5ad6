# ============================================================================
# floorplan.tcl : outline, macros, keep-outs, pins, taps and grid of tsu_top
# ============================================================================
source [file dirname [file normalize [info script]]]/../common/load.tcl
source $flow_common/scan.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
proc um {value} { ord::microns_to_dbu $value }
proc snap_down {value step} { expr {floor($value / $step + 1e-6) * $step} }
proc snap_up {value step} { expr {ceil($value / $step - 1e-6) * $step} }

# ----------------------------------------------------------------------------
# Outline from the slice abstract
# ----------------------------------------------------------------------------
# The slices sit on a grid common to the cell sites (0.054 x 0.27) and the
# M4/M5 tracks (0.048), so that their edge pins stay on the top's tracks.
set slice_view   [$db findMaster $slice_master]
set slice_width  [ord::dbu_to_microns [$slice_view getWidth]]
set slice_height [ord::dbu_to_microns [$slice_view getHeight]]
set grid_x $macro_grid_x
set grid_y $macro_grid_y

set slice_x_west  [snap_down $west_column $grid_x]
set slice_x_east  [snap_down [expr {$slice_x_west + $slice_width + $channel}] $grid_x]
set slice_y_south [snap_down $channel $grid_y]
set slice_y_north [snap_down [expr {$slice_y_south + $slice_height + $channel}] $grid_y]
set slices_right  [expr {$slice_x_east + $slice_width}]
set slices_top    [expr {$slice_y_north + $slice_height}]

set die_width  [snap_up [expr {$slices_right + $east_strip}] 0.054]
set die_height [snap_up [expr {$slices_top + $north_band}] 0.27]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

puts [format "floorplan: die %.3f x %.3f um, slice %.3f x %.3f um" \
  $die_width $die_height $slice_width $slice_height]

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------
# Index from the instance name (u_slice0 .. u_slice3); all four in R0 with
# inputs west and sectors north.
set slice_places [dict create \
  0 [list $slice_x_west $slice_y_north] \
  1 [list $slice_x_east $slice_y_north] \
  2 [list $slice_x_west $slice_y_south] \
  3 [list $slice_x_east $slice_y_south]]

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} continue
  if {![regexp {(\d+)\D*$} [$inst getName] -> index]} {
    error "floorplan: no slice index in [$inst getName]"
  }
  lappend slices $index $inst
}
if {[dict size $slices] != 4} {
  error "floorplan: expected four tsu_slice instances, found [dict size $slices]"
}
dict for {index inst} $slices {
  lassign [dict get $slice_places $index] x y
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Line buffer banks
# ----------------------------------------------------------------------------
# Nine back-to-back pairs along the north edge, from the west edge to the
# fabric port region. Each pair shares its inner edge, so every bank's pins
# face a gap that holds the combiner's write drivers and the read registers.
set bank_width   8.36
set bank_height  28.0
set bank_left    $bank_margin
set bank_right   [expr {$die_width - $fabric_width - 2.0}]
set bank_y       [snap_down [expr {$die_height - $bank_height - 0.54}] $grid_y]
set pair_pitch   [expr {($bank_right - $bank_left) / 9.0}]
if {$pair_pitch < 2 * $bank_width + 3.0} {
  error [format "floorplan: %.1f um of band for nine bank pairs, too little" [expr {$bank_right - $bank_left}]]
}

set banks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} continue
  if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    error "floorplan: no bank index in [$inst getName]"
  }
  dict set banks $index $inst
}
if {[dict size $banks] != 18} {
  error "floorplan: expected 18 line buffer banks, found [dict size $banks]"
}

# Bank b holds line bits 64b+63 to 64b, and a line is four sectors of 288
# bits, so banks b and b+9 hold the same sector bits of sectors p and p+2.
# They form a pair, and the pairs are ordered by the first sector bit of
# bank b, falling from west to east as the slices' sector pins do. The four
# banks that take one sector bit then lie in neighbouring pairs, and each
# sector bit runs to one place in the band instead of across it.
set pairs [lsort -integer -decreasing -index 0 [lmap first {0 1 2 3 4 5 6 7 8} {
  list [expr {(64 * $first) % 288}] $first [expr {$first + 9}]
}]]
set position 0
foreach pair_banks $pairs {
  foreach index [lrange $pair_banks 1 2] {
    set inst   [dict get $banks $index]
    set pair   [expr {$position / 2}]
    set side   [expr {$position % 2}]
    set pair_x [snap_down [expr {$bank_left + $pair * $pair_pitch + ($pair_pitch - 2 * $bank_width) / 2}] $grid_x]
    set x      [expr {$pair_x + $side * $bank_width}]
    set orient [expr {$side ? "MY" : "R0"}]
    place_macro -macro_name [$inst getName] -location [list $x $bank_y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    incr position
  }
}

# ----------------------------------------------------------------------------
# Descriptor queue RAMs
# ----------------------------------------------------------------------------
# South end of the west column, pins facing each other across a 10 um gap,
# with the west edge left to the shared-memory input registers.
set rams [lsort -dictionary -index 0 [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $queue_master} continue
  list [$inst getName] $inst
}]]
if {[llength $rams] != 2} {
  error "floorplan: expected two descriptor queue RAMs, found [llength $rams]"
}
set ram_width 16.72
set ram_y     [snap_down $queue_y $grid_y]
set ram_x0    [snap_down $queue_x $grid_x]
set ram_x1    [snap_down [expr {$ram_x0 + $ram_width + $queue_gap}] $grid_x]
place_macro -macro_name [lindex $rams 0 0] -location [list $ram_x0 $ram_y] -orientation MY -exact
place_macro -macro_name [lindex $rams 1 0] -location [list $ram_x1 $ram_y] -orientation R0 -exact
foreach entry $rams { [lindex $entry 1] setPlacementStatus FIRM }

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# Channels are plain routing. The east strip stays empty for the moved
# write port and its register.
set vertical_channel [list [expr {$slice_x_west + $slice_width}] $slice_y_south \
                           $slice_x_east $slices_top]
set middle_channel   [list $slice_x_west [expr {$slice_y_south + $slice_height}] \
                           $slices_right $slice_y_north]
set south_channel    [list $slice_x_west 0 $slices_right $slice_y_south]
set east_strip_box   [list $slices_right $slice_y_north $die_width $slices_top]
# East of S3 no unit has logic. Cells there would only lengthen the routes
# to S1 and S3, which run through the channels, so that corner is kept empty
# as well.
set south_east_box [list $slices_right 0 $die_width $slice_y_north]
set keep_outs [list $vertical_channel $middle_channel $south_channel $east_strip_box $south_east_box]
foreach box $keep_outs {
  create_blockage -region $box
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------
# Rows are cut out of every keep-out, so that no tap or endcap lands there
# and no row is left without a tap; tapcell then cuts them around the macros.
proc cut_rows {box} {
  set block [ord::get_db_block]
  lassign [lmap value $box {um $value}] x1 y1 x2 y2
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] >= $y2 || [$row_box yMax] <= $y1} continue
    if {[$row_box xMin] >= $x2 || [$row_box xMax] <= $x1} continue
    set site   [$row getSite]
    set pitch  [$site getWidth]
    set name   [$row getName]
    set orient [$row getOrient]
    set row_x1 [$row_box xMin]
    set row_x2 [$row_box xMax]
    set row_y  [$row_box yMin]
    odb::dbRow_destroy $row
    set left_sites [expr {($x1 - $row_x1) / $pitch}]
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $row_x1 $row_y $orient HORIZONTAL $left_sites $pitch
    }
    set east_start [expr {$row_x1 + (($x2 - $row_x1 + $pitch - 1) / $pitch) * $pitch}]
    set right_sites [expr {($row_x2 - $east_start) / $pitch}]
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_start $row_y $orient HORIZONTAL $right_sites $pitch
    }
  }
}
foreach box $keep_outs {
  cut_rows $box
}

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
# The swap makes each flop anew, so it comes before the fence takes them.
scan_replace_flops $scan_exclude
scan_connect_enable scan_en

# ----------------------------------------------------------------------------
# Fabric port registers
# ----------------------------------------------------------------------------
# The registers at the fabric port (fab_valid, fab_addr, fab_data out and
# fab_credit in) are fenced into the north-east corner, under their pins. The fence leaves the band below it
# open, so that clock and repair buffers of these registers, which join no
# group, are legalized close by.
set fabric_box [list [expr {$die_width - $fabric_width}] [expr {$die_height - $fabric_depth}] \
                     $die_width $die_height]
set fabric_region [odb::dbRegion_create $block fabric_output]
lassign [lmap value $fabric_box {um $value}] x1 y1 x2 y2
odb::dbBox_create $fabric_region $x1 $y1 $x2 $y2
$fabric_region setRegionType EXCLUSIVE
set fabric_group [odb::dbGroup_create $fabric_region fabric_output]

# Each output port's driver is followed back, and each input port's load
# forward, through buffers and inverters to its register.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}
proc single_pin {inst direction} {
  set pins [lmap iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {$direction eq "input" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
    set iterm
  }]
  return [expr {[llength $pins] == 1 ? [lindex $pins 0] : "NULL"}]
}
proc port_register {port} {
  set net [$port getNet]
  if {[$port getIoType] eq "OUTPUT"} {
    set inst [net_driver $net]
    while {$inst ne "NULL" && ![[$inst getMaster] isSequential]} {
      set input [single_pin $inst input]
      set inst [expr {$input eq "NULL" ? "NULL" : [net_driver [$input getNet]]}]
    }
    return $inst
  }
  set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; $iterm getInst }]
  while {[llength $loads] == 1 && ![[[lindex $loads 0] getMaster] isSequential]} {
    set output [single_pin [lindex $loads 0] output]
    if {$output eq "NULL"} { return NULL }
    set loads [lmap iterm [[$output getNet] getITerms] { if {![$iterm isInputSignal]} continue; $iterm getInst }]
  }
  return [expr {[llength $loads] == 1 ? [lindex $loads 0] : "NULL"}]
}
set fabric_registers 0
foreach port [$block getBTerms] {
  if {![string match fab_* [$port getName]]} continue
  set inst [port_register $port]
  if {$inst eq "NULL" || [$inst getGroup] ne "NULL"} continue
  $fabric_group addInst $inst
  incr fabric_registers
}

# The gate that merges a fenced register's synchronous reset into its D pin
# joins the fence too, where it drives nothing else. Left free, it was
# placed beside the reset synchronizer, 300 um away (run top-s3f).
set fabric_gates 0
foreach inst [$fabric_group getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  set data [$inst findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} continue
  set gate [net_driver [$data getNet]]
  if {$gate eq "NULL" || [[$gate getMaster] isSequential] || [$gate getGroup] ne "NULL"} continue
  if {[llength [lmap iterm [[$data getNet] getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]] != 1} continue
  if {[single_pin $gate output] eq "NULL"} continue
  $fabric_group addInst $gate
  incr fabric_gates
}
puts "floorplan: $fabric_registers fabric port registers and $fabric_gates of their D gates fenced"

# ----------------------------------------------------------------------------
# Channel mouth registers
# ----------------------------------------------------------------------------
# The top's registers that drive the west-edge pins of S1 and S3 are fenced
# at the west end of the channel that leads to each, so that the unbuffered
# channel route starts at the register (run top-s3b). A register, inverter or
# buffer joins the fence only if it serves that one pin. The registers that
# take the slices' outputs stay free, because each feeds the shared-memory
# address registers of every bank group along the whole west edge (run
# top-s3c).
proc functional_loads {net} {
  lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] in {SI SE}} continue
    set iterm
  }
}
proc pin_cells {iterm} {
  set cells {}
  set net [$iterm getNet]
  while {[llength [functional_loads $net]] == 1} {
    set inst [net_driver $net]
    if {$inst eq "NULL" || [$inst getMaster] eq [[$iterm getInst] getMaster]} break
    lappend cells $inst
    if {[[$inst getMaster] isSequential]} { return $cells }
    set input [single_pin $inst input]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return {}
}

set mouth_boxes [dict create \
  u_slice1 [list [expr {$slice_x_west - $channel_mouth_width}] \
                 [expr {($slice_y_south + $slice_height + $slice_y_north) / 2 - $channel_mouth_height / 2}] \
                 $slice_x_west \
                 [expr {($slice_y_south + $slice_height + $slice_y_north) / 2 + $channel_mouth_height / 2}]] \
  u_slice3 [list [expr {$slice_x_west - $south_mouth_width}] 0 \
                 $slice_x_west $south_mouth_height]]
dict for {slice_name box} $mouth_boxes {
  set region [odb::dbRegion_create $block channel_$slice_name]
  lassign [lmap value $box {um $value}] x1 y1 x2 y2
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region channel_$slice_name]
  set fenced 0
  foreach iterm [[$block findInst $slice_name] getITerms] {
    if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} continue
    set pin_name [[$iterm getMTerm] getName]
    if {![llength [lmap pattern $channel_pins { if {![string match $pattern $pin_name]} continue; set pattern }]]} continue
    foreach inst [pin_cells $iterm] {
      if {[$inst getGroup] ne "NULL"} continue
      $group addInst $inst
      incr fenced
    }
  }
  puts "floorplan: $fenced cells fenced at the channel mouth of $slice_name"
}

# ----------------------------------------------------------------------------
# Power grid and pins
# ----------------------------------------------------------------------------
source $::env(LEVEL_DIR)/grid.tcl
source $::env(LEVEL_DIR)/pins.tcl
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
set out $::env(STAGE_DIR)
write_db  $out/floorplan.odb
write_def $out/floorplan.def
report_design_area > $out/area.txt
