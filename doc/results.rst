==========================================
Willowherb-TSU IR drop and idle power
==========================================

1 Design
========

Willowherb-TSU is built as one hardened slice, ``tsu_slice``, placed four
times in the top, ``tsu_top``. The static IR drop of a cell in a slice is the
top's drop at the slice's supply pins plus the slice's own drop, so the
specification shares the limit of 3% a rail as 1.0% inside a slice and 2.0%
at the top. Sign-off judges each level against its share. The unit's sum and
the idle standard-cell power are the project's own checks, and this document
gives their results with sign-off's figures for each level. Every figure
names the run that made it. Both revisions of the top are delivered, the base
and the write-port move (the ECO revision).

The IR figures and drop maps of the slice, the top and the ECO revision,
the unit's sums and the base's idle power come from the release run of
commit ef0d9ab (``make signoff`` in a fresh clone: runs slice-r22, top-r36
and eco-r11), which signed off every level and the ECO revision, the maps
drawn by the drop-map rule of ``make results`` on that run's reports. The
ECO revision's idle power comes from a work build of the same layouts.

2 Static IR drop
================

2.1 Method
----------

Sign-off's ir check solves the static drop of each supply net on the routed
database. The supply is ideal at the level's own pins, which are 57 M6
shapes a rail on the slice and 29 M7 shapes a rail on the top. The load is
the power of the testbench's workload run over its sustained window (483 to
1,548 ns) at TT and 0.7 V. Each 64x64 bank adds 2.0 mW and each 128x64 RAM
1.5 mW to its Liberty power, and at the top each slice counts with the
108.1 mW of its own run (run slice-r22). The bank power rests on their typical-only views
and on those added figures, so every drop in this section is an estimate.

The unit's drop on a rail is taken as the slice's worst plus the top's worst
(``make check-ir``). The top's worst is the largest drop over its whole
grid, the slices' pins included, so that sum bounds the drop at every cell
of a slice from above.

2.2 Figures
-----------

Table 1 gives sign-off's items ``drop/VDD`` and ``drop/VSS`` of each level.

.. table:: Table 1. Static drop per level and rail (estimates)

   =========  ==========  ====  ========  ======  =========  ===============================================  =======
   Level      Run         Rail  Drop (%)  (mV)    Limit (%)  Worst node (um)                                  Verdict
   =========  ==========  ====  ========  ======  =========  ===============================================  =======
   tsu_slice  slice-r22   VDD   0.457     3.20    1.0        output685 (67.45, 97.47)                         pass
   tsu_slice  slice-r22   VSS   0.467     3.27    1.0        output688 (64.58, 96.66)                         pass
   tsu_top    top-r36     VDD   1.707     12.0    2.0        u_slice0 (100.99, 171.43)                        pass
   tsu_top    top-r36     VSS   1.623     11.4    2.0        u_slice1 (212.24, 171.04)                        pass
   ECO top    eco-r11     VDD   1.707     12.0    2.0        u_slice0 (100.99, 171.43)                        pass
   ECO top    eco-r11     VSS   1.623     11.4    2.0        u_slice1 (212.24, 171.04)                        pass
   =========  ==========  ====  ========  ======  =========  ===============================================  =======

Table 2 gives the unit's sum of each rail.

.. table:: Table 2. Static drop of the unit (estimates)

   ========  ====  =========  =======  =======  =========  =====================
   Revision  Rail  Slice (%)  Top (%)  Sum (%)  Limit (%)  Check
   ========  ====  =========  =======  =======  =========  =====================
   base      VDD   0.457      1.707    2.164    3.0        check-ir, pass
   base      VSS   0.467      1.623    2.090    3.0        check-ir, pass
   ECO       VDD   0.457      1.707    2.164    3.0        check-ir-eco, pass
   ECO       VSS   0.467      1.623    2.090    3.0        check-ir-eco, pass
   ========  ====  =========  =======  =======  =========  =====================

The slice keeps within its share with 0.53 points to spare (run
slice-r22); its worst
cells are the ``sec_`` output buffers under the north edge. The top keeps
within its 2.0% share on both rails. In run top-r27 it read 2.06% at a
line-buffer bank of the north band, and the ECO revision of run eco-r2
2.86% at its fabric output drivers under the north edge, a row of them
between two M5 straps 5.4 um apart; with the top's M5 straps every 2.7 um
and 0.216 um memory straps every 1.08 um (the floorplan document, section
13) the worst node is the supply pins of S0, whose model the solver feeds
as one node, and the two revisions read alike. The unit stays within 3% on
both rails, with 0.84 points to spare on VDD (runs slice-r22, top-r36
and eco-r11).

2.3 Drop maps
-------------

Figures 1 and 2 draw the node voltages that sign-off's ir check writes for
each rail. Each square bin of 1.08 um shows the worst cell node in it. The
solver gives each macro one node, which fills the macro's outline, and a
circle marks the worst node of the rail.

.. figure:: images/ir_tsu_slice.png
   :width: 640

   Figure 1. Static drop of the slice, run slice-r22 (estimate)

.. figure:: images/ir_tsu_top.png
   :width: 640

   Figure 2. Static drop of the top, run top-r36 (estimate)

.. figure:: images/ir_tsu_top_eco.png
   :width: 640

   Figure 3. Static drop of the ECO revision's top, run eco-r11 (estimate)

3 Idle standard-cell power
==========================

3.1 Method
----------

