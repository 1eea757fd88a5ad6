==========================================
Willowherb-TSU floorplan
==========================================

The unit is built at two levels. The slice ``tsu_slice`` is hardened once
and placed four times in the top ``tsu_top``, whose own logic (descriptor
queue, read scheduler, return router, write combiner and APB registers)
lies in a ring round the four slices: a column along the west edge and a
band along the north edge. Sections 1 to 7 describe the slice and sections
8 to 15 the top. Figures name the run that made them.

1 Outline
=========

The slice ``tsu_slice`` is a square of 99.09 um, with the core equal to the
die, sized so that the synthesized cells and the eight staging banks fill 56%
of it. The flop area counts each flop as its scan twin, since every flop is
swapped after the floorplan. The side is rounded to the nearest multiple of
0.27 um, which is a whole number of rows and of placement sites, so that the
utilization lands within half a row of 56%. Table 1 gives the derivation from
the synthesis of run slice-r22, and the utilization that sign-off's placement
check read on its routed layout.

.. table:: Table 1. Outline of the slice

   ========================================  ==============
   Item                                      Value
   ========================================  ==============
   Synthesized cells (4,900 flops)           21,479
   Cell area, flops as scan twins            3,640.5 um2
   Staging banks, 8 x 8.36 um x 28 um        1,872.6 um2
   Area at 56%                               9,845 um2
   Side, 367 rows of 0.27 um                 99.09 um
   Core area                                 9,818.8 um2
   Utilization at synthesis                  56.15%
   Utilization after routing                 62.7%
   ========================================  ==============

Placement repair, the clock tree, the port buffers and hold repair add about
585 um2 of cells (4,225 um2 at sign-off), so the routed slice is fuller than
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

The pins of the read path stand low on the west edge, because the top
reaches S1 and S3 through channels below their south-west corners. The tile
pins stand lowest, then the requests and the return data. The sector pins
are held to the middle of the north edge, where the top's bank pairs meet
them, and the scan pins stand at the west end of the south edge, nearest
the top's channel drivers. Table 3 gives the places, measured from the
slice's south-west corner as shares of the 99.09 um edge or in um.
Horizontal pins are on M4 and vertical pins on M5, at least two tracks
apart and 2 um from the corners.

.. table:: Table 3. Pin places

   ==================================  ======  ==================================
   Ports                               Edge    Place
   ==================================  ======  ==================================
   ``tile_``, ``rst_n``                west    2 um to 7% (6.9 um)
   ``rdq_`` (with ``rdq_shift``)       west    7% to 20% (6.9 to 19.8 um)
   ``rdd_``                            west    20% to 60% (19.8 to 59.5 um)
   ``sec_``                            north   30 to 80 um
   ``clk``                             south   within 1 um of the middle
   ``scan_en``, ``scan_in``,           south   2 to 14 um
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
                                                  cut over the banks; the first
                                                  pair 1.0 um from the west edge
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
Sign-off's IR check of run slice-r22 read 0.47% (3.3 mV, at the ``sec_``
output buffers under the north edge).

The first strap pair stands 1.0 um in from the west edge. At 0.3 um its via
stacks put an M4 pad 0.04 um beyond the end of every west-edge pin, where a
top wire landing on the pin has its end-of-line keep-out: sign-off's router
check of the top counted 472 such markers (run top-r27). For the same
reason the slice keeps its own V4 cuts more than 0.6 um from the west edge
and its own M4 out of 0.46 to 0.6 um there, so that its wires reach those
pins from M3 and no cut of its own stands beside a top via on a pin (run
slice-r19). The abstract carries no cut shapes, so the top cannot see them.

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
across it has one register and a route on each side. The top places no
buffer between a slice pin and its nearest top cell, which for S1 and S3 is
a channel driver or receiver at the channel's mouth, and those routes run 60
to 200 um on M4 to M7. The budgets are derived from the longest of them at
SS. On the top's side, an input takes a register's clock to output (about
55 ps), up to 30 ps of the launching register's offset from the mean clock
arrival, and the channel driver and wire, about 250 ps in all (a slice's
scan output took 145 ps of channel wire in the trials of run top-r28). An
output takes the same wire, 25 ps of setup and 30 ps of offset, about
200 ps, and more for the request outputs of S1 and S3, whose receivers at
the channel mouths feed the shared-memory address registers along the west
edge. On the slice's side, an input needs its input buffer and wire under a
250 ps edge, 25 ps of setup and 30 ps of skew, and an output about 125 ps
for clock to output into 60 fF, the wire to its pin and skew.

