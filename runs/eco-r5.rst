=====================================================================
Run eco-r5: the clock tree locked through the route stage
=====================================================================

1 Cause and change
==================

Run eco-r4 passed every slack item of the revision at sign-off but failed
its frozen check on one clock buffer, ``clkbuf_leaf_3__021813_``, which
the route stage's routed repair had moved one site (0.054 um) east of the
base's place (record of run eco-r4, section 6). That repair legalizes its
new and resized cells with every placed cell free to move.

The route stage (eco/route.tcl, commit 95537e3) now locks every cell that
drives a clock net, 1,357 cells, before the first detailed route, and
places them again before the database is written. Nothing else changed:
run eco-r5 is run eco-r4's flow, pins, budgets, margins and pad trade
(record of run eco-r4, sections 2 to 4) with that lock.

2 Figures
=========

Table 1 gives the stages by the layout tool (setup at SS with the budget
as sign-off reads it, less the 20 ps margin before the final stage; hold
at SS and FF), from the release run of commit b5b3995. They equal run
eco-r4's.

.. table:: Table 1. Run eco-r5 on the base of run top-r31

   ==============  ========  =========  =========  ======  ==============
   Stage           WNS (ps)  TNS (ps)   Hold (ps)  Cells   Router
   ==============  ========  =========  =========  ======  ==============
   global route    -25.3     -34.6      +13.6      97,007
   route           -6.7      -27.2      +10.0      97,024  0 markers
   final           +4.1      0.0        +10.1      97,024  0 markers
   ==============  ========  =========  =========  ======  ==============

The route stage's pad trade gave 926 pads for faster cells on 1,054
shared-memory endpoints; the hold floor refused 149 steps. The clock
buffer ``clkbuf_leaf_3__021813_`` stands at the base's place. The work
build of commit 95537e3 wrote the same final DEF, netlist and SPEF
(equal checksums) as the release run.
The base's 94,757 instances: 2,267 added, 2,967 moved, none removed,
5.52% against 12% (``make check-eco-disturbed`` in the clean-clone CI
run of commit b5b3995); none of the slices'; 5,044 resized, which the
count leaves out as before.

3 Release run of commit b5b3995
===============================

``make signoff SIGNOFF_RECORD=1`` in a fresh clone of commit b5b3995,
its build folder empty, took 166 minutes (07:41 to 10:27) beside a
clean-clone CI run of the same commit, which passed all 17 steps in 65
minutes. It rebuilt the slice and the top byte-identical to release 1.0
(the same checksums of the top's closure and final DEF) and the revision
with the figures of Table 1. All 24 steps passed
(runs/signoff/make_signoff_verdicts.txt):

* ``tsu_slice``, run slice-r19: ``SIGNOFF PASS``, 27 checks passed.
* ``tsu_top``, run top-r31: ``SIGNOFF PASS``, 28 checks passed.
* ``tsu_top_eco``, run eco-r5: ``SIGNOFF PASS``, 29 checks passed
  (runs/signoff/tsu_top_eco.txt). Frozen passed all 7 items, the clock
  tree among them with 0 changes. Slack passed all 36 items: setup
  +11.8 ps at SS (a bank's read data to ``read_data_high[33]``), the
  fabric outputs +21.1 ps under their 55% budget (``fab_data[514]``),
  hold +3.7 ps (FF, ``shift``, ``fab_data_q[160]`` to the scan input of
  ``fab_data_q[1049]``) and +8.5 ps (FF, ``func``,
  ``smem_rdata[940]``). Port skew 29.0 ps against 33.3 ps, clock pin
  transition 54.5 ps against 60 ps, static drop 1.725% and 1.502%
  against 2.0%, DRC, LVS, the router check, equivalence, the constraint
  audit and all 22 gate-level runs passed; 750.8 mW on the workload at
  TT.
* Every project check of the base passed, among them flat timing (setup
  +6.6 ps, hold +8.6 ps at the least), the unit's clock skew and
  insertion, and the base's IR and idle power (11.68%). These checks read
  the base only, not the revision. On the revision's own final layout (a
  build of commit 7d95352, whose base reproduced this run's figures), flat timing
  gives -2.9 ps of setup at SS in ``func`` on 11 shared-memory inputs
  (``smem_rdata[337]`` the worst), while its clock skew (93.1 ps at SS,
  60.2 ps at FF), insertion (597.0 ps), scan shift through all 80 chains,
  four-state netlist run and SLVT share (6.78%) pass.

The lock check is not applicable in a clone without the shared lock
beside it, at each level.

4 After the release run
=======================

* ``make check-ir-eco NO_FLOW=1`` in the release clone: the unit's drop
  with the revision's top, 2.287% on VDD and 2.018% on VSS, within 3%.
* ``make check-idle-power POWER_REVISION=eco`` on the work build of
  commit 95537e3, whose final netlist, DEF and SPEF have the same
  checksums as the release run's: idle standard-cell power 11.88% of
  sustained (201.99 mW sustained, 23.99 mW idle), the same as run
  eco-r4's to 0.01 mW. ``make signoff`` measures the base only.
* ``make handoff`` in the release clone (17 minutes): the three folders
  read back. The ECO folder's worst ``clk`` slack by the flow's own
  extraction is +4.2 ps of setup at SS and +4.2 ps of hold at FF in
  ``shift`` (doc/integration.rst, Table 7); the slice and base folders
  read as in release 1.0.
