Run top-r20: wire-length bound and far return wires on upper layers (failed)
============================================================================

1 Fix tried
===========

Repair got a wire-length bound of 300 um, and the return wires to the
upper half of S1's and S3's read pins were held to M4 to M7 with the
request wires.

2 Result
========

Global routing reached -6.4 ps, but the final stage read -88.9 ps on S3's
sector bits, still behind chains of buffers (``max_length108232`` and
seven more), and eight return wires to S1 went over their transition limit,
the worst at 591 ps (``u_slice1/rdd_data[17]``), pushed onto detours by the
held wires. Both changes were taken back: the bound had not stopped the
chains, which come from the repair after detailed routing, and the held
wires made the others worse.
