==============================================
Run top-r5: a north band of 70 um
==============================================

1 Cause
=======

Global routing of run top-r4 ran out of horizontal tracks under the line
buffer above S0 (84,571 tracks over) and in the middle channel (10,027).
Under the banks only M2, M4 and M6 run east and west, and over them only
M6, so the band's height sets the east-west capacity that the sectors and
the read data need.

2 Fix
=====

The north band went from 56 to 70 um, which gives the rows under the banks
42 um in place of 28. The die is 302.7 um by 289.7 um (1.045:1).

3 Figures
=========

.. table:: Table 1. Run top-r5, SS with OCV, hold over SS and FF

   ==============  ========  ========  =========  ==========  ======
   Stage           WNS (ps)  TNS (ps)  Hold (ps)  Area (um2)  Cells
   ==============  ========  ========  =========  ==========  ======
   place           +64.5     0         +0.6       55,147      71,870
   cts             -382.2    -13,110   +13.0      56,335      83,900
   ==============  ========  ========  =========  ==========  ======

The first global route (congestion allowed) found 12% of the die over
capacity, up to 144% near (183.5, 256.5) um, with 68 gcell edges short of
free tracks. Repair at global route then added 9,976 hold buffers, and the
second global route found 14% over, up to 475% near (180.1, 216.6) um, at
S1's north-west corner, and stopped the stage (GRT-0116). Its overflow was
44,078 tracks horizontal in the north band and 10,412 horizontal in the
middle channel.

After the tree the worst paths run from the combiner's read and write
pointers into the far banks, through about 500 ps of hold delay cells on
the shared address nets:

    -382.2  u_write_combiner.read_pointer[5] -> g_bank[17]/raddr_in[5]
    -344.5  u_write_combiner.write_pointer[4] -> g_bank[17]/waddr_in[4]

4 Not checked
=============

Detailed routing was not reached, so there are no router DRC, extracted
timing or sign-off figures for the top. An early sign-off run on the placed
DEF passed lock, placement (taps), exceptions and constrained, and failed
sdc only where signoff/tsu_top.toml has no port entry: scan outputs in
func and the functional ports in shift.
