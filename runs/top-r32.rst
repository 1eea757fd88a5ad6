=====================================================================
Run top-r32: the top of the group-offset RTL, closure stage mended
=====================================================================

1 Cause
=======

The read scheduler changed (commit 56dae9f): the group owners take the
group offset, which a 31-cycle window of refusals steps, and each slice
gets its copy on ``rdq_shift``. The first trial ran run top-r31's flow on
the slice of run slice-r20. Its closure stage read +6.0 ps of setup and
+8.7 ps of hold, but sign-off's slack check failed hold in ``shift`` by
26.5 ps on 12 to 15 endpoints at every corner::

  hold/shift/FF -0.026543 ns, u_read_scheduler.request_select[24] to
  u_read_scheduler.smem_addr_q[144]/SI; 15 of 60568 endpoints miss

The scan hop has no cell between the two registers, and the capture
register's clock arrives 60 ps after the launch's, on a leaf with 103
sinks. The closure stage's port-leaf moves change port registers' clocks
after the route stage's repair, which is the last to repair hold in
``shift``.

2 Change
========

Two changes to the closure stage, both found on this layout:

* Its repair (tools/close_hooks.tcl) now repairs hold in ``shift`` before
  its repair in ``func``. At the repair's own margin of 10 ps that pass
  took about 4,800 buffers, whose legalization cost the closure stage
  58 ps of setup in ``func`` (second trial: -58.3 ps). The pass therefore
  aims at 5 ps and may add at most 0.2% of the cells (commit 7795026).
* The third trial passed sign-off's slack check but left two router
  markers (end-of-line and metal spacing on M6) where the closure stage
  had routed S3's ``rdd_data[103]`` again for its transition: the M6 wire
  ended inside the slice's edge cut. A channel wire over its limit is now
  held to M4 and M5 (was M4 to M7) for that reroute (flow/top/close.tcl,
  commit 64cdbde).

3 Figures
=========

Table 1 gives the stages of the last trial by the layout tool, from the
work build of commit 64cdbde (8 threads). Everything up to the closure
stage is the first trial's layout.

.. table:: Table 1. Run top-r32

   ==============  ========  ========  =========  ======  ==========
   Stage           WNS (ps)  TNS (ps)  Hold (ps)  Cells   Router
   ==============  ========  ========  =========  ======  ==========
   place           +31.6     0         -8.4       72,043
   cts             -63.6     -219.6    +12.3      80,897
   route           +0.1      0         +10.8      95,163  0 markers
   repair          -29.5     -93.5     +4.0       95,163
   close           +6.1      0         +10.2      95,975  0 markers
   final           +6.4      0         +3.6       95,975
   ==============  ========  ========  =========  ======  ==========

The shift pass added 195 buffers. Sign-off's slack and routing checks
alone (``signoff run signoff/tsu_top.toml --only slack,routing``) passed
every item: setup +5.8 ps at SS, hold +7.0 ps, no router marker, 1.398 m
of signal wire.

4 Not run
=========

The top's whole sign-off run, flat timing and the other project checks,
the hand-off and the IR and power results were not run on this layout.
