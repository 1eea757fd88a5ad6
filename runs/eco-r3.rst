===========================================================
Run eco-r3: hold pads off the fabric input, budgets as read
===========================================================

1 Cause
=======

Run eco-r2 missed at sign-off by 9.5 ps on ``fab_credit`` and by 16.3 ps on
30 fabric outputs. Its reports showed two causes besides the wires:

* The input path held three hold pads (88 ps) that the base had put there
  when the pin stood beside its register; the wire from the east edge now
  gives that delay.
* The layout tool's timer counts an output budget from the reference
  register's early clock arrival, less the reconvergence credit, and
  sign-off from its late one. On the revision's outputs it read 28 to
  49 ps below sign-off (eco-r2, read back on its final database and
  parasitics), so its repair chased paths that sign-off passed and left
  the wrong ones.

2 Changes
=========

* eco/move.tcl removed the hold pads on the fabric inputs (7 cells on
  ``fab_credit``), and the hold repair put back what the new wire did not
  cover. This was taken back after the release run (section 5).
* The ECO's stages set ``ECO_OUTPUT_RELIEF`` to 28 ps, the least of the
  gaps above; eco/tsu_top_eco.sdc relaxes the fabric output budget by it
  in the layout tool only. Sign-off and the hand-off views read the budget
  as written.
* The router gets 64 iterations and 20 minutes a route (16 and 8 minutes
  before), now that the base keeps no marker at the slices' edges.

3 Trials
========

Table 1 gives the trials, all on the layout tool's timing with the relief.

.. table:: Table 1. Trials (setup at SS, ps)

   ================================================  ============  =========  =====================
   Trial                                             Global route  Final      Kept
   ================================================  ============  =========  =====================
   pads off, relief, 16 router iterations (top-r28)  -24.6         (stopped)  iterations raised
   and rows with rails and taps in the east strip    -24.0         not run    no
   and a repeater halfway along 823 port wires       -49.9         not run    no
   pads off, relief, 64 iterations (top-r28)         -24.6         -36.6      yes
   the same on the base of run top-r29               -24.8         -28.3      release run
   pads kept, base of run top-r30                    -25.1         -26.5      after the release run
   ================================================  ============  =========  =====================

* With 16 iterations the route ended with 33 markers beside the fabric
  fence, three of them shorts, which stopped the final extraction
  (RCX-0577); with 64 it ended clean.
* Rows in the strip: the move stage rebuilt the grid with 365 rows 8 um
  wide along the east edge from 121 to 219 um, each with a tap, and took
  the keep-out off them. The repair put no cell there; it sized and
  chained buffers beside the registers instead.
* Repeaters: a ``BUFx12f`` halfway along each port wire longer than
  150 um. On ``fab_data[902]`` the wire after the repeater still carried
  30.8 fF and the path arrived 15 ps later (845.6 against 830.7 ps), and
  the shared-memory inputs, whose reference register changed with the
  load, fell to -49.9 ps.

The kept trial on the base of run top-r28 was read by sign-off's timing
checks alone (``--only parasitics,corners,slack,electrical``): the
fabric input met its budget, 17 of 1,639 outputs missed by up to
13.54 ps (``fab_data[474]``), and one shared-memory input by 2.8 ps
(``smem_rdata[1173]``); hold, transition and capacitance passed.

4 Figures
=========

.. table:: Table 2. Run eco-r3 at SS, layout tool's timing with the relief

   ==============  ========  ==========  =========  ======  ==============
   Stage           WNS (ps)  TNS (ps)    Hold (ps)  Cells   DRC
   ==============  ========  ==========  =========  ======  ==============
   global route    -24.8     -207        +16.7      97,018
   route           -28.0     -2,085      +15.1      97,018  0 markers
   final           -28.3     -1,577      +15.1      97,018  0 markers
   ==============  ========  ==========  =========  ======  ==============

Disturbed instances (``make check-eco-disturbed``): 2,226 added, 2,743
moved, 7 removed of the base's 94,799, 5.24% against 12%; no slice
instance.

5 Sign-off
==========

The revision's whole run in the release run (``make signoff`` in a fresh
clone of commit 3cdb575, 36 minutes at 10 threads) passed 26 checks:
frozen (the clock tree, ports, logic and every pin but the ``fab_`` ones
as the base has them), equivalence, the router check, DRC, LVS, IR
(1.73% on VDD, 1.50% on VSS: the fabric drivers no longer set it, with
the base's M5 straps at 2.7 um), transition and capacitance. It missed:

* setup by 5.6 ps on one fabric output (``fab_data[652]``) and by 1.4 ps
  on 11 shared-memory inputs (``smem_rdata[1181]``), 5.7 ps in all; the
  fabric input met its budget;
* the base's clock miss (section 4 of run top-r29's record: the fabric
  credit register 75.1 ps after the mean, and a clock pin at 64.0 ps);
* the gate-level ``backpressure`` run: ``STATUS 0x001f0016 with credits
  withheld, expected 41 to 64 lines in the buffer``. The bench drives
  ``fab_credit`` 50 ps after the clock edge at the port; without the hold
  pads the new credit reached its register, clocked about 620 ps after
  that edge at SS, ahead of the edge that should have taken the old one.
  The RTL run and the equivalence pass, so this is the pads' removal, not
  the logic.

