=================================================================
Run top-r28: denser M5 grid, sector wires held whole, slice-r19
=================================================================

1 Changes
=========

On the top of run top-r27, with the slice of run slice-r19:

* Core M5 straps every 2.7 um instead of 5.4 um, and 0.216 um M5 straps
  every 1.08 um over each bank and queue RAM instead of 0.12 um every
  2.16 um (flow/top/grid.tcl). Sign-off's solver, run on the routed layouts
  of runs top-r27 and eco-r2 with the grid built again (the same script and
  the same instance powers), read on VDD:

  .. table:: Table 1. Static drop by grid on fixed layouts (VDD)

     =====================================  ==========  ==========================
     Grid                                   eco-r2      worst node
     =====================================  ==========  ==========================
     as run top-r27                         2.71%       fabric output drivers
     core M5 at 2.7 um                      2.06%       band bank g_bank[11]
     core M5 at 2.7 um and M7 at 5.4 um     1.31%       band banks
     core M5 at 2.7 um, memory M5 as slice  1.72%       slices' supply pins
     =====================================  ==========  ==========================

  The last was kept: it leaves M7, the only layer over the slices, as it
  was.
* The sector wires of the two south slices are held whole from placement
  on (flow/top/place.tcl), as explained in section 2.

2 Trials
========

Four trials on the way to this run were judged at global routing. Table 2
gives them.

.. table:: Table 2. Trials at global routing (setup at SS)

   ==========================================  ========  ==============  ==========
   Trial                                       Setup     Gcells over     Kept
   ==========================================  ========  ==============  ==========
   reset pins with an input delay              -298.9    (stopped at     no
                                               (tree)    the tree)
   slices' scan_out timed in func              -104.7    2,421           no
   new grid, SDC as before                     -104.6    2,420           no
   grid of run top-r27                         -43.4     2,415           no
   slice without the west-edge keep-outs       -102.8    2,584           no
   sector wires held whole (this run)          -24.0     253             yes
   ==========================================  ========  ==============  ==========

* An input delay on ``rst_n`` against the mean register, under the
  set_max_delay -ignore_clock_latency bound, put the register's latency
  into the arrival but not into the bound: -298.9 ps after the tree. The
  bound alone stays, and flat timing now counts such an endpoint as
  bounded (scripts/flat_timing/flat_timing.tcl).
* Timed in func, a slice's ``scan_out`` reaches the unit's port through
  483 ps of the slice's view and 145 ps of channel wire: -104.7 ps. The
  false path through the slices' scan outputs stays in func, and flat
  timing tells its endpoints from unconstrained ones.
* With the slice of run slice-r19 every trial overflowed the middle
  channel by about 2,400 gcells, with the new grid or the old one and with
  or without the slice's keep-outs. Of S2's 288 sector wires, 215 to 240 had
  their first load in the west column (x 40 to 80 um), where run top-r27
  had 27: the placement's repair had buffered them (``max_length`` buffers)
  and, no row lying on their way across the channel and S0, legalized the
  buffers into the west column, so the wires ran west along the middle
  channel against S1's channel wires. Each such wire has one register in
  the band; held whole, it is driven by the slice's ``BUFx12f`` output
  buffer across S0 on M7, as most were in run top-r27.

3 Figures
=========

.. table:: Table 3. Run top-r28 at SS, hold over SS and FF

   ==============  ========  ========  =========  ======  ==============
   Stage           WNS (ps)  TNS (ps)  Hold (ps)  Cells   Overflow, DRC
   ==============  ========  ========  =========  ======  ==============
   place           +16.5     0         -8.1       71,100
   cts             +5.7      0         +11.4      80,033
   global route    -24.0                                  253 gcells
   detailed route  +0.7      0         +12.9      94,543  0 markers
   repair          -24.1     -31       +13.3      94,543
   close           +3.1      0         +16.4      94,835  0 markers
   final           +3.1      0         +16.4      94,835  0 markers
   ==============  ========  ========  =========  ======  ==============

4 Sign-off
==========

The whole run (``signoff run signoff/tsu_top.toml``, 37 minutes at 10
threads) passed 25 checks: setup, hold, transition and capacitance at
every corner, LVS, equivalence, the bench and gate-level runs, coverage,
mutants, crossings, constraints. It read a static drop of 1.72% on VDD and
1.50% on VSS (2.06% in run top-r27), and sign-off's router check found no
marker (472 in run top-r27), so the two pending rows for them were stale.
It missed:

* port skew: ``u_write_combiner.fab_valid_q`` 60.2 ps after the port
  registers' mean at SS (limit 33.3 ps), 48.5 ps at TT and 41.4 ps at FF;
  2 of 3,010 port registers over;
* DRC: one ``V4.S.1-2-3`` marker at (246.49, 219.06) um, a top V4 cut
  beside a V4 cut of S1's own, 0.43 um inside its north edge, on a sector
  pin (the abstract carried no cut shapes);
* the figure record, which waits for a passing run.

5 Next
======

Run top-r29: the slice's abstract carries its own V4 and V5 cuts within
1 um of its edges, and the closure stage moves a port register more than
20 ps from the mean on the extracted tree to a nearby leaf.