The testbench's workload run (``+test=workload``, seed 1) runs on the routed
netlists of the top and the slice, with the kit's cell models and without
cell delays, in the four-state simulator. It dumps the activity of the whole
unit. The sustained window (``busy_start_ns`` to ``busy_end_ns``) and the
idle window (``idle_start_ns`` to ``idle_end_ns``, clocks running and no
traffic) are cut from the dump at the times that the run prints. The timer
links the top with its four slices, reads the routed top's extracted
parasitics and the slice's on each copy, annotates each window and reports
power at TT. Standard-cell power is the total less the macros. The ratio of
idle to sustained standard-cell power is limited to 15%. It leaves the
banks' power out, so it rests on their typical-only views only through
their pin loads. The macro column of Table 3 rests on them wholly and is an
estimate.

3.2 Figures
-----------

The base's idle power comes from the release run of commit ef0d9ab (runs
top-r36 with slice-r22). The ECO revision's comes from
``make check-idle-power-eco`` on a work build of the same layouts (run
eco-r11 on the base of run top-r36; the same final DEF checksums as the
release run).

The gate-level runs of the base and of the ECO revision passed
(``BENCH PASS``) with the same figures as the RTL: 128 B per cycle sustained, a first-line latency of 20 cycles,
and the windows at 483 to 1,548 ns and 4,899 to 6,999 ns. Table 3 gives the
power of each window.

.. table:: Table 3. Power of the base (run top-r36 with slice-r22) and the ECO revision (run eco-r11 on top-r36), TT

   ========  ==========  ==============  ==========  =============  =====  ==============  =================
   Revision  Window      Time (ns)       Sequential  Combinational  Clock  Standard cells  Macros (estimate)
   ========  ==========  ==============  ==========  =============  =====  ==============  =================
   base      sustained   483 to 1,548    71.76       88.22          36.37  196.34          419.14
   base      idle        4,899 to 6,999  6.28        9.35           6.58   22.21           160.03
   ECO       sustained   483 to 1,548    72.04       100.15         36.52  208.69          419.14
   ECO       idle        4,899 to 6,999  6.28        11.95          6.59   24.83           160.03
   ========  ==========  ==============  ==========  =============  =====  ==============  =================

Power is given in mW.

Table 4 gives the ratio of each revision.

.. table:: Table 4. Idle standard-cell power

   ========  ==============  ======  =====  ==========================
   Revision  Layout          Ratio   Limit  Check
   ========  ==============  ======  =====  ==========================
   base      top-r36         11.31%  15%    check-idle-power, pass
   ECO       eco-r11         11.90%  15%    check-idle-power-eco, pass
   ========  ==============  ======  =====  ==========================

Idle standard-cell power is 11.31% of the sustained load on the base of
run top-r36 (11.30% on run top-r35, 11.68% on runs top-r29 to top-r31 of
release 1.1) and 11.90% on the ECO revision of run eco-r11 (12.07% on run
eco-r9, 11.88% on run eco-r5 of release 1.1), within the limit of 15%. These figures
replace the estimate of 7.7% of run top-r5, which was taken on the placed
top without parasitics, and the 10.04% measured the same way on run
top-r16. On release 1.1 the ECO revision's changes (the data buffers to the
east-edge pins, the resized port cells and the traded pads) added 12.5 mW
to the sustained and 1.9 mW to the idle window (run eco-r5); on runs
top-r36 and eco-r11 they add 12.4 and 2.6 mW.
Filler, decap and tap cells have
no view in the timer's libraries, so their leakage is left out of both
windows.

4 Not run and open
==================

The following checks were not run or are not met:

* The activity comes from a run without cell delays, so glitch power is left
  out of both windows. One seed was run.
* The drop of the unit is a bound from the two levels' worst nodes. No flat
  solve of the unit with the slices' grids was made.
* The ECO revision's idle power and its IR sum were not steps of the
  release run's ``make signoff`` (commit ef0d9ab): the sum was read by
  ``make check-ir-eco`` from that run's reports and the idle power was
  measured on a work build of the same layouts. ``make signoff`` runs
  both since commit 3a1690c; no release run of that commit was made.

5 Regenerating the results
==========================

Table 5 lists the make targets. The sign-off reports are read from
``SIGNOFF_REPORTS`` (``build/signoff``), and the routed netlists of the base
from ``build/top/final`` and ``build/slice/final``.

.. table:: Table 5. Targets

   ==============================================  ==============================================================
   Target                                          Action
   ==============================================  ==============================================================
   ``make check-ir``                               sums the slice's and the base top's drop of each rail
   ``make check-ir-eco``                           the same with the ECO revision's sign-off report
   ``make check-ir-fault``                         one sum above the limit and one unread item, each seen to fail
   ``make check-idle-power``                       runs the workload on the routed base and judges the ratio
   ``make check-idle-power-eco``                   the same on the ECO revision's netlist (``ECO_BUILD``)
   ``make check-idle-power-fault``                 the sustained window read as the idle one, seen to fail;
                                                   ``check-idle-power-eco-fault`` on the ECO revision
   ``make results``                                both revisions' figures under ``build/targets/results`` and
                                                   the drop maps in doc/images
   ==============================================  ==============================================================

``POWER_TOP_base``, ``POWER_TOP_eco`` and ``POWER_SLICE`` point the power
run at other netlists, whose extracted parasitics are read from the
``final.spef`` beside each (``POWER_TOP_SPEF`` and ``POWER_SLICE_SPEF``
override them). ``BUILD`` moves every output, so that a copy of the routed
layouts is measured without touching the flow's folders::

    make results RESULTS_REVISIONS=base BUILD=OUT SIGNOFF_REPORTS=REPORTS \
      POWER_TOP_base=COPY/top/final/final.v POWER_SLICE=COPY/slice/final/final.v

``RUN_tsu_slice``, ``RUN_tsu_top`` and ``RUN_tsu_top_eco`` name the runs in
the pictures' titles. On the base, the workload run took 8 minutes and
wrote a dump of 10.7 GB, cutting the two windows out of it took 21 minutes,
and the two power reports took 9 and 6 minutes side by side.
