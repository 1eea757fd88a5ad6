=====================================================================
Run eco-r4: packed pins, the output budget as sign-off reads it
=====================================================================

1 Cause
=======

Run eco-r3 on the base of run top-r31 missed sign-off's slack check by
6.8 ps on 5 fabric outputs and by 0.3 ps on one shared-memory input
(record of run eco-r3, section 7). Its reports gave three causes:

* The pins spread evenly over the northern 60% of the east edge, from
  y 125.0 to 305.5 um, one each 0.151 um. The lowest pins lay up to
  254 um of routed wire from the north-east drivers (mean 171 um over the
  1,195 fabric nets), and the order of the pins followed only the
  registers' x.
* The layout tool's timer read the fabric outputs 28 to 49 ps below
  sign-off, which the stages covered with a fixed relief of 28 ps.
* The revision's own hold repair padded shared-memory inputs whose budget
  it tightens, and its stage did not trade pads as the base's closure
  stage does.

2 Changes
=========

* Pins (eco/move.tcl). The pins fill the edge from its north end down,
  one each 0.100 um, alternating between M4 and M6 (0.200 um a layer),
  from y 186.0 to 305.5 um. Each pin goes to the port that loses least by
  it: a port's slack after the move is estimated from its slack in the
  base less the delay of the longer wire (a L + b L^2 on the Manhattan
  length from its register, fitted to the worst port of run eco-r3), and
  going up from the lowest pin each pin takes the port whose estimate
  there is the largest.
* Output budget (eco/tsu_top_eco.sdc, eco/move.tcl, eco/eco.mk). The move
  stage measures the late clock arrival at SS of the reference register
  that the constraints pick, on the base's extracted clock tree, which the
  revision does not change (``u_descriptor_queue.stage_data[74]``: 494.7 ps
  early, 568.7 ps late). The ECO's stages give the fabric outputs' budget
  as a delay from the clock's ideal edge less that arrival, as sign-off
  counts it. The fixed relief is gone. The move and route stages' repairs
  aim 20 ps above that budget (``ECO_OUTPUT_MARGIN``); the final stage
  reads it as sign-off does.
* Pad trade (eco/route.tcl, flow/top/pad_trim.tcl). After the routed
  repair, the base's closure-stage trade runs on the shared-memory inputs,
  with the base's window (15 ps) and a hold floor of 15 ps at FF, 5 ps
  above the repair's margin where the base keeps 10 (trials 6 and 7
  below). The script now skips held cells and, where
  ``pad_trim_starts`` is set, paths from other ports. The fabric input
  keeps its pads (run eco-r3, section 5). The base's closure stage,
  rebuilt with the changed script, wrote a byte-identical ``close.def``
  and the same trade log (126 pads on 130 endpoints).

3 Correlation of the output budget
==================================

Both timers take the budget from ``at_mean_arrival``, which adds a
``-reference_pin``: a register near the mean clock arrival. Read back on
the final database of run eco-r3, with its own extraction at SS, the
layout tool's reference on ``fab_data[914]`` arrives at 497.5 ps early and
570.0 ps late, and its check takes the early arrival plus 23.1 ps of
reconvergence credit shared with the launch clock: 520.6 ps. Sign-off's
check takes the late arrival of its reference, 581.7 ps, with no credit.
The layout tool thus read that output 51 ps below sign-off (-58.0 against
-6.8 ps), and the gap varies with the credit, 28 to 49 ps over the
revision's outputs. No setting of the timer makes it take the late
arrival for a reference pin, so the ECO's stages give the budget as a
number instead (section 2). Read so on the same database, the layout tool
gave -9.1 ps on ``fab_data[914]`` and 11 outputs short, against sign-off's
-6.8 ps and 5.

Read as sign-off reads it, the budget alone was not enough for the
repair: with no margin (trial 4 below) the move stage's repair read the
outputs within 3.6 ps at global routing and left a fabric register at
``SDFHx2`` (140 ps from clock to output), and the routed wires then read
-38.6 ps. Global routing reads the port wires shorter than the router
lays them, so the repairs before the final stage aim 20 ps above the
budget.

4 Trials
========

All trials start from the base of run top-r31. Table 1 gives the layout
tool's setup at SS (WNS and TNS, ps); the worst paths at global route are
a held internal path (``read_data_low[52]``, -25 ps, which sign-off
passes), so the fabric outputs' worst is given beside it.

