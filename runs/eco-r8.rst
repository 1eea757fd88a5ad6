=====================================================================
Run eco-r8: the write-port move on the base of run top-r34
=====================================================================

1 Cause and change
==================

On the base of run top-r34 (work build of commit 71681ba) the revision's
route stage traded the shared-memory inputs' hold pads down to its floor,
2 ps above the hold repair's margin, and sign-off's slack check of the
revision failed hold on 50 of them::

  fail hold/func/FF: -0.002269 ns (at least 0), smem_rdata[903] to
    u_return_router.west_data[903]$_DFF_P_/D; 50 of 22294 endpoints miss,
    by 0.04903 ns in all

The layout tool read that path at +12.4 ps. Both sessions took the same
input reference at FF (324.0 and 324.3 ps), but sign-off clocked the
capture register 13.5 ps later (385.1 against 371.6 ps), the difference
growing along the whole branch from the clock port. On run eco-r4 the two
timers had agreed within 2 ps on these inputs, which had set the floor.

The floor is now 8 ps above the margin (eco/route.tcl, commit ae9b04a).

2 Figures
=========

Table 1 gives the stages of the second trial by the layout tool (8
threads). A work build with that floor and the release run of commit ae9b04a
gave the same figures.

.. table:: Table 1. Run eco-r8

   ==============  ========  =========  =========  ======  ==========
   Stage           WNS (ps)  TNS (ps)   Hold (ps)  Cells   Router
   ==============  ========  =========  =========  ======  ==========
   global route    -44.8     -488.3     +10.5      97,255
   route           -7.7      -91.6      +13.2      97,256  0 markers
   final           -4.5      -81.4      +13.2      97,256
   ==============  ========  =========  =========  ======  ==========

In the work build, sign-off's slack and electrical checks alone passed:
hold +0.9 ps at FF on ``smem_rdata[592]``, setup +1.8 ps at SS on
``u_reset.u_core_sync.sync_stage2`` to ``u_write_combiner.fab_valid_q``,
every shared-memory input above +14 ps of setup, no pin over its
transition limit. The final stage reads -4.5 ps on ``desc_data[113]``,
which sign-off passes (its worst descriptor input +9.8 ps); the
project's stage-slack gate lists the miss in the pending list.

3 Release run
=============

The release run of commit ae9b04a built this layout (the same final DEF
checksum as the work build and as CI's build of commit 6998844), and its
whole sign-off of the revision was ended after 367 s by the machine's
out-of-memory killer, when a CI run and a hand-off run of a work build ran
beside it, and the steps runner read no report. A second run in the same
build, beside a CI run, was ended the same way, its main process at
17.6 GB. A third, alone (``signoff run signoff/tsu_top_eco.toml -j 10
--out build/signoff/tsu_top_eco --record``), gave ``SIGNOFF PASS``, 29
checks (runs/signoff/tsu_top_eco.txt): setup +1.8 ps at SS on
``u_reset.u_core_sync.sync_stage2`` to ``u_write_combiner.fab_valid_q``,
the fabric outputs +16.8 ps under their 55% budget (``fab_data[158]``),
hold +0.9 ps at FF on ``smem_rdata[592]``, no pin over its transition
limit, port skew 20.7 ps, clock slew 53.5 ps, static IR drop 1.71% (VDD),
and ``make check-ir-eco`` on its reports 2.16% for the unit.

The project's checks of the revision in the release run: scan through
every chain, the four-state netlist run and the SLVT share (5.85%)
passed, each with its fault; 7.84% of the top's instances are disturbed
(3,469 added, 3,881 moved, 4,408 resized) and none of the slices'. The
unit's clock insertion at SS is 707.0 ps against 650 ps (skew 106.6 ps at
SS and 93.4 ps at FF pass), and the unit's flat timing reads -10.9 ps of
setup at SS on 121 endpoints, ``u_descriptor_queue.input_data`` the
worst, with the same insertion; its hold passes at +6.3 ps. The flat
timing's fault on a top SPEF cut in half failed as it must but missed its
expected message, since the join stopped with a message that named no
file. The join names it since commit fd3b81b, and the fault step run again
on the release run's build with the scripts of commit a156756 saw all four
of its faults, the cut top SPEF among them::

  join_spef: ERROR build/flat_timing/eco/fault/top_cut.spef:3547345:
    unparsed line in *CAP: 80 *54826:12 *54876
  FAULT SEEN: exit status 2 and /^join_spef: ERROR .*top_cut\.spef/ as expected

