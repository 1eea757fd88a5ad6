==========================================
Willowherb-TSU design review
==========================================

1 Scope
=======

The architecture of Willowherb-TSU was reviewed before design work by
working concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. Every finding comes with a case that
fails. The architecture was then fixed, and the specification and the
interface document carry the fixes. A second pass over the revised plan gave
five more cases, listed as R2-1 to R2-5.

Severity is serious where the case loses data, deadlocks the unit, breaks a
locked target or makes sign-off impossible, and minor where it costs area or
a later decision. The last column names the testbench run, reference model
test, sign-off run or project script that covers the case. Testbench runs are
named by their ``+test`` value. Model tests are functions of the model's test
file (run by ``make model-check``).

2 Architecture review
=====================

Table 1 lists the findings of the architecture review.

.. list-table:: Table 1. Architecture review findings
   :header-rows: 1
   :widths: 6 26 8 36 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - From an all-ones start with ``rst_n`` low, a slice's root clock gate
       stays closed, so its synchronous reset never acts and phantom sectors
       and completions appear. The ``tile_`` input register under the same
       gate never takes the first descriptor.
     - serious
     - Every clock gate's enable includes its domain's synchronized reset.
       The root enable also includes a tile offered at the port. The
       ``tile_`` input register, the enable register and the credit counter
       run on the ungated clock, and the slot phase comes from the top with
       each tile.
     - * four-state reset simulation from all-ones and random starts, on
         the RTL and on the routed netlists of run top-r16 with the slice
         of run slice-r12 (``make check-xcheck-netlist``: no control output
         unknown in 10,216 samples); closed there
       * reset_core and reset_both (first descriptor to each slice after
         reset)
       * idle (credits returned while idle)
   * - DR-2
     - A pulse of ``rst_n`` alone clears the credit count while the fabric
       still counts its credits as given, so the line buffer fills and
       ``sec_pause`` stops every slice for good.
     - serious
     - ``rst_n`` resets both ends of the fabric link. Pulses during reset are
       ignored and the fabric returns its initial credits after reset. The
       interface document states the rule and the reset's minimum length.
     - reset_core, idle and in mid-traffic, with every credit accounted for
       after traffic resumes
   * - DR-3
     - A stuck bit gives a correctable error every ``clk`` cycle, about 15
       per APB cycle, and a synchronizer into an ``apb_pclk`` counter passes
       one per two APB cycles. A multi-bit count sampled raw reads torn
       values (0x3F to 0x40 read as 0x7F).
     - serious
     - Saturating counters stay in the ``clk`` domain and are read as a
       snapshot under a request and acknowledge handshake. A read while
       ``rst_n`` alone is asserted completes with ``apb_pslverr`` high and
       zero data.
     - * ecc (persistent single-bit errors in several banks at full rate,
         counters compared with the expected count)
       * apb (reads during traffic and during ``rst_n``)
   * - DR-4
     - With ``scan_en`` held constant in both modes its net is never timed,
       and the scan inputs and outputs are unconstrained endpoints.
     - serious
     - ``scan_en`` is 0 by case analysis in ``func`` only and a timed input
       in ``shift``. Every scan port has a delay of 50% of the 10 ns shift
       period in ``shift``. In ``func``, ``scan_in`` and ``scan_out`` are
       false paths with a written reason in the constraints, because the
       tester uses them only in shift. The slice's scan ports carry input
       and output delays in both modes.
     - * signoff --early, func and shift, at both levels
       * scan shift simulation through all 16 slice chains and all 80 unit
         chains of the routed netlists (``make check-scan check-scan-top``,
         run top-r16), seen to fail on a broken chain
       * whole sign-off in shift at both levels with no unconstrained
         endpoint (runs slice-r12 and top-r16); closed there
   * - DR-5
     - If ``sec_pause`` stops the gather of tile n after tile n+2 has started
       its reads, tile n+2's first rotation writes staging words that the
       last lines of tile n have still to read. Blocking every tile start
       until the half is read instead gives 109 B per cycle.
     - serious
     - Once the tile that refills a half has started, the gather finishes
       that half without pausing, and the pause threshold counts those lines
       (at most three a slice) as in flight. The refill may start once at
       most three lines of the half are not yet started.
     - * model tests test_schedule_pause_every_cycle,
         test_schedule_mixed_modes, test_schedule_pause_rule_that_stops,
         test_schedule_start_rule_one_line_more and
         test_schedule_write_latency_window
       * backpressure (credits withheld at every phase of a tile)
   * - DR-6
     - With 40% budgets at the shared-memory port, a grant that answers the
       same cycle's request can't be met, and an owner tag taken at a late
       grant routes every beat to the wrong slice.
     - serious
     - The grant comes in the cycle after the request and the data three
       cycles after the grant. The scheduler records the owner at the request
       and delays it four cycles.
     - * grants (registered grants, random refusals)
       * port budgets in the sign-off run of ``tsu_top``
   * - DR-7
     - About 940 of the 1,195 ``fab_`` signals of the moved write port would
       need 641 vertical tracks in a plain 10 um east channel, where nothing
       can be placed.
     - serious
     - A strip on the east edge beside S1 (36 um in run top-r16) is kept
       free of cells in the base, with its routing tracks. The revision
       places the 1,195 pins within the northern 60% of the east edge,
       packed from its north end (y 186.6 to 306.0 um in run eco-r8),
       and routes their wires through the strip. Its buffers stand in the north
       band's rows east of the fence, because the strip has no rows or
       rails.
     - * floorplan check script (strip empty in the base)
       * run eco-r2, on the base of run top-r27 with a 59.6 um strip:
         5.79% of the top's instances added or moved and no slice instance
         (``make check-eco-disturbed``, with its fault); no router marker;
         sign-off's timing meets the 50% shared-memory input budget and
         misses the 55% fabric output budget by 16.3 ps on 30 outputs and
         the fab_credit input by 9.5 ps
       * run eco-r3, on the base of run top-r29, in the release run: 5.24%
         of the top's instances disturbed and no slice instance; router
         check, DRC, LVS, IR (1.73%), frozen and equivalence pass; setup
         misses by 5.6 ps on one fabric output and 1.4 ps on one
         shared-memory input (open, signoff/pending)
       * run eco-r3 on the base of run top-r30, in the release run of
         commit 5e0e1ba: 5.34% of the top's instances disturbed and none
         of the slices'; ``SIGNOFF OPEN``, 28 checks passed, open only on
         setup: -6.4 ps on 5 fabric outputs and -0.5 ps on 4
         shared-memory inputs (signoff/pending)
       * run eco-r3 on the base of run top-r31, in the release run of
         commit 2ddfc56: 5.32% of the top's instances disturbed and none
         of the slices'; ``SIGNOFF OPEN``, 28 checks passed, open only on
         setup: -6.8 ps on 5 fabric outputs and -0.3 ps on 1
         shared-memory input (signoff/pending)
       * run eco-r4 on the base of run top-r31, in the release run of
         commit 1d87518: the pins packed from the north end of the east
         edge at 0.100 um and given to ports by estimated slack, the
         output budget read as sign-off reads it, and the pad trade on
         the shared-memory inputs; 5.53% of the top's instances disturbed
         and none of the slices'; ``SIGNOFF FAIL``, 28 checks passed,
         every slack item among them (setup +11.8 ps, the fabric outputs
         +21.1 ps, hold +3.7 ps); frozen failed on one clock buffer that
         the routed repair's legalization moved one site, which commit
         95537e3 fixes by locking the clock tree in the route stage
       * run eco-r5 on the base of run top-r31, in the release run of
         commit b5b3995 (release 1.1): run eco-r4's flow with the clock
         tree locked through the route stage; 5.52% of the top's
         instances disturbed and none of the slices'; ``SIGNOFF PASS``,
         29 checks passed: setup +11.8 ps, the fabric outputs +21.1 ps,
         hold +3.7 ps, frozen with no change to the clock tree, router
         check, DRC, LVS, IR (1.73%), equivalence and the gate-level
         runs (closed)
       * run eco-r7 on the base of run top-r33 (the RTL of commit
         56dae9f): the pad trade also steps the repair's ``BUFx2`` pads
         to LVT and SLVT; 5.02% of the top's instances disturbed and none
         of the slices' (work build of commit e9f847e); sign-off's electrical
         and slack checks pass (setup +14.9 ps, the fabric outputs
         +10.6 ps, hold +7.2 ps); its whole sign-off has not been run
       * run eco-r8 on the base of run top-r34 (the retry-sequence RTL,
         release run of commit ae9b04a): the pad trade keeps 8 ps over the
         hold repair's margin; 7.84% of the top's instances disturbed and
         none of the slices'; ``SIGNOFF PASS``, 29 checks, on its third
         whole sign-off in that release run's build, alone, after the
         out-of-memory killer had ended two beside other runs (setup
         +1.8 ps, the fabric outputs +16.8 ps, hold +0.9 ps); the unit's
         clock insertion and flat timing missed on that base
       * run eco-r9 on the base of run top-r35 (the top's new clock tree,
         release run of commit ae1423d): the route stage reads the
         constraints again on extracted wires before its repair; 8.25% of
         the top's instances disturbed and none of the slices' (work
         build); ``SIGNOFF FAIL``, 28 of 29 checks passed, frozen among
         them: setup -1.1 ps at SS on four descriptor inputs of the base,
         the fabric outputs +22.8 ps, hold +6.9 ps; the unit's clock
         insertion (601.5 ps) passes, its flat timing misses hold at FF by
         5.7 ps on 36 shared-memory inputs
       * run eco-r10 on the base of run top-r36 (work build of commit
         e71420e, the closure stage's pad trade on the descriptor
         inputs): 7.03% of the top's instances disturbed and none of the
         slices'; final stage +4.3 ps of setup; sign-off's slack check
         passes in a work build (setup +4.0 ps, hold +6.5 ps); not run
         in a release, replaced by run eco-r11
       * run eco-r11 on the base of run top-r36, in the release run of
         commit ef0d9ab (release 1.2): the route stage's repair keeps
         10 ps more hold and steps up the shared-memory inputs' pads to
         22 ps of hold where setup keeps 3 ps; 7.73% of the top's
         instances disturbed and none of the slices' (work build);
         ``SIGNOFF PASS``, 29 checks: setup +2.7 ps, the fabric outputs
         +25.6 ps, hold +7.5 ps, frozen, equivalence, DRC and LVS; the
         unit's clock insertion (601.5 ps), skew (108.9 ps) and flat
         timing (+7.4 ps setup, +1.0 ps hold) pass (closed)
   * - DR-8
     - The 18 line-buffer banks hold exactly the 1,152 data bits, so the
       line address, tag, error and poison marks have no place.
     - minor
     - A 64-entry flop FIFO beside the line buffer holds them, counted in the
       top's budget.
     - every run checks ``fab_addr`` and the completion tags (workload and
       queue in particular)
   * - DR-9
     - An uncorrectable T8 word spreads its bytes over four output rows that
       are gathered up to 64 cycles later, and the staging banks are exactly
       64 bits wide.
     - minor
     - One poison bit a staging word (512 flops a slice) is written with the
       word's rotation and ORed by its repair.
     - * ecc (exactly the affected words poisoned, ``desc_done_error``
         set)
       * model tests test_uncorrectable_poisons_its_words,
         test_poison_bulk_clear and test_poison_fully_refused_word
   * - DR-10
     - At 16 lanes a bank group is four banks, and the rotation
       (s + t) mod 4 never reaches banks 16 to 31.
     - minor
     - At 16 lanes the rotation runs over eight groups. The map is written
       into the specification and the model only if 16 lanes are chosen.
       ``LANES`` is 32, so no 16-lane map exists.
     - model tests test_all_map_checks and test_rotation_banks, at 32 lanes
   * - DR-11
     - A slice of 111,000 to 120,000 cells passes the size ceiling but can't
       be signed off on this machine.
     - minor
     - The ceiling stays at twice the estimate, and ``LANES`` goes to 16 if
       the slice's first synthesis gives more than about 100,000 cells.
     - first synthesis of ``tsu_slice``, recorded with its run
   * - (not taken)
     - The slice outline would hold too few cells, at 0.3 to 0.5 um2 an
       instance.
     - none
     - Not taken. The kit's cells are far smaller (INVx1 0.044 um2,
       SDFHx1 0.365 um2). About 8,000 scan flops, 52,000 other cells and
       1,873 um2 of banks need about 16,900 um2 at 56% utilization, a square
       of about 130 um, which the specification now gives.
     - * first synthesis of ``tsu_slice``
       * floorplan check script (utilization)

