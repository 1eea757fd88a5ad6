Runs slice-r15 to slice-r18: shift-mode repair, sector pins
===========================================================

1 Cause
=======

On run top-r22 the repair on extracted wires, in its shift-mode round, met
4,109 pins over their transition limits, nearly all on the scan enable
tree, which the timer sees only where ``scan_en`` is free. Its buffers
broke func setup by up to 230 ps. In the slice the same round found 26.

2 Fix
=====

Each electrical repair (placement, tree, global route) runs first in shift
mode, with ``scan_en`` free, then in func mode.

3 Figures
=========

.. table:: Table 1. Run slice-r15 at SS

   ==============  ========  ========  =========  ======
   Stage           WNS (ps)  TNS (ps)  Hold (ps)  Cells
   ==============  ========  ========  =========  ======
   place           +29.5     0         -6.5       22,695
   cts             +10.0     0         +8.0       24,347
   global route    -54.1     -93       +12.6      25,408
   final           +19.2     0         +14.3      25,903
   ==============  ========  ========  =========  ======

The sector pins, free along the north edge, followed the slice's
placement to x 63 to 97 um (33 to 78 um in run slice-r12). Run slice-r16
held them to 18 to 82 um and run slice-r17 to 30 to 80 um, both with the
shift-mode repair; the top's middle channel overflowed with each of these
slices (runs top-r23 to top-r26). Run slice-r18 kept the sector pins at 30
to 80 um and took the shift-mode repair back, and the top routed (run
top-r27). The slice's shift-mode transitions are left to the repair after
detailed routing, as before.

.. table:: Table 2. Runs slice-r16 to slice-r18, final stage at SS

   ==========  =============================  ========  =========  ======
   Run         Change                         WNS (ps)  Hold (ps)  Cells
   ==========  =============================  ========  =========  ======
   slice-r16   sector pins 18 to 82 um        -4.8      +13.8      25,389
   slice-r17   sector pins 30 to 80 um        +27.8     +14.2      25,134
   slice-r18   shift-mode repair taken back   +17.0     +14.2      25,058
   ==========  =============================  ========  =========  ======
