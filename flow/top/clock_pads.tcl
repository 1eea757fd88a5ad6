# ============================================================================
# clock_pads.tcl : a slice branch's latency, wires and pad buffers
# ============================================================================
# Sourced by the tree's stage (clock_balance.tcl) and the closure stage.
# Pad names go on from the highest that the database holds, so that a later
# stage adds pads beside those of the tree's stage.

# Buffers in a row ahead of the instance's input, placed beside it
proc pad_ahead {inst count} {
  set block [ord::get_db_block]
  set input [$inst findITerm A]
  set net [$input getNet]
  lassign [$inst getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set name [$inst getName]_pad[incr ::clock_pads]
    while {[$block findInst $name] ne "NULL"} { set name [$inst getName]_pad[incr ::clock_pads] }
    set pad [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_pad_cell] $name]
    set out [odb::dbNet_create $block ${name}_net]
    $out setSigType CLOCK
    [$pad findITerm A] connect $net
    [$pad findITerm Y] connect $out
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    set net $out
  }
  $input disconnect
  $input connect $net
}

# Takes out up to count pad buffers next to the instance's input, and
# returns the net that then feeds it, whose wire is to be routed again
proc pad_remove {inst count} {
  set block [ord::get_db_block]
  set input [$inst findITerm A]
  for {set index 0} {$index < $count} {incr index} {
    set net [$input getNet]
    set pad NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {[[$driver getMaster] getName] eq $::clock_pad_cell && [string match [$inst getName]_pad* [$driver getName]]} {
        set pad $driver
      }
    }
    if {$pad eq "NULL"} break
    if {[llength [$net getITerms]] != 2} { error "clock: [$net getName] feeds more than [$inst getName]" }
    set upstream [[$pad findITerm A] getNet]
    $input disconnect
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $net
    $input connect $upstream
  }
  return [[$input getNet] getName]
}


# Mean of the early and late arrival of the rising clock edge at a pin, slow
if {[info commands rise_arrival] eq ""} {
  proc rise_arrival {pin} {
    with_output_to_variable text { report_arrival -scene slow $pin }
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
    return [expr {($early + $late) / 2}]
  }
}

# The slow view's max_clock_tree_path table of the rising edge, as pairs of
# the transition at the clk pin and the slice's insertion delay
proc view_insertion_table {view_file} {
  set channel [open $view_file]
  set text [read $channel]
  close $channel
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(([^)]*)\) \{\s*values\("([^"]*)"} $text -> template values]} {
    return ""
  }
  set pattern [string map [list TEMPLATE $template] \
    {lu_table_template\(TEMPLATE\) \{\s*variable_1 : input_net_transition;\s*index_1\("([^"]*)"}]
  if {![regexp $pattern $text -> index]} { return "" }
  set pairs {}
  foreach slew [split $index ,] delay [split $values ,] { lappend pairs [list $slew $delay] }
  return $pairs
}

# Insertion delay at a transition, between the table's entries
proc view_insertion {table slew} {
  lassign [lindex $table 0] last_slew last_delay
  if {$slew <= $last_slew} { return $last_delay }
  foreach pair [lrange $table 1 end] {
    lassign $pair table_slew delay
    if {$slew <= $table_slew} {
      return [expr {$last_delay + ($delay - $last_delay) * ($slew - $last_slew) / ($table_slew - $last_slew)}]
    }
    lassign $pair last_slew last_delay
  }
  return $last_delay
}

# A slice's latency at the slow corner: the arrival at its clk pin and its
# view's insertion delay at the pin's transition. The slice's tree starts
# from that transition: on run top-r34 one BUFx12 drove S1's pin over 170 um
# of channel, and its flops came 60 ps later in the unit's flat timing than
# the balance had reckoned with the table's middle entry.
proc slice_latency {iterm} {
  if {![info exists ::slice_insertion_table]} {
    set ::slice_insertion_table [view_insertion_table [file rootname $::env(SLICE_LEF)]_slow.lib]
    if {![llength $::slice_insertion_table]} { error "clock: no max_clock_tree_path in the slice's slow view" }
  }
  set pin [sta::db_to_sta_pin $iterm]
  set arrival [rise_arrival $pin]
  if {$arrival eq ""} { error "clock: no clock arrival at [get_full_name $pin]" }
  set slew [get_property $pin slew_max_rise]
  return [list [expr {$arrival + [view_insertion $::slice_insertion_table $slew]}] $arrival $slew]
}

# The sector registers sit behind the combiner's clock gate, about 40 ps
# after the top's mean. Balanced to the mean, every slice launched its
# sectors that much ahead of their capture, which took a hold buffer on
# nearly every sector bit at the fast corner.
proc sector_registers {slice_name} {
  if {![regexp {(\d+)\D*$} $slice_name -> index]} { error "clock: no slice index in $slice_name" }
  set pattern [string map [list INDEX $index] {g_assembly\\?\[INDEX\\?\]\.u_assembly\.sector_data}]
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp $pattern [$inst getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL"} { lappend pins [sta::db_to_sta_pin $clock_pin] }
  }
  if {![llength $pins]} { error "clock: no sector registers of $slice_name" }
  return $pins
}

proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [rise_arrival $pin]
    if {$arrival eq ""} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {!$count} { error "clock: no clock arrival at the sector registers" }
  return [expr {$sum / $count}]
}

# The wire from each branch's driver to the slice's clk pin keeps to the
# upper layers, whose resistance is the lowest. Its layers are given again
# in each stage that routes.
proc slice_branch_routing {} {
  set block [ord::get_db_block]
  set nets {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::slice_master} continue
    set net [[$inst findITerm clk] getNet]
    if {$net eq "NULL"} { error "clock: [$inst getName] has no clock net" }
    lappend nets [$net getName]
  }
  set ::channel_layers $::clock_branch_layers
  set ::channel_nets $nets
  run_hook channel_routing
  return $nets
}
