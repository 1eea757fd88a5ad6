========================================================================
Run eco-r11: hold on the shared-memory inputs for the unit's flat timing
========================================================================

1 Cause
=======

The unit's flat timing of run eco-r10 (``make flat-timing-eco``, work
build of commit e71420e) failed hold at FF by 5.6 ps on 64
shared-memory inputs, ``smem_rdata[1088]`` the worst, where sign-off's
slack check of the same layout read +8.2 ps of hold and +48.6 ps of setup
at SS on that input. Setup (+7.1 ps at SS) and every other session
passed.

The constraints take the port budgets' reference register as the one
whose clock lies nearest the mean arrival. The flat timing sees every
register of the unit, the slices' among them, and picks a slice register
(``u_slice1/u_addrgen.rdq_addr[76]``, 280.5 ps at FF), while sign-off and
the layout tool see the top's registers alone (sign-off:
``u_write_combiner.meta_entry[592]``, 306.6 ps early at FF). Over the
shared-memory inputs the flat timing read hold 12.1 to 14.8 ps below
sign-off and setup 5.5 to 11.4 ps above (374 inputs compared, one
session a corner). The layout tool's route stage, in turn, read hold
about 2 ps above sign-off and setup about 4 ps below. The revision's
repair, whose budget on these inputs is 0.50 of the period where the
base's is 0.40, had left them at its margin of 10 ps, which the flat
timing reads 16 ps lower.

2 Trials
========

Each trial ran the route and final stages of the revision on the move
stage of run eco-r10, then sign-off's slack check (``signoff run
signoff/tsu_top_eco.toml --only slack``) and the flat timing, in a work
build.

.. table:: Table 1. Trials of run eco-r11 (work builds; final stage by the layout tool)

   =====  ==================================  ===========  ============  =======================
   Trial  Change                              Final stage  Sign-off      Flat timing
                                              setup/hold   setup/hold
   =====  ==================================  ===========  ============  =======================
   1      routed repair's hold margin 20 ps   +5.2/+13.3   +5.1/+7.5     hold -2.6 ps on 5
          (10 above the base's)                                          inputs
                                                                         (``smem_rdata[918]``)
   2      margin 26 ps, pad trade's floor     -1.1/+13.1   +3.2/+7.5     hold -2.9 ps on 3,
          22 ps                                                          setup -2.0 ps on 3
                                                                         fabric outputs
   3      margin 20 ps, floor 18 ps, pad      +4.5/+14.5   +6.6/+7.5     hold -1.5 ps on 2
          raise to 18 ps                                                 (``smem_rdata[102]``)
   4      as 3, raise to 22 ps                -3.1/+14.6   +2.7/+7.5     pass: setup +7.4 ps,
                                                                         hold +1.0 ps
   =====  ==================================  ===========  ============  =======================

In trial 1 the routed repair could not pad ``smem_rdata[918]`` (13.1 ps of
hold, 20.7 ps of setup by the layout tool): a whole hold buffer would
have cost more setup than the input had. In trial 2 the repair's rounds
made setup worse and were taken back, leaving the fabric outputs short.
Trial 3 added the pad raise (eco/pad_raise.tcl): after the pad trade,
the pads on each shared-memory input under the target step up the ladder
``BUFx2`` SLVT, LVT, RVT, ``HB1xp67`` to ``HB4xp67`` while the setup at
SS through the pad stays at least 3 ps; ``smem_rdata[102]`` then stayed
1.5 ps short in the flat timing, since its pads' last detailed route left
less hold than the raise had seen. Trial 4 aims the raise 4 ps above the
trade's floor: 593 endpoints under 22 ps, 739 steps on 697 pads, 600
steps refused by the setup floor and 30 endpoints left short of the
target.

3 Change
========

Commit ef0d9ab (trial 4): the routed repair of the revision keeps 10 ps
more hold than the base's margin; the pad trade keeps its floor of 18 ps;
the pad raise aims at 22 ps with a setup floor of 3 ps. The move stage is
that of run eco-r10.

4 Figures
=========

.. table:: Table 2. Run eco-r11 (work build of commit ef0d9ab)

   ==============  ========  =========  =========  ======  ==========
   Stage           WNS (ps)  TNS (ps)   Hold (ps)  Cells   Router
   ==============  ========  =========  =========  ======  ==========
   global route    -2.3      -13.0      +13.9      97,592
   route           -10.3     -26.8      +14.6      97,691  0 markers
   final           -3.1      -7.6       +14.6      97,691
   ==============  ========  =========  =========  ======  ==========

The route stage reads its figures with the reference register picked
before its pad trade, the final stage on the extracted wires. The final
stage misses setup on three shared-memory inputs by the layout tool's
timing (``smem_rdata[519]`` -3.1 ps, ``smem_rdata[821]`` -2.4 ps,
``smem_rdata[535]`` -2.1 ps), which the raise had left at 3 ps or more
before the last detailed route; sign-off's slack check reads +2.7 ps of
setup and +7.5 ps of hold on the layout. 7.73% of the top's instances are
disturbed (2,625 added, 4,721 moved, 4,108 resized) and none of the
slices' (check-eco-disturbed, work build). The unit's flat timing passes:
setup +7.4 ps at SS, hold +1.0 ps at FF (``smem_rdata[1110]``).

5 Release run
=============

The release run of commit ef0d9ab (``make signoff SIGNOFF_RECORD=1`` in a
fresh clone) built this layout again on the base of run top-r36, with the
final DEF checksums of the work build, and its whole sign-off gave
``SIGNOFF PASS``: 29 checks passed, frozen, equivalence, DRC and LVS among
them; lock, antenna, rebuilt, faults and record not applicable
(runs/signoff/tsu_top_eco.txt). Setup +2.7 ps at SS in ``func``
(``smem_rdata[821]``), the fabric outputs +25.6 ps (``fab_data[136]``),
hold +14.2 ps at FF in ``func`` (``smem_rdata[927]``) and +7.5 ps in
``shift``, port skew 28.4 ps at most, clock slew 43.3 ps, IR drop 1.71%
(VDD) and 1.62% (VSS). In the same run the revision's own checks passed,
each with its fault seen: flat timing (setup +7.4 ps at SS, hold +1.0 ps
at FF on ``smem_rdata[1110]``), the unit's clock (insertion 601.5 ps at SS,
skew 108.9 ps at SS and 86.9 ps at FF), scan through all 80 chains, the
four-state netlist run and the SLVT share (6.58%). The unit's IR sum of
the revision (2.164% VDD, 2.090% VSS) was read from that run's reports by
``make check-ir-eco``, and its idle power (11.90%) measured by ``make
check-idle-power-eco`` on the work build of the same layout; neither was
part of that run's ``make signoff``, to which commit 3a1690c adds both.
