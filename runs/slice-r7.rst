================================================
Run slice-r7: slew of scan_en, drop at the banks
================================================

1 Result
========

The 56% outline routed with +7.5 ps of setup and +8.5 ps of hold in the
layout tool and 0 router DRC. The abstract and the
timing views of this run were the first ones handed to the top at the new
size. Sign-off's timing groups passed except electrical, on the project's
configuration.

::

    FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 36 pins over; worst u_permute.second_register[535]$_DFFE_PP_/SE 0.3421 ns (at most 0.32)
    PASS  slack, corners, exceptions, clocks, constrained, sdc, parasitics
    figures: setup_slack_ns=0.004885 hold_slack_ns=0.007347 clock_skew_ns=0.0264

2 Cause
=======

Slew. Func mode holds ``scan_en`` at 0, and the layout tool's timer then sees
no slew on its tree. The tree was last repaired at global routing, in shift
mode, and extraction gave its leaves about 20% more load than the estimate.

Drop. A scratch analysis of the grid, kept out of the project (OpenROAD's
analyze_power_grid at the typical corner, Liberty power at 10% activity plus
2.0 mW a bank, fed over the M6 pins), read 24.0 mV
(3.42%) on VDD, worst at the banks. Each bank's 15 mA reached its M4 pins
through the one or two core M5 straps that cross it. At bank 1 the whole
current ran down a single strap, through five M5 to M6 vias of 5.5 mA each::

    M5 32.892 27.897  M6 32.892 27.897  5.527e-03 A
    M4 32.892 71.424  M4 33.290 71.424  2.056e-03 A
    u_staging.g_bank[1].u_bank.u_macro  VDD  0.676026 V

3 Fix
=====

A second repair on extracted wires runs in shift mode, where ``scan_en`` is
free. Each bank gets M5 straps of its own at 1.08 um, joined to every M4 pin
and to every M6 strap above (run slice-r8).

4 Not checked
=============

Sign-off's layout, power and IR groups were not run on this layout.
