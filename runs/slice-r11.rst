==========================================
Run slice-r11: sign-off groups met at 56%
==========================================

1 Change
========

The core's M5 straps stand 2.7 um apart instead of 5.4 um, so that the row
ends beside the bank columns are fed from a strap within 2.7 um (run
slice-r10). Nothing else changed. A second build from the same sources in a
scratch folder gave the same DEF.

2 Result
========

Sign-off ran on the committed configuration in three groups, each with its
own output folder. All groups that were run passed.

::

    PASS  slack  electrical  clocks  sdc  constrained  exceptions  corners  parasitics
    figures: setup_slack_ns=0.010868 hold_slack_ns=0.006748 timed_endpoints=27197
    PASS  placement  grid  macros  routing   N/A antenna (the kit has no antenna rules)
    figures: die_area_um2=9712.1 cell_area_um2=4259.5 utilisation_pct=63.7 router_violations=0
    PASS  power        power_mw=109.31 (macros 83.05, workload 480 to 1545 ns)
    PASS  ir           drop/VDD: 0.46771 % (at most 1), 3.27 mV at output532 (42.336, 96.93)
                       drop/VSS: 0.483 % (at most 1), 3.38 mV at output537 (42.228, 96.12)

The worst drop now lies at the ``sec_`` output buffers under the north edge.
The banks drop 2.5 mV and the clock buffer beside bank 3 drops 2.1 mV.

3 Figures
=========

Table 1 compares sign-off's figures of slice-r10 and slice-r11.

.. table:: Table 1. Sign-off figures

   ====================================  ===============  ===============
   Figure                                slice-r10        slice-r11
   ====================================  ===============  ===============
   setup slack, func, SS                 +8.7 ps          +10.9 ps
   hold slack, FF                        +10.8 ps         +6.7 ps
   clock latency, SS                     309 ps           364 ps
   clock skew                            31 ps            31 ps
   port skew                             19 ps            18 ps
   utilization                           63.3%            63.7%
   power (workload, TT)                  108.0 mW         109.3 mW
   static drop, worst net                1.22%            0.48%
   ====================================  ===============  ===============

The layout tool read +2.4 ps of setup and +6.5 ps of hold after routing, and
0 router DRC. Global routing before detailed routing left 990 tracks of
overflow on 768 gcell edges (563 on 455 in slice-r10), which detailed routing
cleared.

4 Not checked
=============

DRC, LVS, equivalence, gate simulation and the remaining sign-off groups were
not run on this layout. Power and drop rest on the banks' typical-only Liberty
and the 2.0 mW a bank that the specification adds, so they are estimates.
The inputs' 150 ps transition is timed in the views only. The flow and
sign-off time the inputs from the specification's driving cell.
