==========================================
Willowherb-TSU slice floorplan
==========================================

1 Outline
=========

The slice ``tsu_slice`` is a square of 98.55 um, with the core equal to the
die, sized so that the synthesized cells and the eight staging banks fill 56%
of it. The flop area counts each flop as its scan twin, since every flop is
swapped after the floorplan. The side is rounded up to a multiple of 0.27 um,
which is a whole number of rows and of placement sites. Table 1 gives the
derivation from the synthesis of run slice-r11, and the utilization that
sign-off's placement check read on its routed layout.

.. table:: Table 1. Outline of the slice

   ========================================  ==============
   Item                                      Value
   ========================================  ==============
   Synthesized cells (4,731 flops)           20,778
   Cell area, flops as scan twins            3,542.1 um2
   Staging banks, 8 x 8.36 um x 28 um        1,872.6 um2
   Area at 56%                               9,669 um2
   Side, 365 rows of 0.27 um                 98.55 um
   Core area                                 9,712.1 um2
   Utilization at synthesis                  55.8%
   Utilization after routing                 63.7%
   ========================================  ==============

Placement repair, the clock tree, the port buffers and hold repair add about
720 um2 of cells (4,259 um2 at sign-off), so the routed slice is fuller than
the synthesized one. The side never falls below 80 um, which the four bank
columns and their two strips need.

2 Staging banks
===============

The eight staging banks (``fakeregfile_64x64``, 8.36 um by 28 um) stand in
four columns of two, arranged as two facing pairs. A bank has all its signal
pins on one long edge, on M4, which faces west in orientation R0. From east
to west the slice holds an R0 column flush with the east edge, a strip of
18 um, a mirrored (MY) column, then back to back a second R0 column, a second
strip of 18 um and a second MY column. Each strip thus faces the pins of four
banks and holds their part of the permutation outputs, the gather crossbar
and the ECC generation. The input path fills the west 29 um of the slice
beside the input pins, and rows are free north and south of the banks over
the whole width.

The strips are sized for the logic of four banks. The permutation, staging,
gather and ECC generation modules hold 2,645 of the 4,731 flops, and by that
share about 990 um2 of cells a strip. At the placement density of 0.65 over
the full height this needs 15.5 um, and the two keep-out bands in front of
the pins take about 2.7 um more.

Table 2 gives the places of the banks, which the script finds by master name
and sorts by instance name.

.. table:: Table 2. Staging banks (run slice-r11)

   ======  ==========  ==============  ===========  ==========================
   Banks   x (um)      y (um)          Orientation  Pins face
   ======  ==========  ==============  ===========  ==========================
   6, 7    90.19       19.44, 47.52    R0           the east strip (west)
   4, 5    63.83       19.44, 47.52    MY           the east strip (east)
   2, 3    55.47       19.44, 47.52    R0           the west strip (west)
   0, 1    29.11       19.44, 47.52    MY           the west strip (east)
   ======  ==========  ==============  ===========  ==========================

The east strip spans x 72.19 to 90.19 um and the west strip x 37.47 to
55.47 um. The banks occupy y 19.44 to 75.52 um, which leaves 19.4 um of rows
to the south and 23.0 um to the north. The bank origins lie on a 2.16 um grid
in y, a common multiple of the row height (0.27 um) and the M4 pitch
(0.048 um), so that every bank pin lands on an M4 track. Rows are cut 1 um
around each bank. In front of each column's pins a band of 4 um is held to
40% cell density during global placement, so that the router can reach all
208 pins of a bank.

3 Pins
======

Table 3 lists the sides of the pins. Horizontal pins are on M4 and vertical
pins on M5, at least two tracks apart.

.. table:: Table 3. Pin sides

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
for the top's routes and straps. Table 4 gives its layers.

.. table:: Table 4. Power grid

   =========  ==========  ==========  ==========  ==================================
   Layer      Width (um)  Pitch (um)  Direction   Role
   =========  ==========  ==========  ==========  ==================================
   M1, M2     0.018       0.54        horizontal  rails along the rows
   M5         0.12        2.7         vertical    straps, joined to M2 and M6,
                                                  cut over the banks
   M5, banks  0.216       1.08        vertical    straps over each bank, joined to
                                                  its M4 supply pins and to M6
   M6         0.288       5.4         horizontal  straps and supply pins
   =========  ==========  ==========  ==========  ==================================

A bank draws about 15 mA (its Liberty power and the 2.0 mW that the
specification adds). Its straps give it seven or eight of each net, with two
cuts onto each M4 pin and four onto each M6 strap. The core straps stand
2.7 um apart, so that the cells at a row end beside a bank column, among them
the banks' clock buffers, lie within 2.7 um of a strap. The static drop inside
the slice is limited to 1.0% of the supply, its share of the 3% a rail.
Sign-off's IR check of run slice-r11 read 0.48% (3.4 mV, at the ``sec_``
output buffers under the north edge), with the banks at 2.5 mV.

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
about evenly, which gives the budgets of Table 5.

.. table:: Table 5. Slice port budgets, outside the slice

   ==================  ========================  ==========================
   Ports               func                      shift
   ==================  ========================  ==========================
   inputs              55% (367 ps), minimum 0   50% of 10 ns, minimum 0
   outputs             60% (400 ps), minimum 0   50% of 10 ns, minimum 0
   ==================  ========================  ==========================

Every input has a ``BUFx4_ASAP7_75t_R`` driving cell and every output at
least a 4 fF load. The delays count from the mean clock arrival at the
registers.

The top's plain channels hold no buffer between a slice pin and the nearest
top cell. The sectors of the southern slices cross the northern slices on M7
for about 140 um, and the read and tile wires of S1 and S3 run 140 to 270 um
through the channels, which is about 60 fF at a pin. The slice is therefore
built for those loads, as Table 6 gives. Each ``rdq_``, ``tile_`` and
``sec_`` output is timed into 60 fF and driven by its own
``BUFx12f_ASAP7_75t_R``, which repair may not size down, so that the output
arcs of the timing views stay short at the top's loads. The ``rdd_``,
``rdq_gnt``, ``tile_`` and ``sec_pause`` inputs carry a transition of
150 ps. The flow and sign-off time the inputs from the driving cell, which
the timer puts ahead of a transition, so that figure holds in the timing
views alone, whose constraints leave the driving cell out.

.. table:: Table 6. Port loads for the top's channels

   ===================================  ==========================================
   Ports                                Constraint
   ===================================  ==========================================
   ``rdq_``, ``tile_``, ``sec_``        60 fF load, ``BUFx12f_ASAP7_75t_R``
   outputs                              at each pin
   ``rdd_``, ``rdq_gnt``, ``tile_``,    150 ps input transition in the timing
   ``sec_pause`` inputs                 views
   ``scan_out``                         4 fF load, ``BUFx2_ASAP7_75t_R`` at the
                                        chain's end
   ===================================  ==========================================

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
``scan_en``, which func mode holds at 0. Because the timer sees no slew on a
net held constant, the repair on extracted wires runs once more in shift mode,
where it reaches the ``scan_en`` tree.

The hold delay cells (``HB1xp67`` to ``HB4xp67``) may be used by hold repair
only. Port buffering, slew repair and setup repair never take one as a plain
buffer. The repair on extracted wires pads hold with plain buffers.
