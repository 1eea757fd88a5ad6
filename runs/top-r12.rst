======================================
Run top-r12: fences at the channel mouths
======================================

1 Cause
=======

In run top-r11 the registers that drive S1 and S3 stood up to 150 um from
their channel's mouth.

2 Fix
=====

The floorplan fences, at each mouth, a region of 9 by 64 um on the west
column's east edge, and puts into it every register, inverter and buffer
that serves one west-edge pin of the slice alone: 814 cells for each of
S1 and S3. The channel drivers join the fence and are found by net, so that
dont_touch holds them. In this run the registers that take the slices'
outputs (``rdq_``) were fenced as well.

3 Figures
=========

.. table:: Table 1. Run top-r12 at SS, hold over SS and FF

   ==================  ========  ==========  =========  ======  ===================
   Stage               WNS (ps)  TNS (ps)    Hold (ps)  Cells   Overflow
   ==================  ========  ==========  =========  ======  ===================
   place               +27.4     0           -8.1       70,934
   cts                 -214.1    -962        +10.0      81,768
   first route         -188.2    -878        +7.5       81,768
   global route        -25.7     -74         +12.5      95,532  1,549 gcells
   ==================  ========  ==========  =========  ======  ===================

The inputs to the slices were met. After the tree, the fenced output
registers failed instead, because each feeds the shared-memory address
registers of every bank group along the whole west edge::

   -214.1  u_read_scheduler.address_in[326] -> u_read_scheduler.smem_addr_q[62]

The layout tool's routability check, run on this layout, found that none of
the 2,106 signal pins of the 18 line buffer banks lay on an M4 track: the
taller band had moved the bank row to y 278.91 um, on the row grid but not
on the 2.16 um grid that rows and M4 tracks share.

4 Decision
==========

Only the registers that drive the slices are fenced; the bank row is
snapped to the 2.16 um grid; detailed routing is gated on the layout tool's
routability check where it has one (run top-r13).

This run used an intermediate state of the flow of commit 2ad0ce0, with the
changes named here and no later ones.