Every slice input must change no earlier than 40 ps after the slice's mean
clock arrival at FF. This is the top's obligation, and the slice's minimum
input delay. The top's hold check against the slice's fast timing view holds
it there, and flat timing at FF found every path into the slices at least
55 ps after that arrival (run top-r16). Against 40 ps, the capture
registers' lateness at FF (35 ps on the input traced in run slice-r13)
and the 8 ps of hold uncertainty leave little to pad, where a minimum of 0
had taken about 170 ps of hold delay cells at SS on each input.

Of the 647 ps that uncertainty leaves of the period, an input thus has
367 ps outside the slice and 280 ps inside, and an output 400 ps outside and
247 ps inside. Table 5 gives the budgets.

.. table:: Table 5. Slice port budgets, outside the slice

   ==================  ===========================  ===========================
   Ports               func                         shift
   ==================  ===========================  ===========================
   inputs              55% (367 ps), minimum 40 ps  50% of 10 ns, minimum 40 ps
   outputs             60% (400 ps), minimum 0      50% of 10 ns, minimum 0
   ==================  ===========================  ===========================

Every input has a ``BUFx4_ASAP7_75t_R`` driving cell. The delays count from
the mean clock arrival at the registers.

The sectors of the southern slices cross the middle channel and
the northern slices on M7 for about 140 um to their one register each in
the band; the top holds those wires whole from placement on, because a
repeater can stand nowhere on their way, and the repair's buffers for S2's
sectors, legalized into the west column, once led 240 of them west along
the middle channel, which overflowed (the trials of run top-r28). The read,
tile, sector and scan wires of 60 to 200 um load a pin with about 60 fF,
and the slice is built for those loads, as Table 6 gives. Every output,
``scan_out`` included, is timed into 60 fF. Each ``rdq_``, ``tile_`` and
``sec_`` output is driven by its own ``BUFx12f_ASAP7_75t_R``, which repair
may not size down, so that the output arcs of the timing views stay short at
the top's loads, and each chain end drives its ``scan_out`` pin through the
same cell. Every input but ``clk`` and ``rst_n`` carries a transition of
250 ps, the scan inputs too, because the top drives them like the channel
inputs. The flow and sign-off time the inputs from the driving cell, which
the timer puts ahead of a transition, so that figure holds in the timing
views alone, whose constraints leave the driving cell out.

.. table:: Table 6. Port loads for the top's channels

   ======================================  ==========================================
   Ports                                   Constraint
   ======================================  ==========================================
   ``rdq_``, ``tile_``, ``sec_`` outputs   60 fF load, ``BUFx12f_ASAP7_75t_R``
                                           at each pin
   ``scan_out``                            60 fF load, ``BUFx12f_ASAP7_75t_R`` at
                                           the chain's end
   ``rdd_``, ``rdq_gnt``, ``rdq_shift``,   250 ps input transition in the timing
   ``tile_``, ``sec_pause``, ``scan_en``,  views
   ``scan_in`` inputs
   ======================================  ==========================================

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

8 Top outline
=============

