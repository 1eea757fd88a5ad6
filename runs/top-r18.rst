Run top-r18: slices of run slice-r14
====================================

1 Fix
=====

The top as in run top-r17, with the slices of run slice-r14 (read pins on
20% to 60% of the west edge, scan outputs driven by BUFx12f).

2 Figures
=========

.. table:: Table 1. Run top-r18 at SS

   ==============  ========  ========  =========  ======  ==============
   Stage           WNS (ps)  TNS (ps)  Hold (ps)  Cells   Overflow, DRC
   ==============  ========  ========  =========  ======  ==============
   place           +33.1     0         -8.4       70,911
   cts             -2.6      -7        +10.1      81,635
   global route    -12.5     -23       +10.3      94,029
   detailed route  -22.4     -66       +12.5      95,818  0 markers
   final           -22.5     -69       +2.7       95,818  0 markers
   ==============  ========  ========  =========  ======  ==============

Transition was over on four pins only, return wires to S3 and S1 (up to
350 ps). The worst paths were S2's sector bits into the combiner, each
behind a chain of six buffers that the repair had put off the route
(``max_length88526`` and five more, 180 ps). The unit's clock, by the
measure of the specification (section 2.2), read 103.2 ps of skew and
622.2 ps of insertion at SS, 73.6 ps and 342.4 ps at FF: met.
