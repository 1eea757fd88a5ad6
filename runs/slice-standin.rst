==========================================
Run slice-standin: flow bring-up
==========================================

1 Purpose
=========

The flow was brought up on a stand-in of the slice before its RTL existed:
the ports of the interface document's Table 2, eight staging banks through
``tsu_regfile_64x64``, a root clock gate and about 3,850 flops. The stand-in
lived under build/ and is not part of the project.

2 Faults found and fixes
========================

Three faults decided changes to the flow.

* The scan twin has two pins more than the plain flop, and
  ``dbInst::swapMaster`` refused it (ODB-0045). The swap now makes the flop
  anew under its own name and reconnects its nets.
* Stitching found only the flops of the scan twins' three sizes. The
  timing-driven placement had already resized 89 flops to SDFHx4, and their
  SI pins stayed unconnected (signoff's early run: "89 scan pins have no
  driver yet"). A scan flop is now any cell with an SI pin.
* The keep-outs of partial density in front of the bank pins covered taps and
  endcaps, and check_placement failed (DPL-0033, 832 fixed cells under a
  blockage). The keep-outs now steer global placement only and are removed
  before legalization.

Hold repair after the tree ran out of buffers (RSZ-0508, 2,927 buffers, slack
-59.6 ps). The hold delay cells HB1xp67 to HB4xp67, which the kit's ``*xp*``
pattern bars, were freed for repair.

3 Figures
=========

Table 1 compares the stages at SS with OCV, estimated wires.

.. table:: Table 1. Stand-in figures

   ======  ========  ========  =========  ==========  ======
   Stage   WNS (ps)  TNS (ps)  Hold (ps)  Area (um2)  Cells
   ======  ========  ========  =========  ==========  ======
   place   +32.9     0         -16.7      4,265       12,710
   cts     +12.8     0         +8.0       4,449       14,501
   ======  ========  ========  =========  ==========  ======

Hold at placement is before the tree and is not repaired there. The
stand-in's worst hold path ran into its own synchronizer from ``rst_n``,
which the real slice does not have.
