==============================================
Run top-r2: placement against the slice views
==============================================

1 Cause
=======

With the slice's abstract and Liberty views of the first routed slice in
place of the stand-in, placed setup fell to -321.6 ps with 123.6 ns of TNS.
The reports showed four separate causes:

* The fabric port registers were fenced before the scan swap, which makes
  every flop anew, so the fence held none of the new flops.
  ``fab_addr_q[17] -> fab_addr[17]`` ran through a 470 ps chain of buffers.
* The north band of 40 um left about 10 um of rows under the line buffer.
  The write combiner (about 10,000 flops) spilled into the west column and
  east of S3, and its sector registers ran 200 to 300 um to the line write
  register (``sector_data -> write_data``, -321.6 ps).
* Scan ports kept half the core period in func, and the slices' scan inputs
  had their views' setup arcs behind them (``scan_in[22] -> u_slice0/scan_in``,
  -253 ps). Chain links were also timed in func through the one SI check of
  the scan flops' Liberty that has no condition.
* Slice outputs carry 50 to 64 fF of wire across the channels or over a
  neighbouring slice, and the view's output arcs give 770 to 790 ps with
  850 to 1,040 ps of slew (``u_slice3/sec_data[47]``, -225 ps).

2 Fix
=====

The fence is now built after the swap. The north band is 56 um, which puts
the die at 366.3 um by 337.5 um (1.09:1). Scan ports carry a tenth of the
period in func, and scan data pins (SI and the slices' scan pins) are false
in func only, with their reason in the SDC. Hold delay cells are kept out of
placement repair, which had used them as buffers, and buffer_ports names a
plain buffer. The slice outputs need stronger drivers inside the slice,
which was asked of the slice's flow.

3 Figures
=========

.. table:: Table 1. Placement at SS with OCV, before and after

   ========  ========  ==========  =========  ==========  ======  =========
   Run       WNS (ps)  TNS (ps)    Hold (ps)  Area (um2)  Cells   SLVT (%)
   ========  ========  ==========  =========  ==========  ======  =========
   top-r2    -321.6    -123,576    -0.6       85,311      84,206  24.2
   after     -174.7    -17,523     -5.0       84,946      80,682  13.9
   ========  ========  ==========  =========  ==========  ======  =========

4 Not checked
=============

The slice views were those of the slice routed at 07:31, whose outline of
130.14 um is to shrink. No sign-off run was made on these layouts.
