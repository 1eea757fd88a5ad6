# ============================================================================
# route.tcl : detailed route and routed repair of the write-port move
# ============================================================================
set ::clock_tree_built 1
set eco_dir [file dirname [file normalize [info script]]]
source $::env(LEVEL_DIR)/../common/load.tcl
source $flow_common/report.tcl
if {[info exists ::env(ECO_HOOKS)] && $::env(ECO_HOOKS) ne ""} {
  source $::env(ECO_HOOKS)
}

set out   $::env(STAGE_DIR)
set block [ord::get_db_block]
set_routing_layers -signal $routing_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Clock tree locked
# ----------------------------------------------------------------------------
# The routed repair legalizes its new cells with every placed cell free to
# move, held ones too. In the release run of commit 1d87518 it moved one
# clock buffer by a site, which sign-off's frozen check failed. Every cell
# that drives a clock net is locked through this stage and placed again
# before the database is written.
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} continue
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend clock_cells $inst
  }
}
puts "eco: [llength $clock_cells] clock tree cells locked"
if {![llength $clock_cells]} {
  error "eco: no cell drives a clock net"
}

# ----------------------------------------------------------------------------
# Detailed routing and repair on extracted wires
# ----------------------------------------------------------------------------
# Only the nets that the move stage opened have lost their wires; the rest
# are loaded as they are. The cells and nets that it held stay held through
# the repair, so that it reaches only the moved port's paths and the
# shared-memory inputs.
#
# Each route stops after eco_droute_iterations or eco_droute_seconds. At
# 16 iterations and 480 s, while the base still kept markers at the slices'
# edges, the route of run eco-r3's first trial ended with 33 markers
# beside the fabric fence; the base of run top-r28 has none, so the router
# now has 64 iterations and 20 minutes to clear the revision's own.
set eco_droute_iterations 64
set eco_droute_seconds    1200
proc route_in_detail {report} {
  if {[info commands hook_eco_detailed_route] ne ""} {
    hook_eco_detailed_route $report
  } else {
    detailed_route -output_drc $report -droute_end_iter $::eco_droute_iterations
  }
}
route_in_detail $out/drc.rpt
# The constraints pick the port budgets' reference register by the clock
# arrivals, so the repair reads them again on the extracted wires, as the
# final stage and sign-off pick it. Read at load, before any wire, the
# reference took the inputs' hold repair elsewhere, and the final stage
# read -3.4 ps of hold on smem_rdata[919] (run eco-r9, first trial).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/route_first.spef
read_spef $out/route_first.spef
set ::SIGNOFF_MODE func
read_sdc $::env(SDC)
# This repair keeps eco_hold_extra more hold than the base's margin. The
# unit's flat timing takes the mean clock arrival over every register of
# the unit, the slices' among them, so its reference register for the
# port budgets is clocked earlier than the one that sign-off and this
# stage pick among the top's registers: on the shared-memory inputs it
# read hold at FF 12 to 15 ps below sign-off, and setup at SS 6 to 11 ps
# above. With the base's margin of 10 ps, the revision's repair left
# smem_rdata[1088] at +8.2 ps of hold by sign-off and -5.6 ps by the flat
# timing (run eco-r10), where its setup at SS read +48.6 ps. With 10 ps
# more, five inputs still missed by up to 2.6 ps in the flat timing, where
# a whole hold buffer would have cost more setup than they had
# (smem_rdata[918]); the pad raise below steps their pads. With 16 ps
# more, the repair's rounds made setup worse and were taken back (run
# eco-r11, trials 1 and 2).
set eco_hold_extra   10.0
set base_hold_margin $hold_margin
set hold_margin      [expr {$base_hold_margin + $eco_hold_extra}]
run_hook eco_routed_repair