.. table:: Table 1. Trials

   ==  ============================================  ====================  =================  =================================
   #   Setting                                       Global route          Route / final      Sign-off slack (``--only slack``)
   ==  ============================================  ====================  =================  =================================
   0   run eco-r3: spread at 0.151 um, relief 28     -24.8 / -180;         -26.2 / -26.3      -6.8 ps, 5 outputs; -0.3 ps
                                                     outputs -19.5
   1   pins at 0.080 um, relief 28                   -24.7 / -125;         not routed
                                                     outputs -14.6
   2   pins at 0.100 um, relief 28, trade 15 ps      -25.0 / -29;          -6.5 / (1)         pass: setup +5.0, outputs
                                                     outputs met                              +10.4, hold FF +8.7 / +6.2
   3   pins at 0.120 um, relief 28, trade 15 ps      -24.8 / -35;          -15.7 / not run
                                                     outputs met
   4   pins at 0.100 um, late reading, no margin,    -25.4 / -36;          -38.2 / -38.6
       trade 8 ps                                    outputs -3.6
   5   the same with a margin of 20 ps               -25.3 / -35;          -6.7 / -1.9        pass: setup +2.9, outputs
                                                     outputs met                              +22.3, hold FF +8.1 / +3.7
   6   the same with the trade's window at 15 ps     as 5                  -8.4 / -1.5
   7   the same with the trade's floor at 15 ps      as 5                  -6.7 / +4.1        pass: setup +11.8, outputs
       (kept)                                                                                 +21.1, hold FF +8.0 / +3.7
   ==  ============================================  ====================  =================  =================================

In the last column, "pass" means every slack item passed at every
corner and mode, in a run of sign-off's slack check alone with its own
``--out``; the check then asked for the pending row to be removed, which
this run's commit does. Hold is given at FF in ``func`` and in ``shift``.

(1) Read by a session of its own with the late reading on its own
extraction: fabric outputs +17.1 ps at the least, no output short, worst
endpoint +2.5 ps.

* Trials 1 to 3 spread the pins downward from the north end at three
  pitches. At 0.080 um the densest bus detoured at the pins and global
  routing read outputs 14.6 ps short; at 0.120 um the lowest pins, at
  y 162 um, gave -15.7 ps after the route. At 0.100 um global routing
  left 1,852 gcell edges over the adjusted capacity by 2,597 tracks, all
  with free tracks (run eco-r3: 2,259 edges by 3,259), and the router
  ended with 0 markers.
* Trial 2 passed sign-off's slack check in a folder of its own (its
  final stage and stream merge run by hand on its routed database), 5.39%
  of the top's instances disturbed. Trials 4 and 5 replaced the relief
  by the late reading (section 3). Trial 5 passed sign-off's slack check
  too (5.48% disturbed), but its final stage read two shared-memory
  inputs 1.9 and 1.5 ps short that sign-off passed, and the CI's stage
  slack gate reads that figure. Its trade had an 8 ps window and changed
  450 pads. With the base's window of 15 ps (trial 6) it changed 663 and
  refused 604 steps at the floor of 20 ps, and the final stage still read
  ``west_data[63]`` 1.5 ps short: its two ``HB3`` pads (88 ps each) read
  18.3 ps of hold at FF after a step. The two timers' hold at FF on these
  inputs came within 2 ps in trial 5 (the layout tool's worst 10.0 ps,
  sign-off's 8.1 ps on ``smem_rdata[940]``), so trial 7 keeps 5 ps above
  the repair's margin: 926 pads changed on 1,054 endpoints, 149 steps
  refused, and the final stage reads +4.1 ps, TNS 0.
* What-ifs on the routed revision of run eco-r3, read with the late
  reading (``fab_data[914]`` at -9.1 ps; a session of its own, cells
  swapped with the wires kept):

  * register ``SDFHx4`` in SLVT (on the dont-use list): +34.2 ps on
    ``fab_data[914]`` (+43.3), the worst output then -5.5 ps;
  * the middle buffer ``BUFx3`` as ``BUFx4f``, ``BUFx6f`` or ``BUFx8``:
    -5.2, -0.4 and -6.7 ps;
  * the last driver ``BUFx16f`` as ``BUFx24`` or ``BUFx12f``: -12.8 and
    -7.9 ps; the first inverter ``INVx4`` as ``INVx3`` or ``INVx6``:
    -11.0 and -9.2 ps.

  The chain's VT was SLVT already, and no size gained more than 8.7 ps,
  against the register's SLVT twin. With the pins packed no output is
  short, so the register keeps its master and its place on the
  dont-use list; its VT was not tried at sign-off's frozen check.

5 Figures
=========

Table 2 gives the kept run's stages by the layout tool (setup at SS with
the budget as sign-off reads it, less the 20 ps margin before the final
stage; hold at SS and FF).

