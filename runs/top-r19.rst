Run top-r19: sector wires kept from repair at placement (failed)
================================================================

1 Fix tried
===========

Every slice's ``sec_`` output net was kept from repair from the placement
on, so that no buffer could be put off its route over the slice above.

2 Result
========

The tree stage ended at -71.5 ps with -7,071 ps in all and hold at
-24.3 ps, and global routing at -144.1 ps: the gate stopped detailed
routing. The registers' mean arrival had moved from 453 to 619 ps, and the
slice branches took 37 pad buffers (10 in run top-r18), so the input ports'
budget, counted from that mean, left the descriptor inputs 71 ps short.
The change was taken back.
