==============================================
Run eco-r1: write port on the east edge
==============================================

1 Change
========

The ECO stage (``make eco-top``, eco/move.tcl and eco/route.tcl) ran on the
routed top of run top-r16 with the slice of run slice-r12. Its script
found by query the die (314.71 x 307.53 um), the 1,195 ``fab_`` ports,
their registers through buffers and inverters, and the fence that holds
all of them (``fabric_output``, x 218.71 to 314.71 um, y 283.53 to
307.53 um). It then:

* held every cell and net except the 9,975 cells and nets on the paths from
  the ``fab_``, ``smem_gnt`` and ``smem_rdata`` pins to their registers, so
  that the clock tree and all other logic stay as the base has them;
* placed the ``fab_`` pins on the east edge from y 125.0 to 305.5 um, one
  every 0.151 um, alternately on M4 and M6, the register furthest west on
  the highest pin;
* repaired setup and hold in both modes under the revision's budgets
  (shared-memory inputs 50%, fabric outputs 55%), legalized the new and
  resized cells with every other cell locked, and routed the touched nets
  again, globally and then in detail;
* repaired on extracted wires with rerouting, ran the router once more over
  the whole layout, and added fill and extracted as the base's final stage
  does.

2 Trials
========

Four settings were tried on the same start. Global routing judged them
alike, but the first extraction after detailed routing did not. Table 1
gives both.

.. table:: Table 1. Trials at SS (setup WNS and TNS in ps)

   ====================================  =================  ==================
   Setting                               Global route       First extraction
   ====================================  =================  ==================
   pins spread, slew repair at global    -35.6 / -6,323     -226.9 / -39,286
   pins packed at the base's pitch       -30.5 / -701       -297.2 / -69,793
   pins spread, port wires on M4 to M7   -31.0 / -1,061     not reached (1)
   pins spread, setup repair only        -30.5 / -388       -376.9 / -180,924
   ====================================  =================  ==================

(1) The first detailed route left 89,428 violations, and the trial was
stopped.

The slew repair at global routing strung repeaters of about 30 ps each
along the port wires (7,641 buffers, of which repair then removed 7,269).
Packed under the fence, the pins gave the shortest wires but the densest
bus. The last setting was kept, because the repair on extracted wires then
buffers the port wires by their real loads: its first round took setup
from -376.9 to -43.0 ps.

3 Figures
=========

Global routing left 3,038 tracks over the adjusted capacity, on edges that
all kept free tracks. Table 2 compares the base under the revision's
budgets with the revision, both by the layout tool's extraction.

.. table:: Table 2. Run top-r16 under the revised budgets against run eco-r1

   ==============================  ================  ================
   Figure                          top-r16           eco-r1
   ==============================  ================  ================
   setup WNS, SS, extracted        -71.1 ps          -43.2 ps
   setup TNS, SS                   -41,936 ps        -6,337 ps
   hold WNS, SS and FF             +14.3 ps          +10.1 ps
   cells (no tap, fill or decap)   94,646            96,492
   router markers                  8                 8
   ==============================  ================  ================

The base misses the 50% shared-memory input budget by 71 ps on 1,280
inputs, whose hold delay cells the revision sizes down. By the layout
tool's extraction the revision's worst paths are fabric outputs, whose
last buffer drives the whole wire to the pin::

   u_write_combiner.fab_data_q[713]/CLK (SDFHx4)       55.6    8.7  607.4
   u_write_combiner.fab_data_q[713]/QN  (SDFHx4)       46.4  103.2  710.6
   _064504_/Y (INVx6)                                  42.3   21.7  737.0
   output49772/Y (BUFx12f)                             17.2   23.0  770.0
   fab_data[713] (out)                                216.8   72.1  842.1
   output external delay                                    -366.7  799.0
   slack (VIOLATED)                                                 -43.2

The 8 router markers are the base's, where top wires meet the slices' edge
shapes.

4 Disturbed instances
=====================

