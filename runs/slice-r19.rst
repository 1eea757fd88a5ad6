================================================================
Run slice-r19: supply straps and keep-outs at the west-edge pins
================================================================

1 Cause
=======

Sign-off's router check of run top-r27 found 472 ``Lef58EolKeepOut``
markers on M4, every one 0.02 um beyond the end of a slice's west-edge pin
(x 70.404 and 180.564 um, the pins' ends at 0.4 um into S0/S2 and S1/S3).
The abstract showed what stood there: an M4 pad from 0.44 to 0.544 um, one
at every rail, of the via stacks that join the M2 rails to the first M5
strap pair (offset 0.3 um, the second strap at 0.432 to 0.552 um). A top
wire that lands on a pin merges with it, so its line end is the pin's end,
and the pad lies in that end's corner keep-out (0.048 um forward, 0.024 um
to each side). The slice's own check passes the same shapes, where they
belong to its own nets.

The one ``V4.S.1-2-3`` marker of the sampled DRC (70.02, 56.41 um) was a
top V4 cut on the pin ``rdd_data[120]`` of S2, 0.024 um from the slice's
own V4 cut at 0.06 um on the same pin. The abstract carries no cut shapes,
so the top's router could not see it.

2 Fix
=====

* The slice's first M5 strap pair stands 1.0 um in from the west edge
  (offset 1.0 instead of 0.3, pitch 2.7 um as before).
* Once the pins have their final places (flow/slice/keepouts.tcl), the
  slice gets a V4 keep-out within 0.6 um of the west edge, and an M4
  keep-out from 0.46 to 0.6 um, beyond the end-of-line keep-out of a top
  wire on a 0.4 um pin. Its own wires reach the pins from M3. A keep-out
  made before ``place_pins`` left it no slot on the edge (PPL-0076), so
  it comes after.

3 Figures
=========

.. table:: Table 1. Run slice-r19 at SS, hold over SS and FF

   ==============  ========  ========  =========  ======
   Stage           WNS (ps)  TNS (ps)  Hold (ps)  Cells
   ==============  ========  ========  =========  ======
   place           +35.0     0         -6.6       22,851
   cts             +17.0     0         +8.5       24,377
   global route    -35.3     -189      +11.0      25,339
   final           +21.3     0         +13.6      25,792
   ==============  ========  ========  =========  ======

In the new abstract no M4 shape of another net lies within the corner
keep-outs of the pins' ends at 0.44 um; four signal shapes start at
0.169 um, inside the pin zone, as in run slice-r18, where they gave no
marker. The pins kept their edges and order; 587 of 777 moved by up to
0.2 um.

4 Sign-off
==========

The whole run (``signoff run signoff/tsu_slice.toml``, 16.5 minutes at 5
threads) gives ``SIGNOFF PASS`` with 29 checks passed: setup +29.3 ps and
hold +13.4 ps, static IR drop 0.56%, die area 9,712 um2 (within the goal
of 9,500 to 9,845 um2), routing, DRC and LVS clean.
