Run top-r17: outline 1.1:1, south fence at the channel mouth, scan drivers
==========================================================================

1 Cause
=======

Run top-r16 was 314.71 x 307.53 um (1.023:1), its S3 mouth drivers stood
in a 9 um strip under two M7 straps (IR 2.31%), its channel wires and the
slices' scan inputs reached 473 ps of transition, and one port register,
``u_read_scheduler.smem_addr_q[346]``, hung below two leaf buffers in
series (55 ps after the port registers' mean).

2 Fix
=====

- The east strip grew from 36 to 59.6 um, for the moved write port's
  buffers, which makes the die 338.31 x 307.53 um (1.100:1). The fabric
  fence keeps its west end at x 218.71 um and reaches the east edge.
- S3's fence lies along the south edge at the south channel's mouth, 25 um
  wide and 19.44 um high, under the queue RAMs, which moved up to y 21.6 um
  (on the 2.16 um bank grid).
- Every scan pin of S1 and S3 gets a channel driver at the mouth.
- After the tree, a port register more than 15 ps from the port registers'
  mean moves to a nearby port register's leaf below the same gate.
- The slices are run slice-r13.

3 Figures
=========

A first attempt placed the queue RAMs at y 22.95 um, off the M4 tracks, and
the routability gate stopped it (``DRT-0073 No access point for
u_descriptor_queue.u_ram_low.u_macro/rd_out[0]``, 276 pins). The figures are
of the second attempt.

.. table:: Table 1. Run top-r17 at SS

   ==============  ========  ========  =========  ======  ==============
   Stage           WNS (ps)  TNS (ps)  Hold (ps)  Cells   Overflow, DRC
   ==============  ========  ========  =========  ======  ==============
   place           +0.9      0         -8.2       71,760
   cts             -1.4      -1        +10.1      79,569
   global route    -16.2               +10.0              127 gcells
   detailed route  -117.1    -715      +2.4       91,402  0 markers
   final           -117.9    -722      +2.4       91,402  0 markers
   ==============  ========  ========  =========  ======  ==============

The channel paths to S3 left the worst list. The repair on extracted wires
after detailed routing put a chain of 13 buffers on S2's ``sec_valid``,
legalized in the west column off its M7 route over S0, which cost 350 ps.
Transition was over on 24 pins: the slices' ``scan_out`` wires (397 ps)
and four return wires to S1 and S3 (up to 354 ps). The port-register step
moved no register: at the tree's estimate none was 15 ps off.
