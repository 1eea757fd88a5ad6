=====================================================
Run slice-r8: bank straps, shift-mode round with hold
=====================================================

1 Change
========

Each bank got M5 straps of its own (0.12 um at 1.08 um, halo 1 um), joined to
its M4 supply pins and to the core's M6 straps. The repair on extracted wires
ran a second round in shift mode, with ``scan_en`` free, to repair the slew
of its tree (run slice-r7).

2 Result
========

The scratch drop analysis (as in slice-r7) fell at the banks from
24.0 mV to 7.7 mV, but the worst point moved to cells beside the banks, at
11.0 mV (1.56%)::

    u_staging.g_bank[1].u_bank.u_macro  VDD  0.692431 V
    clkbuf_0__05294_  (39.04, 26.73)    VDD  0.689047 V

The bank grid's halo of 1 um cut the core M5 straps at x 38.1 and 54.3 um
over the height of the banks. The rows beside bank columns were then fed
over their M1 and M2 rails from the next strap, up to 5 um away.

Setup fell from +2.95 ps after the routed repair's func round to -28.1 ps at
the final stage, on ``rdd_data`` to ``u_check.input_data`` paths. The shift
round had padded hold without regard to func setup::

    rdd_data[237] -> HB1xp67 -> HB3xp67 -> HB2xp67 -> hold7956 BUFx2 -> hold8708 BUFx2
                                                    slack   -28.1 ps (final)

3 Fix
=====

The shift round repairs slew and capacitance only (``-skip_hold``), which
gave +0.1 ps of setup and +6.0 ps of hold at the final stage on the same
placement (run slice-r9). The bank straps were widened to 0.216 um and the
bank grid lost its halo (run slice-r10).

4 Not checked
=============

Sign-off was not run on slice-r8 or slice-r9.
