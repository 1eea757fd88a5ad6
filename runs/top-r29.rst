===========================================================
Run top-r29: the slice's edge cuts, port leaves, slice pads
===========================================================

1 Changes
=========

On the top of run top-r28, three fixes from its sign-off and flat timing:

* The slice's abstract carries its own V4 and V5 cuts within 1 um of its
  edges as obstructions (flow/common/abstract_cuts.py, read from the
  slice's routed DEF: 1,562 on V4, 493 on V5). The top's router had put a
  V4 cut 0.03 um from one of them on a sector pin of S1 (the ``V4.S``
  marker of run top-r28). The slice itself is unchanged.
* The closure stage reads the extracted tree and moves a port register
  more than 20 ps from the port registers' mean to a nearby leaf below the
  same clock gate, chosen among the nearest 4,000 registers' leaves, and
  routes both leaf nets again. ``fab_valid_q`` (592.4 ps against a mean of
  534.4 ps by the layout tool, 60.2 ps over at sign-off) moved from
  ``clknet_leaf_203_clk`` to ``clknet_leaf_114_clk``. The tree's stage had
  looked only among the leaves of the 32 nearest port registers, which all
  hang below the combiner's read gate.
* The closure stage pads a slice's clock branch that comes more than
  10 ps behind the latest slice's pin. Flat timing of the first version of
  this run read the unit's clock skew at 121.2 ps against 120: S0's flops
  were the earliest sinks, 45.6 ps before S3's, twice the pins' spread of
  21.8 ps, since each slice's tree starts from its own input slew. One pad
  (``BUFx2``, about 22 ps) went ahead of each of S0, S1 and S2.

Placement, the tree and the global route are those of run top-r28 (the
same figures to the tenth); the detailed route now keeps clear of the
slice's cuts.

2 Figures
=========

.. table:: Table 1. Run top-r29 at SS, hold over SS and FF

   ==============  ========  ========  =========  ======  ==============
   Stage           WNS (ps)  TNS (ps)  Hold (ps)  Cells   Overflow, DRC
   ==============  ========  ========  =========  ======  ==============
   place           +16.5     0         -8.1       71,100
   cts             +5.7      0         +11.4      80,033
   global route    -24.0                                  253 gcells
   detailed route  +1.0      0         +12.8      94,612  0 markers
   repair          -24.0     -30       +13.3      94,612
   close           +2.8      0         +16.4      94,799  0 markers
   final           +2.8      0         +16.4      94,799  0 markers
   ==============  ========  ========  =========  ======  ==============

Flat timing on this layout (``make flat-timing``, the slice of run
slice-r19): setup +3.6 ps at SS and +165.2 ps at FF in func, hold +51.3 ps
at SS and +12.6 ps at FF in func and +8.6 ps at FF in shift; no
unconstrained endpoint, the two reset synchronizers' first stages bounded
by set_max_delay and the 64 slice ``scan_out`` ports cut by the false path
through the slices' scan outputs; the unit's clock skew 106.2 ps at SS
(earliest sink a queue RAM at 503.9 ps, latest a combiner register at
610.1 ps).

3 Sign-off
==========

The whole run in the release run (``make signoff`` in a fresh clone of
commit 3cdb575, 31 minutes at 10 threads) passed 27 checks: setup +10.0 ps
at SS, hold +6.3 ps, transition and capacitance at every corner, static
drop 1.73% on VDD and 1.50% on VSS (worst at S0's supply pins), the router
check with no marker, DRC (no marker in the sampled windows), LVS,
equivalence, the bench and gate-level runs, coverage, mutants, crossings
and the constraints checks. Its figures were recorded in runs/signoff.csv.
It failed one check, clocks:

* port skew: ``u_write_combiner.credit_in``, the ``fab_credit`` register,
  74.2 ps after the port registers' mean at SS (58.5 ps at TT, 50.2 ps at
  FF; limit 33.3 ps). The closure stage had not counted it as a port
  register: its input passes an AND gate, and the stage followed only
  single-input chains. It hangs on the same late leaf that
  ``fab_valid_q`` left;
* clock pin transition: ``fab_valid_q`` at 63.4 ps at TT (limit 60 ps) on
  its new leaf, whose buffer stands 61 um away.

4 Next
======

Run top-r30: the closure stage also counts the registers in the ports'
logic cones (8 more, ``credit_in`` among them) and takes a new leaf only
within 45 um and within 20 ps of the mean.
