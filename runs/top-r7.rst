==============================================
Run top-r7: group pointers and sector clock
==============================================

1 Cause
=======

The write combiner's RTL now gives every group of three banks its own
pointers, write enable, reset and line clock gate, which removes the
pointer paths of runs top-r5 and top-r6. The hold misses seen in run top-r5
at global routing (``u_slice*/sec_data -> sector_data``, -58 ps at FF) came
from the clock: a sector register behind the combiner gate had 598 ps at SS
(330 ps at FF) against the 555 ps mean that the slices were balanced to,
and the slice view's clock-to-sector arc (446 ps at SS, 238 ps at FF) is
only about 50 ps longer than its insertion delay.

2 Fix
=====

Synthesis was rerun on the new RTL. Each slice branch is now padded to the
mean clock arrival of the sector registers of its own assembly, not to the
mean of all the top's registers (section 14 of the floorplan document).
The top's stage script stops before detailed routing unless the second
global route leaves no congested gcell and setup is within -33 ps.

3 Figures
=========

.. table:: Table 1. Run top-r7 at SS, hold over SS and FF

   ==================  ========  ==========  =========  ======  ===================
   Stage               WNS (ps)  TNS (ps)    Hold (ps)  Cells   Overflow
   ==================  ========  ==========  =========  ======  ===================
   place               +22.7     0           -3.5       70,395
   cts                 -9.2      -121        +13.1      80,001
   first route         -91.6     -9,735      +1.3       80,001  9%, max 145%
   global route        -323.2    -56,715     +11.8      99,810  11%, max 154%
   ==================  ========  ==========  =========  ======  ===================

Against run top-r5, the first global route went from 36,059 to 11,134
tracks over 115% and from 68 to 0 gcell edges without a free track; the
second from 58,244 to 26,576 tracks and from 19,487 to 123 edges, with the
peak from 475% to 154%. The overflow left is horizontal, in the band from
x 128 to 205 um (sectors of S1 and S3 running west and read data running
east) and in the west half of the middle channel (S1's 430 inputs). The
sector registers' clocks now span 512 to 541 ps at SS, and func hold at the
first route is met on every sector path (worst +1.3 ps).

The repair at global routing churns: 15,280 buffers from design repair,
11,341 hold buffers in shift mode, 10,739 buffers removed by setup repair.
Hold buffers in the write multiplexer ahead of the group registers (up to
12 in a row) cost the worst path of the second route:

    -323.2  g_assembly[0].sector_data[45] -> g_group[4].write_data_group[141]
    -265.4  slot_q[49] -> g_group[4].write_data_group[143]

4 Not checked
=============

Detailed routing was not started. The slice branches after the tree were
+10 to +50 ps late against their sector registers, which padding cannot
mend. The RTL's bank groups (banks 3g to 3g+2) do not match the pair order
of run top-r6, so each group's pointers reach banks up to 156 um apart.
