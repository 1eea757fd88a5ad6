================================================================
Run slice-r14: read pins on 40% of the edge, scan outputs driven
================================================================

1 Cause
=======

On run top-r17 the longest return wires, to pins up to 66 um up the west
edge, reached 354 ps of transition at the slice pins (limit 320 ps), and
the slices' ``scan_out`` wires to the top's channel receivers up to
397 ps: each was driven by a BUFx2 that stood at the chain's last flop.

2 Fix
=====

Requests stand from 7% to 20% of the west edge and return data from 20% to
60%. The scan output buffers take the level's output port cell
(BUFx12f) and the scan outputs join the 60 fF channel load of the slice's
constraints.

3 Figures
=========

.. table:: Table 1. Run slice-r14 at SS

   ==============  ========  ========  =========  ======
   Stage           WNS (ps)  TNS (ps)  Hold (ps)  Cells
   ==============  ========  ========  =========  ======
   place           +30.8     0         -6.5       22,783
   cts             -0.4      0         +8.1       23,916
   global route    -55.4     -84       +7.6       25,140
   final           -6.7      -7        +4.4       25,141
   ==============  ========  ========  =========  ======

The one miss is the ``sec_valid`` output, whose register hung three leaf
buffers deep (324.5 ps against a 290 ps mean). The slice was not signed
off; run top-r18 used it.
