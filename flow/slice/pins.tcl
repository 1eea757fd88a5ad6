# ============================================================================
# pins.tcl : slice pin sides
# ============================================================================
proc port_names {patterns} {
  lmap port [get_ports $patterns] { get_full_name $port }
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set edge_width  [expr {double([[$block getDieArea] xMax]) / $dbu}]
set edge_height [expr {double([[$block getDieArea] yMax]) / $dbu}]
set middle      [expr {$edge_width / 2}]

# Pins reach well into the slice, so that the top's wire lands at the outer
# end, clear of the slice's own wire to the pin at the inner end, which the
# abstract shows as an obstruction (run top-r16).
set_pin_length -hor_length $pin_length -ver_length $pin_length

# Tile handshake at the south end of the west edge, under the top's
# descriptor queue, then read requests and return data. S1 and S3 are
# reached from channels below their south-west corners, so the read pins
# stand low on the edge, the requests lowest: at 95 um up the edge the
# request wires reached 470 ps of transition (run top-r16), and at 66 um
# the return wires 354 ps (run top-r17). At two M4 tracks apart the 424
# read pins need 41 um of edge.
set tile_end    [expr {0.07 * $edge_height}]
set request_end [expr {0.20 * $edge_height}]
set read_end    [expr {0.60 * $edge_height}]
set_io_pin_constraint -region "left:2-$tile_end" -pin_names [port_names {rst_n tile_*}]
set_io_pin_constraint -region "left:$tile_end-$request_end" -pin_names [port_names {rdq_*}]
set_io_pin_constraint -region "left:$request_end-$read_end" -pin_names [port_names {rdd_*}]

# Sectors and the pause on the middle of the north edge. The top's bank
# pairs are ordered to meet them there; left free, the pins followed the
# slice's placement to the east end and the sector wires crowded the middle
# channel (run top-r24).
set_io_pin_constraint -region "top:30-80" -pin_names [port_names {sec_*}]

# Clock in the middle of the south edge. Scan at its west end, where the
# top's channel drivers stand nearest.
set_io_pin_constraint -region "bottom:[expr {$middle - 1}]-[expr {$middle + 1}]" -pin_names [port_names {clk}]
set_io_pin_constraint -region "bottom:2-14" -pin_names [port_names {scan_*}]
