# ============================================================================
# clock_pads.tcl : pad buffers ahead of a clock branch's buffer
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