The top's outline follows from the slice's side and from four margins that
the data flow sets. The four slices stand in two rows of two, all in R0,
with their inputs on the west edge and their sectors on the north edge. The
west column holds the shared-memory registers at their pins, the read
scheduler, the return router, the descriptor queue and the APB registers.
The north band holds the line buffer, the write combiner and the fabric port
registers. East of the slices a strip is kept free for the later move of
the write port to the east edge. Table 7 derives the die from the slice
outline, as flow/top/floorplan.tcl does.

The height follows from the data flow alone: the south channel that feeds
S3, two slices and the channel between them, and the north band, which
holds the 28 um banks and the combiner's rows under them. The width has
one free term, the east strip. The moved write port puts its 1,195 pins on
the northern 60% of the east edge, 184.5 um, and its wires run from the
fabric register in the north-east corner down through the strip. At
59.6 um the strip gives 1,240 M5 and 930 M7 tracks across, about 1.8 tracks
a signal on those two layers, and it brings the outline to 1.1:1, the
target of the plan.

.. table:: Table 7. Derivation of the top's outline (run top-r35)

   ==================================  ========  ========  ======================================
   Item                                Set (um)  Got (um)  Reason
   ==================================  ========  ========  ======================================
   slice side                          99.09     99.09     slice abstract
   west column                         70.0      69.98     input registers within 15 um of their
                                                           pins, scheduler, router, queue RAMs
   channel between slices              12.0      11.93     plain routing, limit of the plan;
                                                           11.07 between the rows
   south channel, under S2 and S3      12.0      10.80     plain routing, feeds S3
   north band                          88.0      88.02     28 um banks and 60 um of rows under
                                                           them for the combiner and its routes
   east strip                          59.6      59.62     tracks for the moved write port's
                                                           1,195 wires, and the outline's aspect
   die width                                     339.71    69.98 + 2 x 99.09 + 11.93 + 59.62
   die height                                    308.07    10.8 + 2 x 99.09 + 11.07 + 88.02
   aspect                                        1.103     1.1:1, 1.08 to 1.12
   ==================================  ========  ========  ======================================

Slice origins lie on a grid of 0.432 um in x and 2.16 um in y, common
multiples of the site (0.054 by 0.27 um) and of the M4 and M5 pitch
(0.048 um), so that every slice pin lands on a track of the top. Snapping
down to that grid makes the channels slightly narrower than 12 um. The core
equals the die.

A band of 40 um (run top-r2) left about 10 um of rows under the banks, and
the combiner's 10,000 flops (four assemblies of 1,152 bits, the 1,152-bit
line write register, a metadata queue of 3,328 flops and the fabric
register) spilled into the west column and the corner east of S3, 200 to
300 um from the line buffer. At 56 um the band took them, but global
routing found the rows under the banks over S0 short of horizontal tracks
by 84,571 in all (run top-r4): every sector fans out over the whole line
buffer, the read data runs east to the fabric register, and over the banks
only M6 runs east and west. At 70 um that overflow halved (run top-r5). At 70 um global routing still left 112 gcell
edges without a free track above S1's north-west corner, where the read
data running east meets the sectors of S1 and S3 running west (run
top-r9). At 88 um, with the read data registered beside the banks, every
congested edge keeps a free track (run top-r10). The east strip grew with
the band, to 36 um in run top-r16 (1.023:1), and to 59.6 um in run
top-r17, which set the outline at 1.1:1.

9 Top macros
============

Table 8 gives the places of the slices, found by master and numbered by the
digit in their instance names.

.. table:: Table 8. Slices (run top-r5)

   ===========  ===========  ===========  ===========  ======================
   Instance     x (um)       y (um)       Orientation  Reached through
   ===========  ===========  ===========  ===========  ======================
   u_slice0     69.98        120.96       R0           west column
   u_slice1     180.14       120.96       R0           middle channel
   u_slice2     69.98        10.80        R0           west column
   u_slice3     180.14       10.80        R0           south channel
   ===========  ===========  ===========  ===========  ======================

