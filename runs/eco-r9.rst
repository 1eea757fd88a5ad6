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
