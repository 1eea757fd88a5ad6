=====================================================================
Run top-r36: the closure stage's pad trade on the descriptor inputs
=====================================================================

1 Cause
=======

The release run of commit ae1423d (``make signoff SIGNOFF_RECORD=1`` in a
fresh clone) failed the whole sign-off of the top of run top-r35 on one
item::

  fail setup/func/SS: -0.000892 ns (at least 0), desc_data[110] to
    u_descriptor_queue.input_data[110]$_DFF_P_/D; 4 of 22300 endpoints
    miss, by 0.002234 ns in all

Every other item passed (27 of 28 checks; runs/signoff/tsu_top.txt). The
flow's final stage read that path at +2.5 ps. The inputs' budgets count
from a reference register that the constraints pick by the clock
arrivals, and the pick moved between the closure stage's trade, which read
the descriptor inputs above its 15 ps window, the final stage and
sign-off. Each path held five ``BUFx2`` hold pads and 35 ps of hold at FF.

2 Change
========

Commit e71420e: the closure stage reads the constraints again before its
pad trade, which looks 25 ps deep (was 15) and steps ``BUFx2`` pads on to
LVT and SLVT, as the ECO stage's trade does, while the hold through each
pad at FF stays at least 20 ps. Only the closure and final stages change;
the stages before it are those of run top-r35.

3 Figures
=========

.. table:: Table 1. Run top-r36 (work build of commit e71420e)

   ==============  ========  ========  =========  ======  ==========
   Stage           WNS (ps)  TNS (ps)  Hold (ps)  Cells   Router
   ==============  ========  ========  =========  ======  ==========
   close           +9.8      0         +14.6      95,066  0 markers
   final           +9.8      0         +14.6      95,066
   ==============  ========  ========  =========  ======  ==========

The trade took 918 steps on 784 pads of 767 endpoints; the hold floor
refused 88. Sign-off's slack and electrical checks alone on this layout
(``signoff run signoff/tsu_top.toml --only slack,electrical,clocks``,
work build; the clocks group was stopped unfinished) passed: setup
+5.3 ps at SS in ``func`` (``desc_data[43]``), hold +14.7 ps at FF in
``func`` and +6.2 ps in ``shift``, no pin over its transition limit.

4 Release run
=============

The release run of commit ef0d9ab (``make signoff SIGNOFF_RECORD=1`` in a
fresh clone) built this layout again, with the final DEF checksums of the
work build (slice and top), and its whole sign-off gave ``SIGNOFF PASS``:
28 checks passed, lock, frozen, antenna, rebuilt, faults and record not
applicable (runs/signoff/tsu_top.txt). Setup +5.3 ps at SS in ``func``
(``desc_data[43]``), hold +14.7 ps at FF in ``func`` and +6.2 ps in
``shift``, port skew 24.7 ps at most (FF), clock slew 35.6 ps, no pin over
its transition limit, IR drop 1.71% (VDD) and 1.62% (VSS). The project's
checks of that run are in the README.