The 18 line buffer banks (``fakeregfile_64x64``) stand in nine pairs along
the north edge, from about 7 um off the west edge to 2 um short of the
fabric port region. Each pair is an R0 bank and an MY bank back to back, so that both
banks' pins face outwards and every gap between pairs holds the pins of two
banks. The pairs stand 23.52 um apart, which leaves gaps of about 6.8 um. The
bank row lies on the 2.16 um grid that rows and M4 tracks share, so that
every bank pin lands on an M4 track (run top-r12), with the banks' tops
0.89 um under the die's edge (y 278.64 to 306.64 um). The rows under them
hold the combiner's write drivers and each pair's read register. Banks b and b+9 hold the same sector bits of
sectors p and p+2 and form a pair. The pairs stand in falling order of the
first sector bit of bank b from west to east (4/13, 8/17, 3/12, 7/16, 2/11,
6/15, 1/10, 5/14, 0/9), as the slices' sector pins do, so that the four
banks of one sector bit lie in neighbouring pairs (run top-r6). Only bits 0
to 31 reach both ends of the line buffer.

The two queue RAMs (``fakeram7_128x64``) stand side by side at the south end
of the west column, at x 15.98 and 42.34 um and y 10.8 um, with their pins
facing each other across a gap of 9.6 um that holds the queue's logic. The
16 um between the west edge and the first RAM stay for the shared-memory
registers of the southern pins.

10 Top keep-outs
================

Table 9 lists the placement blockages. Rows are cut out of every one of
them before the taps go in, so that no tap or endcap lies there and no row
is left without a tap. Rows are also cut 2 um round every macro.

.. table:: Table 9. Keep-outs (run top-r35)

   ====================  ======================  =======================  =========================================
   Keep-out              x (um)                  y (um)                   Reason
   ====================  ======================  =======================  =========================================
   vertical channel      169.07 to 181.01        10.80 to 220.05          plain routing to S1 and S3
   middle channel        69.98 to 280.10         109.89 to 120.96         plain routing to S1
   south channel         69.98 to 280.10         0 to 10.80               plain routing to S3
   east strip            280.10 to 339.71        120.96 to 220.05         kept free for the moved write port
   corner east of S3     280.10 to 339.71        0 to 120.96              no logic of its own; buffers there led
                                                                          routes to S3 round the die (run top-r3)
   ====================  ======================  =======================  =========================================

The east strip keeps its routing tracks: it is a placement blockage only.
Its rows are cut, so the later move must add rows and taps there with the
register it places.

11 Fenced registers
===================

The registers on the fabric port (``fab_valid``, ``fab_addr`` and
``fab_data`` out, ``fab_credit`` in, 1,195 in all) are found from the ports,
through buffers and inverters, and fenced (an exclusive region) into the
north-east corner under the ``fab_`` pins: x 220.11 to 339.71 um, y 284.07
to 308.07 um. The gate that merges each one's synchronous reset into its D
pin joins the fence too, because it was otherwise placed beside the reset
synchronizer (run top-r14). The fence leaves the band under it open, so
that clock and repair buffers of these registers, which join no group, are
legalized close by. The buffers that the flow puts on the fabric ports join
the fence. Scan swapping makes every flop anew, so the fence is built after
the swap.

S1 and S3 are reached only through the middle and south channels, where no
cell may stand, and repair buffers for those routes were legalized round the
channels (run top-r10). The top's registers that drive the west-edge pins of
S1 and S3 (``rdq_gnt``, ``rdd_``, ``tile_``, ``rst_n``), with any inverter or
buffer that serves that one pin, are therefore fenced at the west end of
the slice's channel, and each pin gets one ``BUFx12f_ASAP7_75t_R`` there,
whose wire to the pin is kept from repair. The slices' request outputs
(``rdq_req``, ``rdq_addr``) get the same cell at the mouth as a receiver,
but their registers stay free, because each feeds the shared-memory
address registers along the whole west edge (run top-r12). The request
wires keep to M4 to M7, whose resistance is about half that of M2 and M3.
The other channel wires may use every layer, because M4 and M6 hold only
about 420 tracks across a channel (run top-r15). S1's and S3's scan pins,
at the west end of their south edges, get a driver at the mouth too (run
top-r17). S1's fence stands across the middle channel's mouth. S3's lies
along the south edge, at the south channel's mouth, under the queue RAMs,
so that its drivers spread under five M7 straps where a 9 um column had
two, and no wire climbs the fence's height to reach the channel (run
top-r17). Table 10 gives the fences.