3 Second review
===============

Table 2 lists the cases found in the revised plan and how the specification
now settles them.

.. list-table:: Table 2. Second review cases
   :header-rows: 1
   :widths: 6 26 8 36 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - The fabric returns its initial credits just after ``rst_n`` rises,
       while the credit counter is still held in reset, so they are lost and
       the unit never sends a line.
     - serious
     - Release cycle 8 is the first cycle in which a ``fab_credit`` pulse
       counts. Pulses before it are ignored, and the fabric returns its
       initial credits from release cycle 8 on (interface, section 4).
     - reset_core, with a credit in exactly release cycle 8
   * - R2-2
     - Moving the fabric output register into the east strip in the ECO
       would move about 1,200 clocked registers away from the clock leaves
       of a frozen tree.
     - serious
     - The fabric output register stays at the north-east corner in the
       base, within reach of both edges. The ECO adds only data buffers and
       routes, and moves the pins. Its script holds every clock net and
       clock cell, and may only size the port registers, which keep their
       clock nets.
     - * run eco-r1: the base's 864 clock-tree cells stand unchanged
         in the revision's DEF; 567 fabric registers were sized and 102 of
         them shifted within their fence, on their own clock nets
       * sign-off's frozen check of the revision (ports, logic, clock tree,
         pins but the ``fab_`` ones, outline): 7 of 7 items passed, runs
         eco-r1, eco-r2 and eco-r3, and eco-r3 on the bases of runs
         top-r30 and top-r31 in the release runs of commits 5e0e1ba and
         2ddfc56
   * - R2-3
     - A refused shared-memory read leaves a hole in a rotation that the
       deskew and the two staging write cycles have no slot for.
     - serious
     - A repair rotation repeats the row quads of the rotation and requests
       only the missing words, with the other words masked. A word's poison
       bit is written by its rotation and only ORed by a repair, never
       cleared for the whole half when its refill starts (specification,
       sections 5.2 and 5.3).
     - * grants
       * model tests test_repair_rotation, test_repair_with_pauses,
         test_repair_without_masking and test_poison_fully_refused_word
   * - R2-4
     - After one credit stall at full load the line buffer keeps its
       backlog, so every later tile misses the 28-cycle latency.
     - serious
     - No slice starts a tile while the line buffer holds more than 8 lines,
       so the backlog drains before further tiles are read (specification,
       section 6).
     - backpressure, latency checked well after a credit gap
   * - R2-5
     - Two descriptors that write the same destination may complete their
       lines in either order.
     - minor
     - None in hardware. The order is free until ``desc_done``, and software
       waits for it before it queues an overlapping descriptor
       (specification, section 3).
     - * none beyond the specification's statement
       * queue checks each descriptor's lines on their own

