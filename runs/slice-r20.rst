=====================================================================
Run slice-r20: the slice of the group-offset RTL
=====================================================================

1 Cause and change
==================

The slice's address generator and check unit changed (commit 56dae9f):
its rotation masks are kept by bank group, a request takes its group from
the new input ``rdq_shift``, each request's group follows it to the grant
check and the deskew, and a due repair waits one slot in every 37th. The
slice gained one 2-bit input, placed with the ``rdq_`` pins by the pin
script's wildcard and constrained with the other channel inputs. The flow
is run slice-r19's, unchanged.

2 Figures
=========

Table 1 gives the stages by the layout tool, from the work build of
commit 56dae9f (8 threads); later commits leave the slice's flow and
RTL as they are.

.. table:: Table 1. Run slice-r20

   ==============  ========  ========  =========  ======  ========
   Stage           WNS (ps)  TNS (ps)  Hold (ps)  Cells   Area um2
   ==============  ========  ========  =========  ======  ========
   place           +47.9     0         -7.1       23,472  5,814.2
   cts             +7.7      0         +8.1       25,081  5,982.6
   global route    -14.4     -36.3     +10.1      26,274  6,048.6
   final           +9.4      0         +9.5       26,276  6,048.8
   ==============  ========  ========  =========  ======  ========

Synthesis gave 21,277 cells, 4,875 of them registers; the final stage
holds 26,276 (slice-r19: 25,792). The router leaves 453 spacing markers
at the ends of the west-edge pins on M4, as run slice-r19's layout did
(451), which sign-off's routing check has passed before. Sign-off's slack check alone
(``signoff run signoff/tsu_slice.toml --only slack``) passed all 36
items: setup +36.9 ps, hold +9.6 ps.

3 Not run
=========

The slice's whole sign-off run, its project checks and its hand-off were
not run on this layout: ``make signoff`` has not been run on the layouts
of the changed RTL.