.. table:: Table 10. Channel mouth fences (run top-r27)

   ========  =================  =================  ============  =============
   Slice     x (um)             y (um)             Cells fenced  Pins driven
   ========  =================  =================  ============  =============
   u_slice1  60.98 to 69.98     83.16 to 147.16    686           484
   u_slice3  44.98 to 69.98     0 to 19.44         686           484
   ========  =================  =================  ============  =============

The channel wires are the top's longest unbuffered routes, up to about
200 um each. With the slices' read pins in the lower 60% of their west
edges most reach the pins within their limit of about 320 ps. A channel
wire that the closure stage finds above 280 ps or its limit, read with
``scan_en`` free, gets a BUFx24 driver in place of the BUFx12f and is
routed again on M4 to M7, and a wire still slow after that on M6 and M7
only. A wire that the router leaves a marker on is routed again on M4 and
M5 alone, its pin's layers: in a trial of run top-r35 two wires to S1's
west pins ended M6 inside the slice's edge and kept a short each through
every round. The rounds go on until no wire is slow and no marker is left,
five at most. In run top-r35 the first round found 10 slow wires and the
second none, which left 10 BUFx24 drivers and no router marker.

12 Top pins
===========

Table 11 gives the sides of the top's ports. Horizontal pins are on M4 and
M6, vertical pins on M5 and M7, two tracks apart at least.

.. table:: Table 11. Top pin sides

   ==========================================  ======  =======================================
   Ports                                       Edge    Place
   ==========================================  ======  =======================================
   ``smem_req``, ``smem_addr``, ``smem_gnt``,  west    eight bands of 35.71 um from the south;
   ``smem_rdata``                                      band k holds banks k, 8+k, 16+k, 24+k
   ``fab_``                                    north   x 220.14 to 305.87 um, over the fence
   ``clk``                                     south   x 61.98 to 65.98 um, where the slice
                                                       branches leave
   ``desc_``, ``apb_``, ``apb_pclk``,          south   x 2 to 59.98 um, under the west column
   ``rst_n``, ``apb_presetn``, ``scan_``
   ==========================================  ======  =======================================

