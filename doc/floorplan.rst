==========================================
Willowherb-TSU slice floorplan
==========================================

1 Outline
=========

The slice ``tsu_slice`` is a square of 130.14 um, with the core equal to the
die. The side is a multiple of 0.27 um, which is a whole number of rows and
of placement sites. The top's floorplan sets the four slices on a pitch of
142 um with 12 um channels, and a column of four staging banks needs 112 um,
so the flow never makes the side smaller than 130 um. It would make it larger
if the synthesized area, with every flop counted as its scan twin, needed more
than 56% of the square.

The first synthesis of the slice gave about 20,700 cells, against the 60,000
of the plan, so the outline is set by the banks and not by the area. The
placed utilization is therefore about 35% (run slice-r5), not the 56% that the
specification asks for. A 56% square would be about 95 um on a side, which
cannot hold a column of four banks.

2 Staging banks
===============

The eight staging banks (``fakeregfile_64x64``, 8.36 um by 28 um) stand in two
columns of four. A bank has all its signal pins on one long edge, on M4. The
east column keeps orientation R0 and stands flush with the die's east edge,
so its pins face west. The west column is mirrored (MY), so its pins face
east. Both columns face a central strip of 36 um, which holds the permutation
outputs, the gather crossbar and the ECC generation. The input path fills the
west part of the slice, beside the input pins.

Table 1 gives the places of the banks, found by the script by master name
and sorted by instance name.

.. table:: Table 1. Staging banks (k is 0 to 3 within a column)

   ===========  ==========  ================  ===========  ==================
   Banks        x (um)      y (um)            Orientation  Pins face
   ===========  ==========  ================  ===========  ==================
   0 to 3       77.42       8.64 + 28.08 k    MY           the strip (east)
   4 to 7       121.78      8.64 + 28.08 k    R0           the strip (west)
   ===========  ==========  ================  ===========  ==================

The bank origins lie on a 2.16 um grid, a common multiple of the row height
(0.27 um) and the M4 pitch (0.048 um), so that every bank pin lands on an M4
track. Rows are cut 1 um around each bank. In front of each column's pins a
band of 4 um is held to 40% cell density during global placement, so that the
router can reach all 208 pins of a bank.

3 Pins
======

Table 2 lists the sides of the pins. Horizontal pins are on M4 and vertical
pins on M5, at least two tracks apart.

.. table:: Table 2. Pin sides

   ==================================  ======  ==================================
   Ports                               Edge    Place
   ==================================  ======  ==================================
   ``rdq_``, ``rdd_``                  west    above the southern fifth
   ``tile_``, ``rst_n``                west    southern fifth, under the top's
                                               descriptor queue
   ``sec_``                            north   anywhere along the edge
   ``clk``                             south   within 1 um of the middle
   ``scan_en``, ``scan_in``,           south   anywhere along the edge
   ``scan_out``
   ==================================  ======  ==================================

4 Power grid
============

The grid ends on M6, and its M6 straps are the supply pins, so M7 stays free
for the top's routes and straps. Table 3 gives its layers.

.. table:: Table 3. Power grid

   =======  ==========  ==========  ==========  ==================================
   Layer    Width (um)  Pitch (um)  Direction   Role
   =======  ==========  ==========  ==========  ==================================
   M1, M2   0.018       0.54        horizontal  rails along the rows
   M5       0.12        5.4         vertical    straps, joined to M2 and to the
                                                banks' M4 supply pins
   M6       0.288       5.4         horizontal  straps and supply pins
   =======  ==========  ==========  ==========  ==================================

Signal routing uses M2 to M6 and the clock M4 to M6.

5 Clock and scan
================

The clock tree is built of BUFx12_ASAP7_75t_R with a skew bound of 30 ps, and
clock wires are estimated on M5. The banks' clock pins (25 fF each) are taken
off the tree builder's macro tree. After the tree is built, each bank gets a
clock buffer of its own, fed from the tree net near it whose arrival, plus
the buffer, comes closest to the flops' mean arrival.

Every flop is swapped for its scan twin after the floorplan, except the first
stage of each synchronizer. After a first global placement the flops are
stitched into 16 chains by location, whose lengths differ by one flop at
most. Each chain climbs the western half of its vertical slab and returns
down the eastern half, so that both ends lie near the scan pins on the south
edge. Each chain end drives its ``scan_out`` port through a buffer of its
own, and the tie cells that held those ports low in the RTL are removed. The test pins of the clock gates that
synthesis inferred are moved from their tie cells to ``scan_en``, and
``scan_en`` is buffered as a tree.

6 Port budgets
==============

Every slice port is registered on both sides of the boundary, so a path
across it has one register and a route on each side. The budgets are derived
from the longest routes in the top's floorplan at SS. The longest route
reaches S1 or S3 from the west column, about 280 um. Buffered wire on M4 to M6
takes about 0.6 ps/um at SS, which gives 170 ps, and a register's clock to
output takes about 55 ps. The top's launching register may sit 30 ps from the
mean clock arrival. An input thus needs about 255 ps on the top's side, and an
output, with 25 ps of setup, about 280 ps. On the slice's side, an input needs
its hold padding (the input delay's minimum is 0, which takes 100 to 160 ps of
delay cells at SS), 25 ps of setup and 30 ps of skew, about 200 ps. An output
needs about 125 ps for clock to output, the wire to its pin and skew.

Of the 647 ps that uncertainty leaves of the period, the spare time is shared
about evenly, which gives the budgets of Table 4.

.. table:: Table 4. Slice port budgets, outside the slice

   ==================  ========================  ==========================
   Ports               func                      shift
   ==================  ========================  ==========================
   inputs              55% (367 ps), minimum 0   50% of 10 ns, minimum 0
   outputs             60% (400 ps), minimum 0   50% of 10 ns, minimum 0
   ==================  ========================  ==========================

Each port has a ``BUFx4_ASAP7_75t_R`` driver and a 4 fF load. The delays count
from the mean clock arrival at the registers.

7 Repair
========

Every port gets a buffer after the first placement. Timing is repaired at
SS and FF with OCV and uncertainty, after placement, after the tree, at
global routing and on extracted wires after detailed routing. After the tree
and at global routing hold is repaired in both modes: shift mode, where
``scan_en`` is free, pads the enable tree and the chains first, and func
mode then repairs setup and pads against its own setup. The constraints are
read again once the tree is built, so that port delays count from the mean
clock arrival. Slew repair keeps 10% of each limit in hand and also buffers
``scan_en``, which func mode holds at 0.
