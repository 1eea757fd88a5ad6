=========================================================
Run top-r30: port registers behind the ports' logic cones
=========================================================

1 Change
========

On run top-r29, whose sign-off failed only on clocks (the ``fab_credit``
register 74.2 ps after the port registers' mean, and ``fab_valid_q``'s
clock pin at 63.4 ps on a leaf 61 um away), the closure stage's port-leaf
step (flow/top/port_leaves.tcl, on the extracted tree) now:

* also checks the registers that a ``smem_``, ``fab_`` or ``desc_`` port
  reaches through up to 16 cells of any kind, as sign-off counts every
  register on a port's paths (8 more registers, ``credit_in`` among them,
  whose input passes an AND gate and the base's hold pads); the mean stays
  that of the single-chain port registers;
* takes a new leaf only if its buffer stands within 45 um of the register
  (the register's own late leaf stood 35 um away) and its arrival lies
  within the 20 ps tolerance of the mean.

It moved ``fab_valid_q`` and ``credit_in`` to ``clknet_leaf_213_clk``,
561 ps against a mean of 534 ps by the layout tool, both now on a leaf of 15
loads whose buffer stands 37 um away. Everything up to the
closure stage is the layout of run top-r29.

2 Figures
=========

.. table:: Table 1. Run top-r30 at SS, hold over SS and FF

   ==============  ========  ========  =========  ======  ==============
   Stage           WNS (ps)  TNS (ps)  Hold (ps)  Cells   DRC
   ==============  ========  ========  =========  ======  ==============
   close           +2.9      0         +14.2      94,757  0 markers
   final           +2.9      0         +14.2      94,757  0 markers
   ==============  ========  ========  =========  ======  ==============

3 Sign-off
==========

Sign-off's clocks, slack and electrical checks alone
(``signoff run signoff/tsu_top.toml --only clocks,slack,electrical``)
pass: port skew 27.6 ps at SS (``credit_in`` at 571.9 ps, mean
544.2 ps; limit 33.3 ps), 24.9 ps at TT and 22.0 ps at FF, 0 of 3,010
port registers over; clock pin transition at most 43.8 ps at TT; setup
+10.2 ps at SS, hold +14.0 ps at FF; transition and capacitance met
(runs/signoff/tsu_top_r30_clocks.txt).

The ECO revision on this base (``make eco-top``, the base's hold pads
kept) read by sign-off's timing checks alone: the fabric input met its
budget, 5 fabric outputs missed by up to 6.4 ps and 4 shared-memory inputs
by up to 0.5 ps.

The release run (``make signoff SIGNOFF_RECORD=1`` in a fresh clone of
commit 5e0e1ba, whose build folder started empty) rebuilt this layout from
RTL, with the same figures at every stage (final +2.9 ps, hold +14.2 ps,
94,757 cells), and gave it ``SIGNOFF PASS``, 28 checks passed, in 104
minutes at 10 threads (runs/signoff/tsu_top.txt):

* setup +10.2 ps at SS (``desc_data[95]`` to
  ``u_descriptor_queue.input_data[95]``), hold +6.3 ps at FF in ``shift``
  and +14.0 ps in ``func``;
* port skew 27.6 ps at SS, 24.9 ps at TT and 22.0 ps at FF (limit
  33.3 ps), clock pin transition at most 43.8 ps (limit 60 ps);
* static drop 1.725% on VDD and 1.502% on VSS against 2.0%; DRC, LVS,
  router check, equivalence, the bench, gate-level runs, mutants and
  coverage passed; power 738.5 mW on the workload at TT.

Of the project's checks, flat timing failed by 0.3 ps at SS in ``func`` on
one endpoint, the same path: ``desc_data[95]`` to
``u_descriptor_queue.input_data[95]``, -0.27 ps. The two timers differ on
it as follows (report lines, SS):

.. table:: Table 2. The worst descriptor input path in both timers (ps)

   ================================  =========  ===========
   Point                             Sign-off   Flat timing
   ================================  =========  ===========
   reference clock pin (mean)        581.9      579.4
   data at the register              1,124.8    1,124.0
   capture clock pin                 1,173.2    1,161.4
   slack                             +10.2      -0.3
   ================================  =========  ===========

The capture clock arrives 11.8 ps earlier in flat timing, 10.2 ps of it
at the port and the first three buffers of the top's tree: flat timing
reads the top's parasitics as the layout tool extracted them, sign-off its
own extraction, in which the same clock wires delay those stages more. The
input path holds three hold pads, ``HB3xp67``, ``HB2xp67`` and ``HB1xp67``
(166 ps at SS), and its hold slack at FF is 27.5 ps by sign-off. Trading
the ``HB1xp67`` (33.9 ps at SS) for a faster cell should close the path in
both timers and keep hold; it was neither made nor timed, since it changes
the signed-off layout, and the miss stays open (README, Closed and open).
