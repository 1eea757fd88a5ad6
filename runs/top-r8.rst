==============================================
Run top-r8: routability and upper-layer reserve
==============================================

1 Cause
=======

After run top-r7 the band's east half and the middle channel still lacked
horizontal tracks, while the band under the fabric fence (x 240 to 302 um)
held no cells. Through routes there use M4 to M7, which kept the same 25%
reserve for pin access as M2 and M3.

2 Fix
=====

Global placement ran routability-driven, and global routing kept 25% of
M2 and M3 and 15% of M4 to M7.

3 Figures
=========

.. table:: Table 1. Run top-r8 at SS, hold over SS and FF

   ==================  ========  ==========  =========  ======  ===================
   Stage               WNS (ps)  TNS (ps)    Hold (ps)  Cells   Overflow
   ==================  ========  ==========  =========  ======  ===================
   place               +25.2     0           -4.6       71,537
   cts                 -367.6    -4,086      +10.0      81,436
   first route         -432.0    -17,225     +1.2       81,436  10%, max 143%
   global route        -351.7    -31,087     -11.8      97,134  11%, max 152%
   ==================  ========  ==========  =========  ======  ===================

The first route's overflow halved (27,107 tracks against 55,644) and the
hold buffers at global routing fell from about 17,800 to 7,300, but the
second route was no better (32,768 tracks over 115%, 92 edges without a
free track). Setup after the tree fell to -367.6 ps on
``u_return_router.slice_data_q[377] -> u_slice1/rdd_data``, a string of
BUFx2 slew buffers along the middle channel.

4 Kept
======

Routability-driven placement was taken out again, because its timing after
the tree was far worse. The split reserve stays in the routing stage only,
and was not run with the placement of run top-r7. With that state,
placement from a clean build (run top-r8b) gave +17.4 ps, TNS 0, 73,510
cells. Pictures: build/top/top_r8_place.png, build/top/top_r8_global_route.png,
and congestion maps build/top/congestion_r{5,7,8}_*.png.
