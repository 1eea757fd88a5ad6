==================================================
Run top-r10: read register, bank pairs, taller band
==================================================

1 Cause
=======

Run top-r9 failed on the banks' read path to the fabric register and on
horizontal tracks in the band, where the read data runs east and the
sectors of S1 and S3 run west.

2 Fix
=====

The RTL registers each pair's read data beside the pair under a clock gate
of its own (one more cycle to the fabric port, 20 cycles of first-line
latency against 28), and its group copies now serve banks g and g+9, which
stand back to back. The north band grew from 70 to 88 um, which adds a
third to the rows under the banks, and the east strip from 24 to 36 um,
which keeps the outline near 1.0:1 and widens the bank pairs' gaps.

3 Figures
=========

.. table:: Table 1. Run top-r10 at SS, hold over SS and FF

   ==================  ========  ==========  =========  ======  =========================
   Stage               WNS (ps)  TNS (ps)    Hold (ps)  Cells   Overflow
   ==================  ========  ==========  =========  ======  =========================
   place               +35.4     0           -8.4       72,135
   cts                 -24.3     -351        +10.1      83,063
   first route         -124.0    -6,714      +3.3       83,063
   global route        -522.5    -12,804     -1.1       98,039  3,260 tracks, max 144%
   ==================  ========  ==========  =========  ======  =========================

Every congested gcell edge now had a free track. No band path was left
among the worst; all were S1's inputs from the return router::

   -522.5  u_return_router.slice_data_q[418] -> u_slice1/rdd_data[106]

Repair had strung 30 buffers along the route, placed north along the west
column to the band and east along the band's southern edge, because no
cell may stand in the middle channel. The buffers sat at x 60 to 190 um,
y 224 to 240 um.

4 Decision
==========

Each west-edge pin of S1 and S3 gets one strong driver at its channel's
mouth, and the wire from there to the pin is kept from repair (run
top-r11).

This run used an intermediate state of the flow of commit 2ad0ce0, with the
changes named here and no later ones.
