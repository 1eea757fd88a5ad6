==============================================
Run top-r3: routes through the channels
==============================================

1 Cause
=======

After top-r2 the worst paths inside the top crossed the plain channels. A
soft blockage east of S3 had been meant to keep logic out of that corner
while letting buffers in. The repair used it: the path from the return
router to ``u_slice3/rdd_data[182]`` left the west column at the middle
channel, ran 290 um east to a buffer at (351, 135), down the east side and
back west through the south channel, about 600 um in all (-92.5 ps).

The read scheduler's address multiplexer (``address_in -> smem_addr_q``,
-79 ps) spread each slice's address bit over the whole west edge, because
the shared-memory pins of one bank lay wherever the placer wanted them.

2 Fix
=====

The corner east of S3 is now a keep-out like the channels, with its rows
cut. The west edge is split into eight bands, band k holding bank k of all
four groups, so that every multiplexer of the scheduler and the router
selects among pins of one band. Scan ports moved under the west column,
since a port over the south channel has its buffer legalized far away. The
fabric credit input register joined the fabric fence.

3 Figures
=========

.. table:: Table 1. Placement at SS with OCV

   ============================  ========  ========  ==========  ======
   Layout                        WNS (ps)  Top (ps)  TNS (ps)    Cells
   ============================  ========  ========  ==========  ======
   soft corner east of S3        -142.2    -92.5     -8,148      79,002
   bands of shared-memory pins   -107.1    -104.1    -6,300      80,037
   corner kept out, scan pins    -128.4    -71.5     -6,791      80,004
   credit register fenced        -169.3    -67.8     -11,853     78,418
   ============================  ========  ========  ==========  ======

"Top" is the worst path that does not start at a slice output. Every worse
path starts at a slice output, ``u_slice3/rdq_*`` and ``sec_*`` mostly, with
50 fF and about 850 ps of slew through the view's arc. The runs differ by
their synthesis too, since the SDC changed between them, so the last three
rows lie within the spread of one layout.

    -169.3  u_slice3/rdq_addr[64] -> u_read_scheduler.address_in[328]
     -67.8  u_write_combiner.credit_in -> u_write_combiner.credit_count[7]
     -54.8  u_return_router.slice_data_q[379] -> u_slice1/rdd_data[67]

4 Not checked
=============

Placed WNS is not yet within the -33 ps aim. The slice outputs wait for the
slice's drivers, and the combiner's credit counter and the return router's
paths to S1 and S3 are left as they are.
