=====================================================================
Run slice-r22: the slice of the retry-sequence RTL
=====================================================================

1 Cause and change
==================

The slice's address generator now holds a due repair in the slots that a
31-bit hold register picks, one in 32, in place of every 37th slot
(commits 2fd9a7a and f56cf89). The register adds 25 flops over the
6-bit slot count, and synthesis gave 21,479 cells, 4,900 of them
registers (21,277 and 4,875 on run slice-r21). The flow did not change,
and the outline stays 367 rows, 99.09 um a side, at 56.15% at synthesis.

The first trial took the hold register at one slot in eight (commit
2fd9a7a, a work build, final stage +18.8 ps of setup and +10.7 ps of
hold). The second, on commit f56cf89, is the slice of the release run.

2 Figures
=========

Table 1 gives the stages of the second trial by the layout tool (8
threads). A work build of commit f56cf89 and the release run of commit
ae9b04a gave the same figures.

.. table:: Table 1. Run slice-r22

   ==============  ========  ========  =========  ======  ========
   Stage           WNS (ps)  TNS (ps)  Hold (ps)  Cells   Area um2
   ==============  ========  ========  =========  ======  ========
   place           +30.5     0         -6.1       23,585  5,761.9
   cts             +25.6     0         +8.0       25,023  6,013.2
   global route    -48.4     -248.1    +11.1      26,311  6,073.1
   final           +14.5     0         +13.5      26,639  6,097.6
   ==============  ========  ========  =========  ======  ========

The router leaves 453 spacing markers at the ends of the west-edge pins on
M4, as on runs slice-r19 to slice-r21, which sign-off's routing check
passes.

The release run (``make signoff SIGNOFF_RECORD=1`` in a fresh clone of
commit ae9b04a, build folder empty) signed the slice off: ``SIGNOFF
PASS``, 27 checks passed (runs/signoff/tsu_slice.txt). Setup +27.5 ps at
SS, hold +13.3 ps at FF, static IR drop 0.47% (VSS, 3.3 mV), die
9,818.8 um2 within the outline goal, 62.7% placement utilization,
108.1 mW. The project's checks of the same run passed for the slice: its
scan chains, utilization at synthesis (56.15%), its clock skew (33.3 ps
at SS, 23.0 ps at FF) and insertion (320.2 ps at SS). Its flops come
last in the unit's tree, whose insertion misses (run top-r34).

A work build of commit f56cf89 (the first layout of this RTL) gave the
same final DEF and netlist checksums as the release run.

