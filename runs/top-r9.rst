============================================
Run top-r9: committed flow from a clean build
============================================

1 Cause
=======

The flow of run top-r8b was run again to global routing from a clean build,
to judge the band before any change.

2 Figures
=========

.. table:: Table 1. Run top-r9 at SS, hold over SS and FF

   ==================  ========  ==========  =========  ======  =========================
   Stage               WNS (ps)  TNS (ps)    Hold (ps)  Cells   Overflow
   ==================  ========  ==========  =========  ======  =========================
   place               +17.4     0           -4.9       73,510
   cts                 -93.8     -1,105      +9.9       79,072
   first route         -184.6    -7,726      +0.6       79,072
   global route        -242.8    -46,301     +11.8      97,209  30,277 tracks, max 154%
   ==================  ========  ==========  =========  ======  =========================

Global routing left 112 gcell edges without a free track, above S1's
north-west corner. The worst 92 of the 100 worst paths ran from a line
buffer bank to the fabric port register::

   -242.8  u_write_combiner.g_bank[13].u_bank.u_macro/rdata_out[5]
           -> u_write_combiner.fab_data_q[837]

The bank's clock to output is 240 ps at SS, and bank 13 stands in the
westernmost pair, about 250 um from the fabric register's fence, so the
read data crossed the band through 15 slew buffers.

3 Decision
==========

The read data needs a register beside the banks (run top-r10), and the band
needs more horizontal tracks.