The project's count (``make check-eco-disturbed``) compares the revision's
final DEF with the base's::

   level          base   added   moved  removed  resized share_pct   limit
   top           94646    1846    2573        0     3885      4.67    12.0  PASS
   u_slice0      26431       0       0        0        0      0.00     2.0  PASS
   u_slice1      26431       0       0        0        0      0.00     2.0  PASS
   u_slice2      26431       0       0        0        0      0.00     2.0  PASS
   u_slice3      26431       0       0        0        0      0.00     2.0  PASS
   FIGURE eco_disturbed_top_pct 4.67
   CHECK PASS eco_disturbed: every level within its limit

Its fault target (``make check-eco-disturbed-fault``), which moves every
synthesized gate of the revision one site east, fails as it must.

5 Sign-off
==========

Sign-off's own extraction times the fabric outputs within their 55%
budget. Its SS parasitics, read into the layout tool's timer, give the
worst of them (``fab_valid``) +17.7 ps, against -43.2 ps by the layout
tool's own extraction, which is far the more pessimistic on the long port
wires. The fabric registers sit behind the combiner's read clock gate and
see the clock about 72 ps after the mean arrival from which the budgets
count, so those paths keep little in hand. What misses at sign-off is 21
shared-memory input registers, by up to 10.6 ps, and five channel paths of
the base.

The short run ``signoff run signoff/tsu_top_eco.toml --only lock,timing``
(on a copy of the configuration that names this run's files) read the
revision's budgets from its own limits file ahead of the top's: the
constraints it timed hold 0.33335 ns (50%) on ``smem_rdata`` and
``smem_gnt`` and 0.366685 ns (55%) on the fabric outputs. It gave::

   PASS  lock         1 of 1 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  corners      11 of 11 items passed
   FAIL  slack        34 of 36 items passed
           fail setup/func/SS: -0.010565 ns (at least 0), smem_rdata[827] to
           u_return_router.west_data[827]$_DFF_P_/D; 26 of 22244 endpoints miss
           fail min_period/func/SS: -2.3e-05 ns (at least 0), u_slice0/clk
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 67 pins over; worst rebuffer63936/A 0.4734 ns
           (at most 0.32), channel_u_slice1_rdq_addr_1_50887/A 0.4693 ns

The clocks, sdc, constrained and exceptions checks of that group had not
ended after 55 minutes, when the run was stopped, and are not
judged here.

Hold passed at every corner. The slew misses and the slice's minimum
period are the base's (68 pins and 0.02 ps in run top-r16). The final
netlist was proved equal to the RTL (``make equiv-eco-top``, 22 s, with
the top's synthesis stages as hints), the stream merge with the slice's
GDS ran clean, and the frozen check (``--only frozen``) passed against the
base's final DEF::

   PASS  frozen       7 of 7 items passed
           note: pins: frozen.except allows 1195 changes
           note: pin_order: frozen.except allows 1195 changes

6 Not done
==========

The revision is not signed off. Its miss and what was not run:

* Setup misses by 10.6 ps at SS on 21 shared-memory input registers under
  their 50% budget, and by the layout tool's extraction the fabric outputs
  miss theirs by up to 43.2 ps. The base's own misses (the channel routes
  to S1 and S3, the slew on the channel wires and the slices' ``scan_in``
  pins) stand as in run top-r16.
* Of the revision's configuration only lock, frozen and the timing group's
  parasitics, corners, slack and electrical checks gave a verdict (section
  5). Its whole sign-off and the routed checks of ``make test-eco`` were
  not run.
* The stages ran on a copy of the base through the same scripts and
  environment as ``make eco-top``, not through make. The last detailed
  route of the route stage ran in a session of its own, after the repair's
  reroutes had left shorts on three nets that stopped extraction.
* The east strip has no rows or rails, so the lower pins get no repeater
  near them. Rows and rails in the strip, or fabric registers on leaves
  nearer the mean arrival, are the next changes.
