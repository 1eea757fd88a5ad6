Run top-r22: the repair after detailed routing
==============================================

1 Figures
=========

The top as in run top-r18 (runs top-r19 to top-r21 taken back), with the
slices of run slice-r14.

.. table:: Table 1. Run top-r22 at SS

   ==============  ========  ========  =========  ======  ==============
   Stage           WNS (ps)  TNS (ps)  Hold (ps)  Cells   Overflow, DRC
   ==============  ========  ========  =========  ======  ==============
   place           -30.0     -141                 70,814
   cts             -49.6                          
   global route    -13.0     -24       +12.4      91,129  222 gcells
   detailed route  -232.1              +11.8      91,460  0 markers
   final           -231.9    -4,090    +11.8      91,460  0 markers
   ==============  ========  ========  =========  ======  ==============

2 Diagnosis
===========

The repair on extracted wires measured the detailed route at -8.7 ps and
undid its three func rounds, each of which lost about 200 ps::

   RCX-0910 Routed: setup slack -8.729, total -254.555, hold slack 11.762
   RCX-0912 Round 1 undone: ... setup slack -213.710, total -2990.496

Its second call, in shift mode, where ``scan_en`` is free, then met
4,109 pins over their transition limits, nearly all on the scan enable
tree, and its buffers broke func setup: ``credit_in`` to ``credit_count``
in the combiner went through ten new buffers (-232 ps).

The same detailed route without the repair (an experiment, from the same
tree database) ended at -10.4 ps extracted, on the descriptor inputs, with
three return wires over their transition limit (up to 351 ps).

3 Fix
=====

The scan enable tree is repaired in shift mode at each electrical repair
before the route (run slice-r15), and the nets on slice pins are kept from
the repair after detailed routing.
