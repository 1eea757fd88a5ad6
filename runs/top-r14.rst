=====================================
Run top-r14: slice abstract with edges
=====================================

1 Cause
=======

In run top-r13 the slice's abstract closed M6 up to and past its edge.

2 Fix
=====

The slice's LEF is now written with the shapes within 1 um of the boundary
and the rest of each layer closed (67 M6 rectangles instead of one).

3 Figures
=========

.. table:: Table 1. Run top-r14 at SS, hold over SS and FF

   ==================  ========  ==========  =========  ======  ===================
   Stage               WNS (ps)  TNS (ps)    Hold (ps)  Cells   Overflow
   ==================  ========  ==========  =========  ======  ===================
   place               +42.3     0           -8.5       69,982
   cts                 -46.2     -525        +11.5      78,674
   first route         -47.1     -1,095      +10.4      78,674
   global route        -80.4     -477        +10.6      89,342  1,122 gcells
   ==================  ========  ==========  =========  ======  ===================

The routability check now expects a clean route: the tightest area asks for
113% of what detailed routing fills with ease, and only 7 tracks pass 115%.
Detailed routing was not started, because setup missed by more than 33 ps::

   -80.4  u_slice3/rdq_addr[58] -> u_read_scheduler.address_in[322]
   -50.7  u_reset.u_core_sync.sync_stage2 -> u_write_combiner.fab_valid_q

The channel wire from S3's output to the mouth took 142 ps with a 425 ps
transition, and the NOR gate that merges the reset into ``fab_valid_q``
stood beside the reset synchronizer, 300 um from its register.

4 Decision
==========

The channel wires keep to M4 to M7, and the fenced fabric registers take
their D gates into the fence (run top-r15).

This run used an intermediate state of the flow of commit 2ad0ce0, with the
changes named here and no later ones.
