==========================================
Run slice-r10: drop beside the banks
==========================================

1 Change
========

The bank straps were widened to 0.216 um (two cuts onto each M4 pin, four
onto each M6 strap), and the bank grid lost its halo, so that the core's M5
straps at x 38.1 and 54.3 um run the full height beside the banks.

2 Result
========

Sign-off's timing and layout groups passed on the committed configuration.
Its IR check failed on both nets, at cells beside the bank columns and under
the north edge, while the banks themselves dropped 2.5 mV.

::

    PASS  slack  electrical  clocks  sdc  constrained  exceptions  corners  parasitics
    figures: setup_slack_ns=0.008677 hold_slack_ns=0.010832
    PASS  placement  grid  macros  routing   N/A antenna   utilisation_pct=63.3
    PASS  power        3 of 3 items passed   power_mw=107.98
    FAIL  ir           0 of 2 items passed
          fail drop/VDD: 1.2229 % (at most 1), 8.56 mV at clkbuf_macro_3 (53.892, 73.17)
          fail drop/VSS: 1.1229 % (at most 1), 7.86 mV at output704 (62.586, 98.28)

3 Cause
=======

The core's M5 straps stood 5.4 um apart. Where rows end at a bank column, the
cells at the row ends are fed over their M1 and M2 rails (about 28 ohm/um
together) from a strap up to 5 um away. Each bank's clock buffer stands at
such a row end, by the bank's clock pin, and draws the bank's clock current.
The scratch drop analysis read 8.5 mV at the same buffer, within 0.1 mV of
sign-off.

4 Fix
=====

The core's M5 straps go to a pitch of 2.7 um (run slice-r11). A trial of that
grid in a scratch build placed and routed with +2.4 ps of setup, +6.5 ps of
hold and 0 router DRC. Its scratch drop analysis fell from 9.9 mV to 4.4 mV, and at
the clock buffer beside bank 3 from 8.5 mV to 2.1 mV.

Table 1 gives the scratch drop analysis (as in slice-r7) through the grid
changes. Sign-off read 2.5 mV at the banks of slice-r10, where this analysis
read 4.4 mV.

.. table:: Table 1. Scratch drop analysis on VDD, worst point

   ==========  ==========================================  ==========  ==========
   Run         Grid                                        Banks       Cells
   ==========  ==========================================  ==========  ==========
   slice-r7    core M5 at 5.4 um only                      24.0 mV     not read
   slice-r8    bank M5 0.12 um at 1.08 um, halo 1 um       7.7 mV      11.0 mV
   slice-r10   bank M5 0.216 um at 1.08 um, no halo        4.4 mV      9.9 mV
   scratch     as slice-r10, core M5 at 2.7 um             4.4 mV      3.2 mV
   ==========  ==========================================  ==========  ==========
