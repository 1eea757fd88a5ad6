=====================================================================
Run top-r34: the top of the retry-sequence RTL
=====================================================================

1 Cause
=======

The read scheduler now steps the group offset at the step points of a
31-bit step register, and the slice holds repairs by its own hold
register (commits 2fd9a7a and f56cf89). The top's netlist gained 26 flops
and the slice's views changed, so the top was laid out again from
synthesis: 41,525 cells, 18,990 of them registers.

2 Trials
========

* First trial, on the RTL of commit 2fd9a7a (hold in one slot of eight),
  work build: the final stage read +8.4 ps of setup and +2.0 ps of hold.
  Sign-off's slack and electrical checks alone passed: setup +1.1 ps at
  SS on ``desc_data[65]``, hold +9.5 ps, no pin over its limit.
* Second trial, on commit f56cf89: at the end of the closure stage, and at
  sign-off, two of S1's channel pins stayed over their transition limit::

    fail slew/func/SS: 2 pins over; worst u_slice1/rdd_data[12] 0.3589 ns
      (at most 0.3186), u_slice1/rdd_data[140] 0.3409 ns (at most 0.3189)

  Both wires had the strong driver (``BUFx24``) and were rerouted on M4 to
  M7 in the closure stage's rounds, which found 24, 17 and 14 wires over
  the 280 ps target. Sign-off's slack check passed (setup +4.6 ps, hold
  +8.3 ps).
* The closure stage now holds a wire that a round has already rerouted to
  M6 and M7, whose resistance is lower again, and goes on for up to five
  rounds until no wire is over its target (flow/top/close.tcl, commit
  71681ba). Third trial: the rounds found 24, 17, 18, 8 and 3 wires over
  280 ps, 47 channel drivers ended as ``BUFx24``, no pin was over its
  limit at the end of the stage, and the router left no marker.
  Sign-off's slack and electrical checks alone passed: setup +5.6 ps at
  SS on ``smem_rdata[234]``, hold +8.2 ps at FF on ``desc_data[24]``, the
  worst channel pin ``u_slice1/rdd_data[53]`` at 308 ps against 320 ps.

The final stage of the third trial reads -10.9 ps on ``smem_rdata[234]``,
16.5 ps below sign-off on the same path. The input budgets count from a
register that each session chooses near the mean clock arrival, and the
two timers' clock arrivals on the capture branches differ. The project's
stage-slack gate lists the miss in the pending list.

3 Figures
=========

Table 1 gives the stages of the third trial by the layout tool (8
threads). A work build of commit 71681ba and the release run of commit
ae9b04a gave the same figures.

.. table:: Table 1. Run top-r34

   ==============  ========  ========  =========  ======  ========
   Stage           WNS (ps)  TNS (ps)  Hold (ps)  Cells   SLVT
   ==============  ========  ========  =========  ======  ========
   place           +17.6     0         -8.1       71,084  2.9%
   cts             -21.3     -306.3    +10.6      79,561  3.2%
   route           -4.9      -13.0     +11.7      93,544  4.1%
   repair          -35.2     -820.6    +13.6      93,544  4.1%
   close           +2.0      0         +11.7      93,787  4.1%
   final           -10.9     -35.7     +13.2      93,787  4.1%
   ==============  ========  ========  =========  ======  ========

4 Sign-off
==========

The release run (``make signoff SIGNOFF_RECORD=1`` in a fresh clone of
commit ae9b04a) built this layout, and its whole sign-off of the top was
ended after 264 s by the machine's out-of-memory killer, when a CI run and
a hand-off run of a work build ran beside it, and the steps runner read no
report. It was run again alone in the same build with the same command
(``signoff run signoff/tsu_top.toml -j 6 --out build/signoff/tsu_top
--record``): ``SIGNOFF PASS``, 28 checks passed (runs/signoff/tsu_top.txt).

.. table:: Table 2. Sign-off of run top-r34

   ==============================  ==========================================
   Item                            Figure
   ==============================  ==========================================
   setup, SS                       +5.6 ps, ``smem_rdata[234]``
   hold, FF                        +8.2 ps, ``desc_data[24]``
   transition                      no pin over, worst S1 ``rdd_data[53]``
                                   308 ps against 320 ps
   port skew, SS                   20.0 ps against 33.3 ps
   clock transition, TT            50.1 ps against 60 ps
   static IR drop                  1.71% (VDD), 1.62% (VSS)
   ==============================  ==========================================

The project's checks of the release run on this layout failed two items.
The unit's clock insertion at SS is 707.5 ps against the specification's
650 ps (check-clock), with a skew of 107.4 ps at SS and 93.8 ps at FF that
passes. The top's flops read 604 to 681 ps, S1's 673 to 708 ps and the
other slices' 611 to 668 ps; on the layouts before this RTL the latest
sink was at 551.6 ps. The tree builder gave the top's registers 569 to
600 ps at the tree's stage, and the branch balance brings each slice to
the mean of its sector registers by its view's insertion delay. The cause
of the longer tree is not analyzed. The unit's flat timing
(flat-timing) reads -17.7 ps of setup at SS in ``func`` on 477
shared-memory inputs (``smem_rdata[234]`` the worst, TNS -1,397.7 ps),
whose budget counts from the register nearest the mean over every register
of the unit, and the same insertion; its hold passes at +11.7 ps. Scan
through every chain, the four-state netlist run and the SLVT share
(3.63%) passed, each with its fault.