4 Review of the group offset
============================

The bank-group order and the repair of refused reads were changed after the
unit was built, because a refusal pattern whose period divides 12 refused
every retry of a word, and one of period 2 or 4 refused every cycle in which
a slice met the word's bank group. All slices now shift their group order
together after each 31-cycle window with a refusal, and a slice holds a due
repair in every 37th slot (specification, section 5.2, interface document,
sections 3 and 7.1). The change was reviewed as the architecture was, from
the requirements, the plan and the changed rules alone, on a cycle model of
the rules. Table 3 lists the cases found and how they are settled.

.. list-table:: Table 3. Review cases of the group offset
   :header-rows: 1
   :widths: 6 26 8 36 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3-1
     - Bank 8 refused in eight residues of a 31-cycle period and granted in
       the other 23. A word of slice 0 is retried only in the eight refused
       residues, because the retry schedule repeats every 4,588 cycles, and
       its tile never completes. Periods of 37, 62 and other multiples fail
       the same way.
     - serious
     - Settled by the change of section 5: the offset steps and the held
       slots now follow 31-bit maximal-length sequences, so the retry
       schedule no longer repeats every 31 or 37 cycles.
     - * model tests of the old schedule (31 and 37 cycles fail)
       * refusal_window and refusal_sparse (section 5)
   * - R3-2
     - A refused word in the last rotation of tile n delays the gather of
       tile n, while tile n+2 starts its reads into the same half on time and
       overwrites words of line 15 before they are read.
     - none
     - Not a fault of the design. A tile's gather starts only when all its
       rotations are finished, and a half is refilled only once its gather
       has at most three lines not yet started (specification, section 5.3),
       so the refill follows the delayed gather.
     - grants and refusal, with data checked
   * - R3-3
     - In test case (a) repairs of three rotations are due in a held slot and
       the two after it. Read literally, the rule moved two of them, and the
       third met the second in one slot.
     - minor
     - Wording. Every repair due in the held slot and in the next two comes
       one slot later, in order (specification, section 5.2). The slice
       queues at most two repairs, because the empty slot adds no repair two
       slots later.
     - refusal (all banks refused every third cycle, every phase)
   * - R3-4
     - In the four cycles around an offset step a slice owns one group twice
       and another not at all, which the sentence "owns each group once in
       every four cycles" denied.
     - minor
     - The interface document says so (section 3). The slice asks for a
       group met twice once and repairs the group it missed.
     - refusal, grants (read-once check of the memory model)
   * - R3-5
     - Every refusal steps the offset, and a step costs three slices a repair
       slot for the group they skip, about 10% of throughput with one bank
       refused in one cycle of five.
     - minor
     - None. It costs throughput under refusal only. Stepping only after a
       refused repair would need the slices to report their repairs.
     - refusal (figures of its batches)
   * - R3-6
     - The slice's copy of ``rdq_shift`` behind the root clock gate would be
       stale for a request made soon after the slice wakes.
     - none
     - The copy runs on the ungated clock, beside the ``tile_`` input
       register.
     - reset_core, workload (first tiles after idle)