.. table:: Table 2. Run eco-r4 on the base of run top-r31

   ==============  ========  =========  =========  ======  ==============
   Stage           WNS (ps)  TNS (ps)   Hold (ps)  Cells   Router
   ==============  ========  =========  =========  ======  ==============
   global route    -25.3     -34.6      +13.6      97,007
   route           -6.7      -27.2      +10.0      97,024  0 markers
   final           +4.1      0.0        +10.1      97,024  0 markers
   ==============  ========  =========  =========  ======  ==============

The global route's worst is the held internal path of section 4. The
pins stand from y 186.05 to 305.47 um, 598 on M4 and 597 on M6. Routed,
the 1,195 fabric nets from their drivers to the pins average 140.8 um
(run eco-r3: 171.3 um) and the longest is 216.8 um (``fab_data[1114]``;
run eco-r3: 254.0 um, ``fab_data[971]``); the longest now fall on outputs
with slack to spare. Disturbed instances (``make check-eco-disturbed``):
2,267 added, 2,971 moved, none removed of the base's 94,757, 5.53%
against 12%; none of the slices'; 5,044 resized, which the count leaves
out as before.

6 Release run of commit 1d87518
===============================

``make signoff SIGNOFF_RECORD=1`` in a fresh clone of commit 1d87518,
its build folder empty, took 149 minutes (02:54 to 05:23) beside a
clean-clone CI run of the same commit, which passed all 17 steps in 64
minutes. It rebuilt the slice and the top byte-identical to release 1.0
(the same checksums of the top's closure and final DEF) and the
revision with the stage figures of Table 2 (the same final DEF, netlist
and SPEF checksums as the work build on which section 4's slack checks
ran). 23 of 24 steps passed (runs/signoff/make_signoff_verdicts.txt):

* ``tsu_slice``, run slice-r19: ``SIGNOFF PASS``, 27 checks passed.
* ``tsu_top``, run top-r31: ``SIGNOFF PASS``, 28 checks passed.
* ``tsu_top_eco``, run eco-r4: ``SIGNOFF FAIL``, 28 checks passed,
  frozen failed (runs/signoff/tsu_top_eco.txt). Slack passed every item:
  setup +11.8 ps at SS (a bank's read data to ``read_data_high[33]``),
  the fabric outputs +21.1 ps (``fab_data[514]``), hold +3.7 ps (FF,
  ``shift``) and +8.0 ps (FF, ``func``, ``smem_rdata[940]``). Port skew
  29.0 ps against 33.3 ps, clock pin transition 54.5 ps against 60 ps,
  static drop 1.725% and 1.502%, DRC, LVS, the router check,
  equivalence and all 22 gate-level runs passed; 750.8 mW on the
  workload at TT. The frozen check's clock tree item failed on one
  change: the clock buffer ``clkbuf_leaf_3__021813_`` of the return
  router's gated tree stood at x 2.646 um, one site (0.054 um) east of
  the base's 2.592 um.
* Every project check passed, among them flat timing, the unit's clock
  figures, IR and idle power of the base (11.68%).

Cause: the routed repair legalizes its new and resized cells with every
placed cell free to move, held cells among them; it moved that buffer,
beside the west edge where the revision's hold repair and pad trade
change the shared-memory inputs' cells. The move stage locks the base's
cells around its own legalization, but the routed repair is one command.
Fix (commit 95537e3): the route stage locks every cell that drives a
clock net (1,357 cells) before the first detailed route and places them
again before the database is written.

7 After the fix
===============

The work build of commit 95537e3 rebuilt the revision with the same
stage figures as Table 2 (final +4.1 ps, TNS 0, hold +10.1 ps, 97,024
cells, 0 markers); its route stage locked 1,357 clock tree cells, and
``clkbuf_leaf_3__021813_`` stands at the base's place. 2,267 cells added
and 2,967 moved, 5.52% of the top's instances (``make
check-eco-disturbed``). Sign-off's frozen check on it (``--only
frozen,slack`` with its own ``--out``) passed 7 of 7 items, the clock
tree among them; that run was stopped by the end of its shell before its
slack check reported, and a whole sign-off run of the revision was
stopped the same way. CI's ECO lane, ``make test-eco`` with ``NO_FLOW=1`` on the same build,
ran sign-off's placement, grid, slack, routing and macro groups: every
slack item passed, setup +11.8 ps at SS, the fabric outputs +21.1 ps
(``fab_data[514]``), hold +3.7 ps (FF, ``shift``) and +8.5 ps (FF,
``func``, ``smem_rdata[940]``). The early run, the stage slack (+4.1 ps), the disturbed count (5.52%)
with its fault and the equivalence of the revision's netlist passed too. A release run of the fixed
commit from a clean checkout has not been made.

The fixed flow's layout is run eco-r5, whose record gives the release
run of commit b5b3995 (release 1.1): ``SIGNOFF PASS``.
