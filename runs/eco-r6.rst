=====================================================================
Run eco-r6: the write-port move on the group-offset base
=====================================================================

1 Cause and change
==================

Run eco-r5's flow on the bases of run top-r32 (the RTL of commit 56dae9f)
left shared-memory inputs short of setup under the revision's 50%
budget: -8.9 ps by the layout tool and -8.7 ps at sign-off on the first
trial's base, and -17.7 ps by the layout tool on the second
(``smem_rdata[787]``, ``smem_rdata[448]``). Their paths carry up to
eight hold pads, and the route stage's pad trade stopped at its hold
floor, 5 ps above the repair's margin, on most of them (592 steps
refused on the first base). Three changes to the route stage
(eco/route.tcl, flow/top/pad_trim.tcl), tried on the bases in turn:

* The floor keeps 2 ps above the repair's margin (commit 2f5f6d8). On
  the second base this gave -7.2 ps, with ``smem_rdata[448]`` at -7.8 ps
  at sign-off and 17.4 ps of hold at FF through its last pad. Floors of
  1 and 0 ps gave -4.0 and -3.8 ps on the same base.
* The trade runs twice (commit 2f5f6d8). After the first pass's cells are
  legalised and routed globally, the hold at FF into that register read
  24.9 ps, room the first pass had not seen: +1.9 ps by the layout tool.
  On the final base (run top-r32's last closure stage) the revision read
  +1.4 ps by the layout tool but -3.7 ps at sign-off on
  ``smem_rdata[817]``, behind a 43 ps ``BUFx4`` pad from the revision's
  own hold repair, which the ladder did not hold.
* The hold repair's ``BUFx4`` pads may step to ``BUFx2``, and the window
  is 20 ps, 5 ps above the base's, for the gap between the two timers
  (commit e8457b7).

A trial that gave 464 shared-memory registers the LVT twin of their
master gained 0.8 ps on ``smem_rdata[448]`` and was dropped, since the
kit's LVT scan flops are barred from the design.

2 Figures
=========

Table 1 gives the stages by the layout tool on the final base of run
top-r32, from the work build of commit e8457b7 (8 threads).

.. table:: Table 1. Run eco-r6

   ==============  ========  =========  =========  ======  ==========
   Stage           WNS (ps)  TNS (ps)   Hold (ps)  Cells   Router
   ==============  ========  =========  =========  ======  ==========
   global route    -25.9     -119.3     +10.5      98,771
   route           -0.1      -0.1       +3.6       98,779  0 markers
   final           +1.7      0          +3.6       98,779
   ==============  ========  =========  =========  ======  ==========

The trade's first pass took 1,136 steps on 1,428 endpoints under the
window (748 refused by the floor), the second 88 on 876 (658 refused).
Sign-off's slack check alone (``signoff run signoff/tsu_top_eco.toml
--only slack``) passed all 36 items: setup +2.3 ps at SS on
``smem_rdata[847]``, the fabric outputs +24.0 ps under 55%
(``fab_data[653]``), hold +8.5 ps (FF, ``shift``) and +8.8 ps (FF,
``func``, ``desc_data[119]``).

The project's checks of the revision, on its final layout in the work
build (``make NO_FLOW=1 check-slvt-eco check-scan-eco check-xcheck-eco
check-clock-eco``), passed: SLVT 7.30% against 32%, scan shift through
all 80 chains holding all 38,458 scan flops, no control output unknown
after reset in the four-state netlist run, and the unit's clock skew
92.1 ps at SS and 72.9 ps at FF against 120 ps, insertion 641.6 ps at SS
against 650 ps (run eco-r5's base: 597.0 ps; the base of run top-r32 is
later throughout, by about 45 ps). Flat timing of the revision (``make NO_FLOW=1
flat-timing-eco``, four sessions at 4 threads) misses: setup -0.8 ps at SS
in ``func`` on 2 shared-memory inputs (``smem_rdata[591]`` the worst, TNS
-1.5 ps; run eco-r5's layouts: -2.9 ps on 11), hold +6.0 ps at the least.
The flat unit counts the inputs' budget from the register nearest the mean
clock arrival over every register, the slices' included, a few ps later
than the top's reference at sign-off. The miss is in signoff/pending.

A clean-clone CI run of commit e8457b7 built the revision at 4 threads
with the same final DEF checksum, and passed sign-off's placement, grid,
slack, macros and routing groups on it, its equivalence to the RTL and
the disturbed count: of the
base's 95,975 instances 2,804 added and 3,656 moved, 6.73% against 12%,
none of the slices' (5,355 resized, which the count leaves out).

3 Not run
=========

The revision's whole sign-off run (frozen, DRC, LVS and the constraint
audit among it), the faults of its project checks, its
hand-off, IR and idle power were not run on this layout.