5 Review of the retry sequences
===============================

The offset steps and the held slots were changed again after the unit was
built, because the fixed 31-cycle window and 37-slot hold of section 4 let a
refusal pattern of period 31 or 37 refuse every retry of a word (case R3-1).
The offset now steps at the step points of a 31-bit step register in the
read scheduler, and a slice holds a due repair in the slots that its own
31-bit hold register picks, one in 32 (specification, section 5.2; interface
document, sections 3 and 7.1). The change was reviewed as the architecture
was, from the requirements, the plan and the changed rules of those
sections alone, on a cycle model of the rules written for the review. Its
text did not include the specification's section 5.3. Table 4 lists the
cases and how they are settled.

.. list-table:: Table 4. Review cases of the retry sequences
   :header-rows: 1
   :widths: 6 26 8 36 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R4-1
     - A refused word in rotation 15 of tile 0 of slice 3 moves its repair
       and the start of the tile's gather 12 cycles later, while tile 2
       starts its reads into the same half on time and overwrites words of
       line 15 before they are read.
     - none
     - Not a fault of the design. A half is refilled only once its gather
       has at most three lines not yet started (specification, section
       5.3), so the refill follows the delayed gather, as in case R3-2.
     - refusal, refusal_window, refusal_sparse, with data checked
   * - R4-2
     - If a held slot counted as idle, the hold register would not shift,
       every later slot would be held and the tile would never complete.
     - minor
     - Wording. The register shifts at the end of every slot, held and
       empty slots included, and stops only while the slice holds no tile
       and its clock is gated off (specification, section 5.2).
     - refusal_window, refusal_sparse (every descriptor completes)
   * - R4-3
     - "Reads 10000 at the end of the slot before it" left open whether the
       value before or after that slot's shift is meant, which moves a
       retry by four cycles.
     - minor
     - Wording. The value held during the slot before the held one counts.
     - model retry checks (sequences from reset)
   * - R4-4
     - A second repair of rotation n and the first repair of rotation n+2
       fall due in one slot, and "in the order of the rotations they
       repair" did not say which goes first.
     - minor
     - Wording. Repairs go in the order in which their rotations were
       checked, a repair rotation counting as a rotation, which is the
       order of the slice's queue.
     - refusal (all banks refused every third cycle)
   * - R4-5
     - The rules gave the owner of every group but not where a slice's
       slots begin, so a reader could not tell which rotation a step
       splits, nor whether a group met twice is requested twice.
     - minor
     - Slice s's slots start in the cycles with t mod 4 = s (interface
       document, section 7.1), and a group met twice in one rotation is
       requested once (specification, section 5.2).
     - grants and refusal runs (read-once check of the memory model)
   * - R4-6
     - One refusal steps the offset for all slices and splits the current
       rotation of three of them: in the review's model, one refusal in
       2,048 requests cost 6.6% of throughput.
     - minor
     - None. It costs throughput under refusals only, as case R3-5.
       Applying steps only at common slot boundaries would need all slices'
       slots aligned, a change of the plan.
     - refusal (figures of its batches)
   * - R4-7
     - From the all-ones reset value the first step points fall 31 cycles
       apart for several windows, and all four slices' hold registers run
       the same sequence.
     - minor
     - None. The early windows end after a few steps, and the former
       period-31 pattern completes from reset. Different hold seeds would
       need a slice input, since the four slices are one hardened block.
       Listed as a weakness.
     - refusal_window (from reset)
   * - R4-8
     - The rule's claim rests on the sequences' length, which bounds no
       completion time: in the review's model one bank granted once every
       65,536 cycles needed up to 266,046 tries for one word.
     - minor
     - The specification and the integration notes state the same claim in
       the same words, that every refused word is in time granted, and give
       no completion time. The argument for it is the length of the two
       sequences, 2^31 - 1 steps, against a pattern's period of at most
       65,536 cycles; it is shown on the listed cases, not proved. Listed
       as a weakness.
     - model retry checks and refusal_sparse (periods up to several
       hundred cycles)
   * - R4-9
     - The interface document said the order shifts "at a step point" and
       later "in cycle p + 4", and gave no value of the step register before
       cycle 2.
     - minor
     - Wording. The order shifts four cycles after the step point, and the
       register holds all ones up to cycle 2 (interface document, sections
       3 and 7.1).
     - model retry checks (step points from reset)
   * - R4-10
     - The first step window after reset covers requests from cycle -4,
       before any request can leave a slice.
     - none
     - Harmless. Later windows are contiguous.
     - none
   * - R4-11
     - With every grant given, no step, repair or held slot occurs, each
       word is requested once, and each slice starts a tile every 16 slots.
     - none
     - The rates are unchanged.
     - workload (128 B per cycle, first-line latency)
