==============================================
Run top-r6: banks ordered by sector bit
==============================================

1 Cause
=======

In run top-r5 the banks stood in index order, bank 0 at the west. Bank b
holds line bits 64b+63 to 64b, and a line is four sectors of 288 bits, so
each sector bit of a slice goes to four banks 4.5 banks apart. Every
assembly's sector register therefore fanned out over about 150 um of the
band, and the placer left the 1,152 sector registers between x 53 and
269 um. Those nets, with the read data running east to the fabric
register, are what overflowed the band.

2 Fix
=====

Banks b and b+9 hold the same sector bits of sectors p and p+2 and now form
a back-to-back pair. The pairs are ordered by the first sector bit of bank
b, falling from west to east as the slices' sector pins do (4/13, 8/17,
3/12, 7/16, 2/11, 6/15, 1/10, 5/14, 0/9). The four banks of a sector bit
then lie in neighbouring pairs, except bits 0 to 31, whose banks 0/9 and
4/13 stand at the two ends. The netlist was that of run top-r5.

3 Figures
=========

.. table:: Table 1. Placement and tree at SS, hold over SS and FF

   =======================  ========  ==========  =========  ======
   Run, stage               WNS (ps)  TNS (ps)    Hold (ps)  Cells
   =======================  ========  ==========  =========  ======
   top-r5, place            +64.5     0           +0.6       71,870
   top-r6, place            +18.1     0           -3.0       68,450
   top-r5, cts              -382.2    -13,110     +13.0      83,900
   top-r6, cts              -130.1    -2,412      +10.0      81,284
   =======================  ========  ==========  =========  ======

After placement the assembly registers lie a median of 16 to 20 um from
the bank that they feed (90% within 46 to 95 um). The worst paths after the
tree are still the combiner's pointers into the far banks:

    -130.1  u_write_combiner.read_pointer[5] -> g_bank[9]/raddr_in
    -118.3  u_write_combiner.write_pointer[5] -> g_bank[9]/waddr_in

4 Not checked
=============

This netlist was not routed: the RTL with per-group pointers arrived during
the run, and run top-r7 took both changes together, so the effect of the
order alone on global routing was not measured.
