# ============================================================================
# channel_drivers.tcl : unbuffered channel routes to the far slices
# ============================================================================
# S1 and S3 are reached through the middle and south channels, where no cell
# may stand. Repair buffers for those routes were legalized round the
# channels, into the north band (run top-s3a), so each west-edge pin of the
# two slices gets one strong cell in the fence at its channel's mouth, and
# the wire between that cell and the pin is kept from repair. Their scan
# pins, at the west end of their south edges, get one too: driven by the
# chains' last flops, they saw up to 458 ps of transition (run top-r16).
set channel_block [ord::get_db_block]
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}
proc functional_loads {net} {
  lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] in {SI SE}} continue
    set iterm
  }
}
proc slice_box {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "channel_drivers: no instance $name"
  }
  set box [$inst getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}
lassign [slice_box u_slice0] s0_x1 s0_y1
lassign [slice_box u_slice2] s2_x1 s2_y1 s2_x2 s2_y2
set channel_mouth [dict create \
  u_slice1 [list [expr {$s0_x1 - $channel_mouth_setback}] [expr {($s2_y2 + $s0_y1) / 2}]] \
  u_slice3 [list [expr {$s2_x1 - $channel_mouth_setback}] [expr {$s2_y1 / 2}]]]

set channel_nets {}
set channel_layer_nets {}
dict for {slice_name mouth} $channel_mouth {
  set slice [$channel_block findInst $slice_name]
  foreach iterm [$slice getITerms] {
    if {[$iterm getNet] eq "NULL"} continue
    set pin_name [[$iterm getMTerm] getName]
    set matched 0
    foreach pattern $channel_driven_pins {
      if {[string match $pattern $pin_name]} { set matched 1 }
    }
    if {!$matched} continue

    set pin         [get_pins $slice_name/$pin_name]
    set net         [get_nets -of_objects $pin]
    set buffer_name channel_[string map {/ _ [ _ ] _} $slice_name/$pin_name]
    if {[$iterm isInputSignal]} {
      set loads $pin
    } else {
      set loads [get_pins -of_objects $net -filter "direction == input"]
      if {[llength $loads] == 0} continue
    }
    insert_buffer -buffer_cell $channel_driver -net $net -load_pins $loads \
      -location $mouth -buffer_name $buffer_name -net_name ${buffer_name}_net
    set wire [$iterm getNet]
    if {[$iterm isInputSignal]} {
      set buffer [net_driver $wire]
    } else {
      set buffer [[lindex [functional_loads $wire] 0] getInst]
    }
    [$channel_block findGroup channel_$slice_name] addInst $buffer
    set_dont_touch [get_cells [$buffer getName]]
    lappend channel_nets [$wire getName]
    foreach pattern $channel_layer_pins {
      if {[string match $pattern $pin_name]} { lappend channel_layer_nets [$wire getName] }
    }
  }
}
foreach name $channel_nets {
  set_dont_touch [get_nets $name]
}

# The request wires keep to the upper layers, whose resistance is about half
# that of M2 and M3, where the router has a command for it. Those layers
# hold only about 420 tracks across a channel, so the other wires keep the
# whole stack (run top-r15). Holding the return wires to the upper half of
# the read pins as well pushed others onto detours, up to 591 ps of
# transition (run top-r20).
set ::channel_nets $channel_layer_nets
run_hook channel_routing
puts "channel_drivers: [llength $channel_nets] slice pins driven from the channel mouths"