The pads' removal was taken back (eco/move.tcl). On the base of run
top-r30, whose closure stage moves that register to a leaf near the
mean, the revision keeps the pads (row eco-r3-on-top-r30 of runs.csv, the
layout tool's timing with the relief: -26.5 ps at the final stage; 5.34%
of the top's instances disturbed). Sign-off's timing checks alone
(``--only parasitics,corners,slack,electrical``) read the fabric input
within its budget, 5 fabric outputs short by up to 6.4 ps and 4
shared-memory inputs by up to 0.5 ps; transition and capacitance pass.
Its gate-level runs pass again, 22 of 22 (``--only gatesim``).

6 Whole run on the base of run top-r30
======================================

The release run of commit 5e0e1ba (``make signoff`` in a fresh clone, its
build folder empty) rebuilt the revision on the base of run top-r30 with
the same stage figures (final -26.5 ps with the relief, 96,984 cells) and
ran its whole sign-off in 73 minutes at 10 threads
(runs/signoff/tsu_top_eco.txt): ``SIGNOFF OPEN``, 28 checks passed, open
only on slack, whose row stands in signoff/pending:

* ``output_setup/func/SS``: -6.394 ps, ``fab_data_q[661]`` to
  ``fab_data[661]``, 5 of 1,639 fabric outputs, 14.2 ps in all;
* ``setup/func/SS``: -0.543 ps, ``smem_rdata[1077]`` to
  ``u_return_router.west_data[1077]``, 4 of 22,244 endpoints, 1.8 ps in
  all.

Frozen (0 changes to the clock tree, ports, logic, pins, pin order and
outline), equivalence, all 22 gate-level runs, clocks (port skew 30.1 ps
at SS), IR (1.725% on VDD, 1.502% on VSS), DRC, LVS and the router check
passed; hold +1.4 ps; 752.2 mW on the workload at TT. The disturbed
instances are 5.34% of the top's and none of the slices' (CI's
``check-eco-disturbed`` on the same build).

7 On the base of run top-r31, and a trial of wide port wires
============================================================

Rebuilt on the base of run top-r31 (``make eco-top``), whose closure stage
trades hold pads on setup-critical paths, the revision reads -26.3 ps
with the relief at the final stage (96,961 cells, 0 markers). Sign-off's
slack check alone (``--only slack``): 5 fabric outputs miss their 55%
budget by up to 6.8 ps (``fab_data[914]``), and one shared-memory input
its 50% budget by 0.3 ps (``smem_rdata[1189]``, was 4 by up to 0.5 ps);
hold +4.8 ps.

The worst fabric output at sign-off, ``fab_data_q[914]`` to
``fab_data[914]`` at SS: the register's clock arrives 14.6 ps after the
reference, clock to output 91 ps (``SDFHx4``), an ``INVx4``, a ``BUFx3``
and the ``BUFx16f`` under the north edge, 83 ps together, and 98 ps on
its 45.6 fF wire, about 215 um, mostly on M7, to the pin at y 140 um.
The shared-memory input ``smem_rdata[1189]`` carries two hold pads, one of
them new from the revision's own hold repair, with 31.7 ps of hold at FF
by the layout tool.

A trial, not kept (its script was a copy of eco/move.tcl and
eco/route.tcl in a scratch folder, not committed), on the same base:

* the 839 fabric output nets whose driver stands over 150 um from its pin
  got a rule of double width and double spacing on M4 to M7
  (``create_ndr``, ``assign_ndr``), to halve their resistance;
* after the routed repair, the closure stage's pad trade of run top-r31.

Global routing read the same -24.8 ps. The first detailed route stopped at
its 20-minute limit with 2 markers, and the routed wires read -91.2 ps
before the repair, against -26.2 ps without the rule: the wide nets, each
taking three tracks, went round one another. The repair's two rounds were
undone (-70.7 ps after the second). The pad trade then stopped on a held
cell (``ODB-0368``, ``hold86553``): in the revision every cell off the
open paths is held, and the trade's script does not skip them. The trial
ended there; neither part is in the flow.

The release run of commit 2ddfc56 (``make signoff`` in a fresh clone, its
build folder empty) rebuilt the revision on the base of run top-r31 with
the same stage figures (final -26.3 ps with the relief, 96,961 cells) and
ran its whole sign-off in 63 minutes at 10 threads
(runs/signoff/tsu_top_eco.txt): ``SIGNOFF OPEN``, 28 checks passed, open
only on slack, whose row stands in signoff/pending:

* ``output_setup/func/SS``: -6.763 ps, ``fab_data_q[914]`` to
  ``fab_data[914]``, 5 of 1,639 fabric outputs, 15.3 ps in all;
* ``setup/func/SS``: -0.345 ps, ``smem_rdata[1189]`` to
  ``u_return_router.west_data[1189]``, 1 of 22,244 endpoints.

Frozen (0 changes to the clock tree, ports, logic, pins, pin order and
outline), equivalence, all 22 gate-level runs, clocks (port skew 29.8 ps
at SS, clock pin transition 53.5 ps), IR (1.725% on VDD, 1.502% on VSS),
DRC, LVS and the router check passed; hold +4.8 ps; 752.3 mW on the
workload at TT. CI's ``check-eco-disturbed`` on the same commit: 5.32% of
the top's instances disturbed, none of the slices'.
