Run top-r27: routed base with the slices of run slice-r18
=========================================================

1 Fix
=====

The top of run top-r22 (outline 1.1:1, S3's fence on the south edge, scan
drivers, port leaves, slice-pin nets kept from the repair on extracted
wires), with the slices of run slice-r18 (sector pins at 30 to 80 um of the
north edge, repair in func mode only) and the slice abstract with each
pin's own wire in its port.

2 Figures
=========

.. table:: Table 1. Run top-r27 at SS, hold over SS and FF

   ==============  ========  ========  =========  ======  ==============
   Stage           WNS (ps)  TNS (ps)  Hold (ps)  Cells   Overflow, DRC
   ==============  ========  ========  =========  ======  ==============
   place           +16.2     0         -8.5       71,012
   cts             -48.4     -1,332    +10.9      79,529
   global route    -11.0                                  57 gcells
   detailed route  +1.6      0         +12.1      93,766  0 markers
   final           -4.0      -144      +14.5      93,766  0 markers
   ==============  ========  ========  =========  ======  ==============

The repair after detailed routing reached +1.6 ps by its own selective
extraction; the final stage's full extraction reads -4.0 ps, on the
descriptor and shared-memory input registers (``desc_data[60]`` to
``u_descriptor_queue.input_data[60]``, ``smem_rdata[961]`` to
``u_return_router.west_data[961]``). One pin is over its transition limit,
``u_slice1/rdd_data[119]`` at 328 ps against 319 ps (68 pins in run
top-r16). A run of the same flow with the repair's extraction set to exact (an
experiment, whose placement also came out differently) ended at -8.1 ps,
so the selective extraction was kept.
