================================================
Run top-r4: the slice at 56% and the top's tree
================================================

1 Cause
=======

The slice was re-floorplanned at 56% utilization (98.55 um, run slice-r11)
with its ``rdq_``, ``tile_`` and ``sec_`` outputs driven by BUFx12f into
60 fF. The top's die followed at 302.7 um by 275.7 um, and a first clock
tree was built.

2 Placement
===========

With the slice's new drivers no path from a slice output is worse than
+25 ps, and placed setup at SS meets the -33 ps aim with room:

    stage    place
    wns_ps   25.5
    tns_ps   0.0
    hold_ps  -7.6

The worst placed paths run from the line buffer's read data to the fabric
register (``g_bank[8]/rdata_out[55] -> fab_data_q[567]``, +25.5 ps) and
from the slices' sectors into the combiner's assemblies
(``u_slice2/sec_data[267]``, +25.8 ps). The line buffer banks no longer fit
between the slice column and the fabric region, so they now start 7 um from
the die's west edge.

3 Clock tree
============

Three trees were tried. The stock tree with the slices left on it as sinks
put every register at 627 to 993 ps: an H-tree round the ring of the top's
logic, 11 to 22 levels deep. A trunk of six taps with a tree under each
(the tree builder's net list mode) left the registers behind the 342 clock
gates 390 ps behind the others, since that mode does not balance gated
branches. The layout kept builds the stock tree over the top's registers
and gates alone, and gives each slice and memory a branch of its own
(floorplan document, section 14). The first such layout hung each memory
on any register's leaf net near it, which could change its gating, and its
hold repair put 8,111 buffers on the banks' address nets (``read_pointer ->
g_bank[17]/raddr_in``, -576 ps). Each memory now takes a net of its own
clock, up to two levels above the leaf, 40 ps ahead of the mean.

.. table:: Table 1. After the tree, SS with OCV, hold over SS and FF

   ==============================  ========  ========  =========  ======  ============
   Tree                            WNS (ps)  TNS (ps)  Hold (ps)  Cells   Latency (ps)
   ==============================  ========  ========  =========  ======  ============
   stock, slices as sinks          -222.3    -151,192  +10.7      90,254  627 to 993
   memories on any leaf net        -576.1    -69,144   +11.9      84,568  578 to 608
   memories on their own clock     -182.2    -20,196   +11.3      83,212  578 to 608
   ==============================  ========  ========  =========  ======  ============

The slices' pins arrive at 233 to 253 ps, and with their insertion delay of
396.6 ps their registers lie -7.9 to +12.2 ps from the top registers' mean
of 637 ps. The worst paths after the tree are
``u_write_combiner.unit_reset -> credit_in`` (-182.2 ps), a synchronous
reset from one register over the whole band, and the read and write
pointers into the far banks (-172 ps).

4 Global route
==============

Global routing of this layout found 23% of the die over capacity, up to
747%. Of the overflow, 84,571 tracks were horizontal in the north band,
all in the rows under the banks above S0 (x 75 to 200 um), and 10,027
horizontal in the middle channel. The sectors fan out over the whole line
buffer and the read data runs east to the fabric register, and under the
banks only M2, M4 and M6 run east and west. The run was stopped before
detailed routing, and the band raised to 70 um.

5 Not checked
=============

No sign-off run. Hold after the tree is met in the flow's own timing; the
flow reads shift mode after func in one session, which a fresh session
would time differently.
