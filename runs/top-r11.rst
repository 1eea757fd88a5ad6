===================================
Run top-r11: channel mouth drivers
===================================

1 Cause
=======

In run top-r10, repair buffers for the routes to S1 and S3 were legalized
round the channels, where no cell may stand.

2 Fix
=====

After the port buffers, each ``rdq_``, ``rdd_``, ``tile_`` and ``rst_n`` pin
of S1 and S3 gets a ``BUFx12f_ASAP7_75t_R`` at the west end of its channel
(the middle channel for S1, the south channel for S3), and the net from it
to the pin is set dont_touch, 902 pins in all.

3 Figures
=========

.. table:: Table 1. Run top-r11 at SS, hold over SS and FF

   ==================  ========  ==========  =========  =======  ===================
   Stage               WNS (ps)  TNS (ps)    Hold (ps)  Cells    Overflow
   ==================  ========  ==========  =========  =======  ===================
   place               +9.8      0           -8.3       71,256
   cts                 -70.2     -4,521      +11.7      82,831
   first route         -104.8    -9,466      -0.4       82,831
   global route        -262.4    -30,384     +13.2      100,617  4,152 tracks
   ==================  ========  ==========  =========  =======  ===================

The channel wire itself took 103 ps and reached the pin with a 309 ps
transition. The return router's registers for S3, however, stood far from
the mouth, and ten buffers led to it::

   -262.4  u_return_router.slice_data_q[1171] -> u_slice3/rdd_data[235]

The driver's name did not match the one that the tool gave it, so it was
not kept from sizing (it became ``BUFx16f``).

4 Decision
==========

The registers behind the drivers are fenced at the mouth (run top-r12).

This run used an intermediate state of the flow of commit 2ad0ce0, with the
changes named here and no later ones.