In the ECO revision the 1,195 ``fab_`` pins stand on the east edge from
y 186.64 to 306.01 um (run eco-r8), filled from the north end down one each 0.100 um
and alternating between M4 and M6 (598 and 597 pins, 0.200 um apart on
each layer, about four M4 and three M6 tracks). The revision's stage
gives each pin to the port that an estimate of its slack after the move
favours, so that the longest wires fall on the outputs with the most
slack. Routed, the fabric nets from their drivers to the pins average
140.8 um and the longest is 216.8 um (run eco-r4; spread evenly over the
whole northern 60% of the edge at 0.151 um, they averaged 171.3 um and
reached 254.0 um, run eco-r3). At 0.080 um the bus detoured at the pins,
and at 0.120 um the lowest wires were too slow (run eco-r4's trials).

The read scheduler and the return router select among the four groups bank
by bank, so with banks k of all groups in one band each of their
multiplexers stays within 36 um of its pins. The scan ports stand under the
west column rather than under the south channel, because nothing can be
placed there and a port's buffer would be legalized far from it.

13 Top power grid
=================

Table 12 gives the top's grid. The slices carry theirs up to M6 with their
M6 straps as supply pins; the top's M7 straps cross them and drop onto those
straps. The top's supply pins are its M7 straps.

.. table:: Table 12. Top power grid

   =========  ==========  ==========  ==========  ===========================================
   Layer      Width (um)  Pitch (um)  Direction   Role
   =========  ==========  ==========  ==========  ===========================================
   M1, M2     0.018       0.54        horizontal  rails along the rows
   M5         0.12        2.7         vertical    straps over the top's rows, joined to M2
   M5         0.216       1.08        vertical    straps over each bank and queue RAM, joined
                                                  to their M4 supply pins and to M6
   M6         0.288       5.4         horizontal  straps over the top's rows
   M7         0.544       10.8        vertical    straps over the whole die, the slices too,
                                                  and supply pins
   =========  ==========  ==========  ==========  ===========================================

Every M6 to M7 connection, onto the top's straps and onto the slices' pins,
has its cuts 0.078 um apart, because the default via array of the grid
generator sets them 0.066 um apart and breaks the 0.045 um cut spacing of
the kit's V6 rule. The M7 straps take about 6% of the M7 tracks over a
slice, which is the only layer on which the top crosses a slice.

The static drop limit of 3% a rail is shared as 1.0% inside a slice and
2.0% at the top. The 18 banks count 36 mW and the queue RAMs 3 mW, all in
the north band and the west column's south end. With core M5 straps every
5.4 um and 0.12 um memory straps every 2.16 um, the band's banks set the
top's drop at 2.06% (run top-r27), and the ECO revision's fabric output
drivers, a row of them between two straps under the north edge, 2.86% (run
eco-r2). Sign-off's solver, run on those two layouts with the grid built
again, read 2.06% with the core straps at 2.7 um and 1.72% once the memory
straps were those of the slice's staging banks; run top-r28 reads 1.72% on
VDD and 1.50% on VSS.

14 Top clock
============

The slices' registers lie behind their own tree, whose insertion delay the
slice's slow view gives as ``max_clock_tree_path``, by the transition at
its ``clk`` pin (302.6 ps at 10 ps, 313.7 ps at 40 ps and 326.1 ps at 80 ps
in the view of run slice-r22). Every register of the unit must sit within
120 ps of the others and within 650 ps of the ``clk`` port at SS, so each
slice's ``clk`` pin is reached that much earlier than the top's registers.

The top's tree is built by the tree builder from the ``clk`` port over the
top's registers and clock gates alone, of ``BUFx12``, ``BUFx16f`` and
``BUFx24`` cells with a ``BUFx24`` at its root. The slices' ``clk`` pins and
the memories' clock pins leave the net before it is built. Each slice then
gets a branch of its own from the port's net: a ``BUFx24`` driver at the
mouth of the channel that leads to its pin (at the east edge of the west
column, at the pin's height), and ahead of it as many pad buffers as bring
the slice's latency to the mean arrival of the sector registers of its own
line assembly, in three rounds. A slice's latency is its pin's arrival and
its view's insertion delay at the pin's transition. Those registers take
the slice's widest output, whose arc is only about 50 ps longer than the
insertion delay, and sit behind the combiner's clock gate (run top-r7).
The wire from the driver to a pin crosses a channel, where no cell may
stand, about 50 um for S0 and S2 and 165 um for S1 and S3, and keeps to M6
and M7, whose resistance is the lowest of the signal layers. Each memory
gets one clock buffer beside its pins, fed from the tree net of a register that
shared its clock net before the tree, so that the gating stays as written,
at the level whose arrival plus the buffer comes 40 ps ahead of the
registers' mean. The banks' inputs need about 50 ps of hold, and their
address and write data nets fan out to many banks, where hold buffers cost
setup.

Table 13 gives the balance at SS after the tree of run top-r35.

.. table:: Table 13. Clock balance at SS after the tree (run top-r35)

   ========================================  ================
   Item                                      Value
   ========================================  ================
   top registers, mean latency               549.3 ps
   slice clk pins, arrival                   213.4 to 236.5 ps
   slice clk pins, transition                33.9 to 101.9 ps
   slice latency, pin and view               538.3 to 557.6 ps
   slices against their sector registers     -8.9 to +10.0 ps
   pad buffers on the branches               15
   ========================================  ================

The tree reaches the top's registers at 509.0 to 531.1 ps at its stage, 11
levels deep with 800 buffers (run top-r35). Built of ``BUFx12`` alone on
the same placement it was 12 levels deep with 1,145 buffers and reached
them at 569.4 to 599.6 ps (run top-r34): its upper levels wind round the
ring of the top's logic, about 100 um a level, and the largest buffers
drive those spans faster. Behind the tree's clock gates lie whole
sub-trees, 7,988 registers behind the line combiner's gate alone, so the
tree's latency is that of its longest gated path.

With BUFx12 branch drivers and the view's middle entry (run top-r34), S1's
and S3's pins saw their 165 um channel wires' full slope, and the unit's
flat timing put S1's flops 60 ps after the balance's reckoning, its
latest sinks at 707.5 ps against the limit of 650 ps.

The APB clock has its own tree of 62 registers (156 to 161 ps).

The closure stage, on the extracted tree, mends two things that the tree's
stage judges only by the placement's estimates. A port register more than
20 ps from the port registers' mean moves to a leaf below the same clock
gate whose buffer stands within 45 um and whose arrival lies within 20 ps
of the mean; the registers behind a port's logic count too, as sign-off
counts them (``fab_valid_q`` and the ``fab_credit`` register in run
top-r30, 27.6 ps from the mean at sign-off against 33.3 ps). And each
slice's latency, on the extracted wires, is held against its sector
registers again: a branch more than 10 ps early gets one pad buffer per
22 ps, and one more than 10 ps late loses as many of the tree stage's pads
as bring it nearest, since the tree's stage reckons the channel wires by
the placement's estimates (run top-r35: S1 21.8 ps late with a pin
transition of 131.0 ps, one pad taken out).

After its repair on exact parasitics, the closure stage trades hold pads on
setup-critical paths. The inputs' hold pads are put in against the clock
estimates of earlier stages and stay when the routed tree leaves the path
more hold margin: in run top-r30 the descriptor inputs kept up to three
pads (166 ps at SS) with 36 ps of hold at FF, while their setup slack was
3 to 10 ps, and flat timing missed one by 0.3 ps. Each pad on a path under
25 ps of setup slack at SS steps down to a faster cell (``HB4xp67`` to
``HB1xp67``, then ``BUFx2``, then ``BUFx2`` in LVT and SLVT) while the
hold through it at FF stays at least 20 ps, 10 ps above the repair's
margin. The port budgets count from a reference register that the
constraints pick by the clock arrivals, so the trade reads them again
first: on run top-r35 the trade, 15 ps deep against an earlier pick, left
the descriptor inputs with five ``BUFx2`` pads each and 35 ps of hold,
and sign-off read -0.9 ps of setup on four of them. On run top-r36 the
trade took 918 steps on 784 pads, and sign-off read +5.3 ps of setup
(``desc_data[43]``) in the release run of commit ef0d9ab.

15 Top scan
===========

Every top flop but the synchronizers' first stages takes its scan twin after
the floorplan. After the first timing-driven placement the flops are
stitched by location into the top's 16 chains: 15 chains of the ``clk``
flops (``scan_in[14:0]`` to ``scan_out[14:0]``) and chain 15 of the 62
``apb_pclk`` flops, so that no chain mixes the clocks. Chain 15's ports are
timed against ``apb_pclk``. The slices' chains pass through the top as the
RTL wires them, ``scan_in[16*(s+1)+15 : 16*(s+1)]`` to slice s and back.
