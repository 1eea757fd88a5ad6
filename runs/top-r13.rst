====================================
Run top-r13: first detailed routing
====================================

1 Cause
=======

Run top-r12 met the slices' inputs but fenced the wrong registers, and its
bank pins lay off the M4 tracks.

2 Fix
=====

The changes of section 4 of run top-r12, and the APB snapshot fix in the
RTL, which resynthesized the top.

3 Figures
=========

.. table:: Table 1. Run top-r13 at SS, hold over SS and FF

   ==================  ========  ==========  =========  ======  ===================
   Stage               WNS (ps)  TNS (ps)    Hold (ps)  Cells   Overflow or DRC
   ==================  ========  ==========  =========  ======  ===================
   place               +27.0     0           -8.3       70,135
   cts                 -13.6     -42         +10.0      79,997
   first route         -20.9     -163        -0.2       79,997
   global route        -16.5     -17         +11.2      92,849  4,632 tracks
   detailed route      -16.5     -17         +11.2      92,849  4,501 violations
   ==================  ========  ==========  =========  ======  ===================

Global routing passed the routability check, and detailed routing started
for the first time on the top. It stopped after three rounds with 4,501
violations, and timing was not repaired. Nearly all lay on the slices'
north and south edges::

   Violations left: 1364 Short on M6, 1268 Lef58EolKeepOut on M6,
   717 Short on M5, 415 Cut Spacing on V6, 237 Lef58SpacingEndOfLine on M6,
   236 Metal Spacing on M6, 134 Short on M7, 18 Lef58EolKeepOut on M2.

595 M6 shorts lay at y 109 um and 594 at y 219 um, the north edges of the
southern and northern slices, where the sector pins sit on M5. The slice's
abstract closed all of M6 over the slice and 23 nm beyond its edge, so the
vias from the M5 pins up to the M7 routes across the slices had no legal
place.

4 Decision
==========

The slice's abstract keeps its shapes within 1 um of the boundary, where the
top can reach the edge pins between them (run top-r14).

This run used an intermediate state of the flow of commit 2ad0ce0, with the
changes named here and no later ones.
