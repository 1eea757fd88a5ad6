=====================================================================
Run eco-r9: the write-port move on the base of run top-r35
=====================================================================

1 Cause and change
==================

The base changed (run top-r35: the top's clock tree and slice branches),
so the write-port ECO stage ran again on it, with the stage's scripts of
run eco-r8 and one change (commit 96c2072): the route stage extracts the
wires after its first detailed route and reads the constraints again
before its repair, since the constraints pick the port budgets' reference
register by the clock arrivals.

In the first trial, without that change, the route stage repaired against
the reference that the constraints had picked at load, before any wire,
and the final stage, which reads the constraints again on the extracted
wires since the same commit, read -3.4 ps of hold at FF on
``smem_rdata[919]``, 11 shared-memory inputs short by up to that much.

2 Figures
=========

.. table:: Table 1. Run eco-r9 (work build of commit ae1423d)

   ==============  ========  =========  =========  ======  ==========
   Stage           WNS (ps)  TNS (ps)   Hold (ps)  Cells   Router
   ==============  ========  =========  =========  ======  ==========
   global route    -2.8      -8.7       +14.2      97,951
   route           -2.0      -9.9       +10.3      97,952  0 markers
   final           -2.0      -7.6       +10.2      97,952
   ==============  ========  =========  =========  ======  ==========

The final stage's five misses are descriptor inputs, ``desc_data[110]``
the worst at -2.0 ps; the project's stage-slack gate lists them in the
pending list. 8.25% of the top's instances are disturbed (2,886 added,
4,961 moved, 4,669 resized) and none of the slices'
(check-eco-disturbed, work build).

In the work build the unit's clock on the revision reads 601.5 ps of
insertion at SS and a skew of 108.7 ps at SS and 86.9 ps at FF
(check-clock-eco passes).

3 Release run
=============

The release run of commit ae1423d built this layout (the same final DEF
checksum as the work build), and its whole sign-off failed on the base's
item (runs/signoff/tsu_top_eco.txt)::

  fail setup/func/SS: -0.001072 ns (at least 0), desc_data[110] to
    u_descriptor_queue.input_data[110]$_DFF_P_/D; 4 of 22300 endpoints
    miss, by 0.002942 ns in all

28 of its 29 checks passed, frozen among them (no change to ports, logic,
clock tree, pins, pin order or outline): the fabric outputs +22.8 ps
under their budget (``fab_data[414]``), hold +6.9 ps at FF in ``shift``
and +8.1 ps in ``func`` (``smem_rdata[881]``), port skew 28.7 ps, clock
slew 50.4 ps, static IR drop 1.71%. The project's checks of the revision
in that run: the unit's clock insertion 601.5 ps and skew 108.7 ps at SS
and 86.9 ps at FF (check-clock-eco), SLVT 7.27%, scan through every chain
and the four-state netlist run, each with its fault seen; the unit's flat timing
failed hold at FF by 5.7 ps on 36 shared-memory inputs
(``smem_rdata[881]`` to ``u_return_router.west_data[881]``, the worst;
setup +7.9 ps at SS), where the revision's sign-off read +8.1 ps of hold
on the same path, and its fault was seen.

The revision's idle power, measured on the work build of the same layout
(``make POWER_REVISION=eco check-idle-power``), is 12.07% of the sustained
standard-cell power (25.34 mW against 209.92 mW at TT), within 15%, and
its hand-off folder reads back in every corner and mode (integration
notes, Table 7).
