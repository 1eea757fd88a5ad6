=======================================
Run top-r16: first top routed to GDS
=======================================

1 Cause
=======

Run top-r15 left 6,219 router violations in the channels, where all of a
slice's channel wires were held to M4 to M7, and a handful at the slices'
edges, where the slice's own wire to a pin met the top's wire.

2 Fix
=====

Only the request wires (``rdq_``) keep to M4 to M7. The slice's edge pins
reach 0.4 um into the slice (run slice-r12). Detailed routing starts within
60 ps of setup, and a reroute stage follows it for the nets named by the
router's markers.

3 Figures
=========

.. table:: Table 1. Run top-r16 at SS, hold over SS and FF

   ==================  ========  ==========  =========  ======  ===================
   Stage               WNS (ps)  TNS (ps)    Hold (ps)  Cells   Overflow or DRC
   ==================  ========  ==========  =========  ======  ===================
   place               +40.3     0           -8.3       70,431
   cts                 -45.7     -61         +13.3      80,488
   first route         -74.2     -332        +0.4       80,488
   global route        -52.2     -334        +14.4      94,012  9,325 tracks
   detailed route      -0.9      -5          +14.5      94,646  8 markers
   final, extracted    -20.7     -176        +14.3      94,646  8 markers
   ==================  ========  ==========  =========  ======  ===================

The repair on extracted wires after detailed routing took setup from -52 to
-1 ps. The reroute stage ran three rounds on the 8 nets with markers and
left them as they were: each is a top wire on an M4 pin of a slice's west
edge, beside a shape that the abstract merges over the pin. The layout
tool's extraction in the final stage differs from the repair's by 20 ps.

4 Sign-off
==========

The whole sign-off run on this layout (``signoff run signoff/tsu_top.toml``,
42 minutes) passed placement, macros, grid, routing (the fresh router check
found no marker), antenna, power (738.7 mW with the slices), LVS, corners,
parasitics, equivalence, the RTL checks, crossings, levels, coverage, bench
and mutants. It missed::

   ir           drop/VSS: 2.3117 % (at most 2), 16.2 mV at
                channel_u_slice3_rdd_data_245 (69.39, 8.1)
   drc          rule/M4.W.3: 190 markers at (216.21, 164.30) and more
   slack        setup/func/SS: -0.023905 ns, u_return_router.slice_data_q[942]
                to u_slice3/rdd_data[6]; 8 of 22244 endpoints miss
   clocks       port_skew/func/SS/clk: 0.054926 ns (at most 0.033335),
                u_read_scheduler.smem_addr_q[346]
   electrical   slew/func/SS: 68 pins over; worst u_slice3/scan_in[2]
                0.4577 ns (at most 0.2814)
   gatesim      every run: BENCH FAIL [cycle 2] smem_req[1] reads word 0x37c
   structure    33 unread inputs (apb_paddr[1:0], apb_pwdata[31:1])

The gate-level failures came from the testbench, which judged requests one
cycle before the reset could act where rst_n fell after a clock edge; it was
fixed, and a second run of the gate-level and structure checks on this
layout (``--only gatesim,structure``) then passed all 22 gate-level items
and all 7 structure items, with the unread inputs allowed with their
reason. Hold was met at every corner (+8.0 ps).

The flat timing run (``make flat-timing``) on the same databases gave SS
setup -20.4 ps on the same path, hold met at SS and FF in both modes, and a
flop clock spread of 119.0 ps with the latest arrival at 598.3 ps.

5 Next
======

The channel routes to S3 set the setup miss, the IR drop and most slew
misses: a shorter south fence or a second driver column, and a denser M7
grid over the fences, are the next changes. An exact abstract that moves
the slice's own wires on a pin into the pin's port should remove the 8
router markers; it is not in the flow yet.
