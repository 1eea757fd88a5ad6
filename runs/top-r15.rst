==========================================
Run top-r15: channel wires on upper layers
==========================================

1 Cause
=======

In run top-r14 the unbuffered channel wires ran partly on M2 and M3 and
reached their far ends with transitions up to 425 ps, and the reset gate of
``fab_valid_q`` stood 300 um from its register.

2 Fix
=====

Every channel wire was held to M4 to M7 with the router's own command, and
the gate on each fenced fabric register's D pin joined the fence (1,194
gates).

3 Figures
=========

.. table:: Table 1. Run top-r15 at SS, hold over SS and FF

   ==================  ========  ==========  =========  ======  ===================
   Stage               WNS (ps)  TNS (ps)    Hold (ps)  Cells   Overflow or DRC
   ==================  ========  ==========  =========  ======  ===================
   place               -9.6      -12         -7.7       71,028
   cts                 -83.6     -3,177      +10.0      80,751
   first route         -71.5     -6,092      +4.8       80,751
   global route        -26.9     -926        +11.4      93,603  1,453 tracks
   detailed route      -26.9     -1,038      +11.4      93,603  6,219 violations
   ==================  ========  ==========  =========  ======  ===================

Global routing met the gate and the router expected a clean route, but the
detailed route stopped after four rounds with 6,219 violations::

   Violations left: 1211 Short on M6, 1117 Short on M4, 884 Lef58EolKeepOut
   on M4, 752 Lef58EolKeepOut on M6, 383 Lef58SpacingEndOfLine on M4,
   382 Cut Spacing on V4, 265 Lef58SpacingEndOfLine on M6, ...

The violations at the slices' edges fell from about 4,400 to 81. The rest
lay in the middle and south channels, from x 60 to 180 um: each channel
holds about 420 tracks on M4 and M6, and 451 wires of one slice were held
to those layers.

4 Decision
==========

Only the 104 request wires (``rdq_``) of each slice keep to M4 to M7, which
the timing of run top-r14 asked for; the other channel wires may use the
whole stack (run top-r16).
