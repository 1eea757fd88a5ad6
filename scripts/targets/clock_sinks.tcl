# ============================================================================
# clock_sinks.tcl : sinks of a clock tree and their classes
# ============================================================================

# Every edge-triggered flop of the clock, and every clock pin of every
# memory. The registers of a memory name only one of its clock pins, so the
# memories' pins are taken from the cells. Returns a dict of name and pin.
proc clock_sinks {clock} {
  set sinks [dict create]
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
  }
  foreach memory [get_cells -quiet -hierarchical -filter "ref_name == fakeregfile_64x64 || ref_name == fakeram7_128x64"] {
    foreach pin [get_pins -of_objects $memory -filter "direction == input"] {
      if {[get_property $pin is_clock]} { dict set sinks [get_full_name $pin] $pin }
    }
  }
  return $sinks
}

# Class of a sink: its level (top or the slice copy) and its kind. Inside a
# slice read alone the level is left out.
proc sink_class {name master design} {
  set level top
  regexp {^(u_slice[0-3])/} $name -> level
  switch -- $master {
    fakeram7_128x64   { set kind queue_rams }
    fakeregfile_64x64 { set kind [expr {$design eq "tsu_top" && $level eq "top" ? "line_buffer_banks" : "staging_banks"}] }
    default           { set kind flops }
  }
  if {$design ne "tsu_top"} { return $kind }
  return ${level}_$kind
}

# Arrival of the rising edge at a sink, the middle of early and late, with
# both; empty where the clock does not reach it
proc sink_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} { return {} }
  list [expr {($early + $late) / 2.0}] $early $late
}