# ----------------------------------------------------------------------------
# Pad trade
# ----------------------------------------------------------------------------
# The revision's own hold repair pads shared-memory inputs whose setup
# budget it tightens (smem_rdata[1189] carried one, 0.3 ps short at
# sign-off in run eco-r3). As in the base's closure stage, pads on paths
# under the window step down to faster cells while the hold through them
# at FF stays 10 ps above the repair's own margin; held cells keep their
# masters. Only the shared-memory inputs are traded. The changed cells are legalised alone and their nets routed
# again by the last detailed route below.
# The floor keeps 8 ps above the base's repair margin, where the base's
# closure stage keeps 10. On these inputs the two timers' hold at FF came
# within 2 ps on run eco-r4 (smem_rdata[940]: 10.0 ps here, 8.1 ps at
# sign-off), but on the layout of commit f56cf89 sign-off clocked the
# return router's branch 13.5 ps later at FF than this stage did, and with
# the floor 2 ps above the margin 50 inputs read up to 2.3 ps short of hold
# at sign-off (smem_rdata[903]: 12.4 ps here). At 8 ps the worst read
# +0.9 ps, and the shared-memory inputs' setup at sign-off stayed above
# +14 ps (run eco-r8). At 10 ps the trade had left two inputs up to 1.5 ps
# short of setup by the layout tool (run eco-r4, trial 6).
set pad_trim_hold_floor [expr {$base_hold_margin + 8.0}]
# The revision's hold repair also pads with BUFx4 (43 ps at SS on
# smem_rdata[817], which sign-off read at -3.7 ps where the final stage
# read +1.4 ps; run eco-r6), and those step down to BUFx2. The window
# aims 5 ps higher than the base's for that gap between the two timers.
# A BUFx2 pad then steps to its LVT and SLVT twins, which give up less
# hold at FF for the setup they return at SS than a smaller cell does
# (BUFx4 to BUFx2 costs about half a ps at FF for each ps at SS, RVT to
# LVT about 0.4): on these inputs the floor, not the window, stops the
# trade. On run eco-r6 it stopped smem_rdata[591] at +1.7 ps by the layout
# tool, and the unit's flat timing, whose input reference clock comes
# later than sign-off's, read -0.8 ps; the LVT step took it to +9.0 ps
# with 12.2 ps of hold left at FF (run eco-r7).
set pad_trim_extra {BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L
                    BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL}
set pad_trim_window 20.0
# The fabric input keeps its pads: without them the gate-level
# backpressure run failed (run eco-r3, section 5).
set pad_trim_starts {smem_*}
# The trade runs twice: after the first pass's cells are legalised and
# their nets routed globally, the hold at FF into some inputs reads more
# room than the pass saw (smem_rdata[448]: 17.4 ps through its last pad,
# 24.9 ps into its register, -7.8 ps of setup at sign-off; run eco-r6).
# A third pass steps up the pads of shared-memory inputs under a target
# above the trade's floor (eco/pad_raise.tcl): the flat timing reads their
# hold about 16 ps below this stage, and up to 20 ps below where the last
# detailed route lengthens the pads' wires, and sign-off their setup about
# 4 ps above. At the trade's floor two inputs stayed 1.5 ps short in the
# flat timing (smem_rdata[102], run eco-r11, trial 3).
set pad_raise_target      [expr {$pad_trim_hold_floor + 4.0}]
set pad_raise_setup_floor 3.0
foreach pad_trim_pass {1 2 raise} {
  global_route -start_incremental
  if {$pad_trim_pass eq "raise"} {
    source $eco_dir/pad_raise.tcl
  } else {
    source $::env(LEVEL_DIR)/pad_trim.tcl
    file rename -force $out/pad_trim.txt $out/pad_trim_$pad_trim_pass.txt
  }
  if {[llength $pad_trim_insts]} {
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] ne "PLACED"} continue
      if {[$inst getName] in $pad_trim_insts} continue
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    foreach name $pad_trim_insts {
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
      }
    }
  }
  global_route -end_incremental
}

# The repair's reroutes may put back cells and wires that touch the new
# ones (run eco-r1), so the router runs once more on the whole database,
# which leaves sound wires as they are, and writes the final markers.
route_in_detail $out/drc.rpt
check_antennas -report_file $out/antenna.rpt

# ----------------------------------------------------------------------------
# Release of the held cells and nets
# ----------------------------------------------------------------------------
set held [open $::env(ECO_HELD)]
set released 0
while {[gets $held line] >= 0} {
  lassign $line kind name
  set object [expr {$kind eq "cell" ? [$block findInst $name] : [$block findNet $name]}]
  if {$object eq "NULL"} continue
  $object setDoNotTouch 0
  incr released
}
close $held
puts "eco: $released cells and nets released"
foreach inst $clock_cells { $inst setPlacementStatus PLACED }

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db  $out/route.odb
write_def $out/route.def
report_stage $out route
source $::env(LEVEL_DIR)/paths.tcl
