==========================================
Run top-r1: first placement of the top
==========================================

1 Cause
=======

The top's RTL was synthesized with ``tsu_slice`` as a black box and taken
through floorplan and placement before the slice had an abstract. A stand-in
outline of 130 um, with the slice's pins on the edges that the interface
document gives and no timing view, took the slices' places. The run was to
show that the floorplan, pin, grid, scan and placement scripts work on the
real netlist.

2 Result
========

All four stages ran. The die came out at 365.7 um by 321.3 um, with the
slices at (70, 10.8) and (211.7, 151.2) and channels of 10.4 to 11.7 um.
Every fabric port register (1,194) was fenced under the ``fab_`` pins, and
17,038 flops took their scan twins. With no timing view for the slices, no
path into or out of a slice was timed, so the slack below covers only the
top's own logic and its ports.

    stage    place
    wns_ps   23.8
    tns_ps   0.0
    hold_ps  -5.1

.. table:: Table 1. top-r1 at placement, SS with OCV

   ======  ========  ========  =========  ==========  ======
   Stage   WNS (ps)  TNS (ps)  Hold (ps)  Area (um2)  Cells
   ======  ========  ========  =========  ==========  ======
   place   +23.8     0         -5.1       81,791      49,840
   ======  ========  ========  =========  ==========  ======

Area counts the slices' outlines and the memories.

3 Not checked
=============

No path through a slice was timed. The early sign-off run on this layout
(with a scratch configuration that named the stand-in outline) failed its
tap rule: 21.9% of the rows had no tap, because the taps in the keep-outs
had been deleted while their rows stayed. Rows are now cut out of every
keep-out before the taps go in.
