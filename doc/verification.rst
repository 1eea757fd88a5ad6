==========================================
Willowherb-TSU verification
==========================================

1 Testbench
===========

The top-level testbench ``tsu_tb`` drives ``tsu_top`` (instance ``dut``)
through its ports alone. It was written from the specification and the
interface document, and it checks every port against a reference of its own.
It contains four parts:

* a shared-memory model with 32 banks of 2,048 words of 39 bits, filled from
  ``$urandom`` with the seed of the run;
* a fabric model that returns credits and takes lines;
* a reference that computes the 16 lines of every descriptor from the memory
  image by Table 4 of the specification, with the check bits of section 5.4;
* drivers for the descriptor port (valid and ready) and the APB port.

The testbench samples every output at the falling edge of its clock and
drives every input shortly after the rising edge, so zero-delay RTL and
netlists see no race. It uses no DPI, no file output and no reference into
``dut``. A run ends with ``BENCH PASS`` as its last line, or prints
``BENCH FAIL`` with the values compared. Every run has a watchdog of 200 us
of simulated time, and a progress watchdog fails a run in which descriptors
wait for 6,000 cycles with nothing moving.

Table 1 lists the files.

.. table:: Table 1. Testbench files

   ==========================  ==============================================
   File                        Contents
   ==========================  ==============================================
   tb/tsu_tb_pkg.sv            codes, memory image, reference, shared state
   tb/tsu_smem_model.sv        shared-memory read port, grants and errors
   tb/tsu_fabric_model.sv      fabric credits and the credit rule
   tb/tsu_tb.sv                clocks, resets, drivers, scoreboard and runs
   tb/bench.mk                 build and run targets
   ==========================  ==============================================

2 Models
========

2.1 Shared memory
-----------------

A grant follows its request by one cycle and the word follows the grant by
three. The model can refuse requests at random or refuse every request of
one bank for a stretch of cycles. It can also give grants without a request,
and the junk data behind such a grant carries a double error. Banks that
return no data carry random words.

Errors are stored in the image, so a word read twice returns the same value.
The model can flip one data bit, one check bit or two bits of chosen words.
It can also flip or hold one bit of every word of a bank as it is read. The
expected ECC counts are taken from the granted words by the decoding rules of
the specification, section 5.4.

The model checks the requests that it sees in each cycle:

* every requested word lies in the tile of a well-formed descriptor in
  flight;
* the requested banks of one bank group read one tile;
* their row quads belong to one rotation of the specification's Table 5 for
  that tile's mode;
* no word of a tile that one descriptor reads is granted twice, because a
  repair rotation asks only for the words still missing.

2.2 Fabric
----------

The fabric returns its initial credits from release cycle 8, the first of
them in exactly that cycle, and then one credit for each line received. It
can withhold credits at random, stop them for a chosen time, or give a fixed
number. In some runs it pulses ``fab_credit`` at random during reset and in
release cycles 0 to 7, and those pulses must be ignored. The model counts
each pulse as a credit usable from the fourth cycle after it, one cycle
ahead of the interface document's t+5, and fails on any ``fab_valid``
without a usable credit. It therefore does not fail on a line that leaves in
cycle t+4, or later than t+5.

3 Checks
========

Table 2 lists the checks made in every run.

.. table:: Table 2. Checks in every run

   ==================  ==========================================================
   Port                Check
   ==================  ==========================================================
   fab_valid           address of the next line of a descriptor in flight, lines
                       of one descriptor in order 0 to 15, all 16 words with
                       check bits equal to the reference, poisoned words with
                       inverted check bits exactly where a source word was
                       uncorrectable, a usable credit for every line
   desc_done           tag in flight, completed once, after its 16th line by at
                       most 8 cycles, error bit as the reference, malformed
                       descriptors with error and no lines
   desc_ready          high from release cycle 8 whenever fewer than 120
                       descriptors are in flight
   smem_req            request rules of section 2.1
   all outputs         reset values of the interface from the third cycle of
                       ``rst_n`` low to release cycle 7 (the address and data
                       buses have none), no unknown control output after reset
   apb_pready          low from the third cycle of ``apb_presetn`` low, with
                       ``apb_prdata`` and ``apb_pslverr`` at 0
   APB                 a ``clk`` register answers within 12 ``apb_pclk``
                       cycles while ``clk`` runs at 1.5 GHz, a read with
                       ``apb_pslverr`` returns 0
   ==================  ==========================================================

Once a run is idle, STATUS, CREDITS, both ECC counters, DONE_COUNT and
MALFORMED_COUNT are read and compared exactly with the models. A counter read
during traffic must lie between the model's counts at the start and the end
of the transfer, allowing 64 cycles of the unit's pipeline at the start.

4 Runs
======

Each run is selected by ``+test=NAME`` and takes ``+seed=N`` (default 1).
Traffic takes each descriptor's mode at random, so every slice meets every
mode, and keeps the source tiles of the descriptors in flight distinct except
in the queue run. Table 3 lists the runs.

.. table:: Table 3. Runs

   ==============  ==============================================================
   Run             Stimulus and checks
   ==============  ==============================================================
   workload        back-to-back descriptors in all four modes with credits
                   always available, a 1,600-cycle window that must carry a line
                   every cycle, then each mode alone for 400 cycles, then 2.1 us
                   idle in which no output moves
   idle            credits returned at random while idle, no output moves for
                   1,500 cycles after reset, single descriptors after idle
                   time, four at once, credits returned while idle, the full
                   count of 255 credits
   reset_core      ``rst_n`` alone for 16 cycles, idle and at six points of
                   traffic, with a descriptor offered through reset that must be
                   taken in release cycle 8, credits and counters exact after
                   each reset, ``rst_n`` at 14 points of a snapshot read and,
                   with ``apb_pclk`` at 40 MHz, at 40 ``clk`` cycles around the
                   request of a snapshot read, DISPATCH_EN kept through
                   ``rst_n``
   reset_apb       ``apb_presetn`` alone for 4 cycles during traffic, CTRL back to
                   1 and dispatch resumed, at each of 14 cycles of a snapshot
                   read followed by a read in the first cycle after reset
   reset_both      12 random states with random credits, grants, gaps and
                   malformed descriptors, then both resets at their minimum
                   lengths in either order or together, starting at each
                   ``apb_pclk`` cycle of a snapshot read
   backpressure    credits stopped for 4 to 160 cycles at 22 phases of a tile, a
                   full line buffer, no tile start with 9 or more lines held and
                   a start at 8, the latency limit on tiles accepted 500 cycles
                   after a 400-cycle credit gap, then a pause that ends at 40
                   lines while slice 3 holds a read tile in staging half 0 with
                   no refill pending: 41 to 44 lines held after it and slice 3
                   still paused
   grants          grants refused at 5, 30 and 70%, one bank refused for a
                   stretch, spurious grants, with correctable and uncorrectable
                   words, ECC counts exact, then 6,000 cycles of tiles with 10%
                   double and 15% single data-bit errors and 10% of grants
                   refused, so that repair rotations meet poisoned words
   ecc             random single, check-bit and double errors, both counters
                   cleared, one bit flipped in four banks at full rate with
                   counters read during traffic, a clear at full rate, flipped
                   bits meeting a second error, then 32 tiles with about 12%
                   double errors and 20% single data-bit errors in all modes,
                   so that a misplaced poison bit or a missed correction shows
   apb             every register at reset and during ``rst_n`` alone, paddr[1:0]
                   ignored, writes to read-only and unlisted offsets,
                   back-to-back transfers, reads during traffic, DISPATCH_EN
                   cleared in traffic, then ``clk`` at 10 ns (the shift rate):
                   back-to-back snapshot reads and clears, traffic and exact
                   registers
   queue           queue filled with DISPATCH_EN clear (at least 128 taken, no
                   tile start, STATUS exact), drained, single descriptors,
                   malformed descriptors among well-formed ones
   mixed           random credits, grants, gaps, queue depth, errors and
                   malformed descriptors, with DISPATCH_EN toggled
   ==============  ==============================================================

``make bench`` builds the testbench once under ``build/bench`` and runs all
eleven runs, and fails if any run's last line is not ``BENCH PASS``.
``make bench-run TEST=NAME`` runs one. ``make bench-4state`` runs the same
runs in the four-state simulator.

5 Figures
=========

The workload run prints the figures in Table 4. The latency is counted from
the cycle in which a tile's last granted word is on ``smem_rdata`` to the
cycle in which its first line is on ``fab_valid``, on tiles that no other
descriptor in flight reads.

Table 4 gives the figures and their values from the workload run (seed 1,
RTL, two-state simulation) of the bench check in ``build/signoff/cov_final``.

.. table:: Table 4. Figures of the workload run

   ==========================  ==============================================  =========
   Figure                      Meaning                                         Value
   ==========================  ==============================================  =========
   sustained_bytes_per_cycle   128 times the lines in the window over its      128.00
                               1,600 cycles
   first_line_latency_cycles   worst latency over the 338 tiles of the run     20
                               (limit 28)
   busy_start_ns               start of the sustained window, for power        483
   busy_end_ns                 end of the sustained window                     1548
   idle_start_ns               start of 2.1 us with clocks running and no      4899
                               traffic
   idle_end_ns                 end of the idle window                          6999
   ==========================  ==============================================  =========

The back-pressure run measured the same worst latency of 20 cycles on 64
tiles accepted 500 cycles after a credit gap. The latency was 19 cycles
before the line buffer's read data gained a register beside each bank pair.
The window times moved by a few nanoseconds because the fabric model now
makes a credit usable one cycle later.

6 Results
=========

All eleven runs pass on the RTL with seeds 1 to 7 in the two-state
simulator, and the four-state simulator runs them too. The back-pressure run
prints the cycle in which a credit returned in cycle t carries a waiting
line, t+5, as the interface document gives. It does not fail on another
value.

The runs also measure one behaviour that the specification allows but does
not fix. With refused grants, a slice that is still repairing its tile holds
the descriptor fetched ahead for it, and a later descriptor can start
reading first on a free slice. Up to three earlier descriptors were
overtaken in the grants, mixed and reset runs. The testbench reports the
count and does not fail on it, because the specification does not say
whether a start is the first read or the departure from the queue.

The mutant check of the sign-off command passes its bars at both levels. At
the top 30 of 30 mutants of the whole draw and 19 of 20 in control logic are
caught (run ``build/signoff/cov_final``), and in the slice 29 of 30 and 20 of
20 (run ``build/signoff/mut_slice_2``). Table 5 lists the mutants that the earlier runs left alive, and the run that
now catches each of them. The numbers are those of the draws in runs
``build/signoff/mut_1`` (top) and ``build/signoff/mut_slice_1`` (slice), and
the results those of runs ``build/signoff/cov_final`` (top) and
``build/signoff/mut_slice_2`` (slice).

.. table:: Table 5. Surviving mutants

   ===========================  ==========================================  =======================
   Mutant                       Change                                      Result
   ===========================  ==========================================  =======================
   11, top, all                 the repair merge of the poison flag of      caught by the grants
                                staging bank 2, address 31, of slice 2      run (dense errors with
                                reads the flag of bank 3                    refused grants)
   103, top, control            slice 3's gather lock reads its half's      caught by the
                                tile-pending flag 0 as 1                    back-pressure run (pause
                                                                            ended at 40 lines)
   95, top, control             bit 625 of the held sectors of line         survives, no input can
                                assembly 0 loads at every sector            show it
   98, slice, control           the repair mask of the address generator    caught by the
                                is never loaded, so it keeps its value      shared-memory model's
                                from power-up                               request rule (mixed
                                                                            run)
   7, slice, all                the write clock of staging bank 7           survives, no input can
                                inverted                                    show it
   ===========================  ==========================================  =======================

Mutant 11 changes a poison flag only when a repair rotation writes bank 2,
address 31, and bank 3 holds a different flag at that address. The ECC run
refuses no grants and the grants run had few uncorrectable words, so neither
met that case. The grants run now ends with dense errors and refused grants.

Mutant 103 lets slice 3 gather through a pause whenever it reads half 0. A
pause normally ends after at most three more lines a slice, so the buffer
never overflows and the lines stay correct. The back-pressure run now lets
one slice resume alone at 40 lines and reads STATUS afterwards. The buffer
must then hold 41 to 44 lines with slice 3 still busy. The RTL gives 43, and
the mutant 56, because slice 3 sends its whole tile.

Mutant 98 makes every repair rotation ask for the words of the mask that
the register held at power-up instead of the missing ones. From an all-zeros
start it asks for none and leaves the refused bytes unwritten. From the
all-ones start that the mutant check uses it asks again for all 32 words,
which returns correct data, and the model counted ECC events from the words
that it granted, so nothing failed. The shared-memory model now
fails when a word of a tile that one descriptor reads is granted a second
time, which the repair rule of the specification (section 5.2) forbids.

Mutant 95 was drawn after the line assembly was regrouped into nine bank
groups. Bit 625 belongs to the third sector of a line. The line is written
in the cycle of its fourth sector, and the last load of the bit before that
write is always the one of the third sector, so the extra loads at the first,
second and fourth sector are overwritten or come too late. The proof of the
sign-off command did not finish within its time, so the mutant stays a
survivor.

The inverted write clock of a staging bank writes at the falling edge in the
middle of the write cycle, half a cycle early. Every input of the bank comes
from a register on the same gated clock and holds its value for the whole
cycle, so the early write stores the same data at the same address. It could
show only in a read of the same address in the cycle of the write. The
staging order rules that out: a word is read at least three cycles after
its last write, and the refill of a half writes at least four cycles after
the last read of the word (the specification, section 5.3). These distances
follow from fixed pipeline depths and no input changes them. A probe outside
the project, run on all eleven runs with seeds 1 to 7, saw exactly these
minimum distances in all 32 staging banks of the unit. The mutant stays a
survivor.

7 Coverage
==========

The coverage check of the sign-off command runs the eleven runs with line
and branch coverage of the RTL, and each level needs 90% of both. Table 6
gives the figures before and after the runs were extended as section 4
describes. Between the two top runs the RTL gained the register on the line
buffer's read data and the snapshot acknowledge that is held through a
``clk``-domain reset, and the counted code grew by 13 lines and 4 branches.

.. table:: Table 6. Coverage of the RTL

   ==========  ========================  ========================  ===============================
   Level       Lines                     Branches                  Run
   ==========  ========================  ========================  ===============================
   tsu_top     100% (1,075 of 1,075)     98.6% (359 of 364)        ``build/signoff/cov_1``, before
   tsu_top     100% (1,088 of 1,088)     98.9% (364 of 368)        ``build/signoff/cov_final``
   tsu_slice   100% (466 of 466)         100% (145 of 145)         ``build/signoff/cov_slice_1``,
                                                                   before
   tsu_slice   100% (466 of 466)         100% (145 of 145)         ``build/signoff/cov_slice_final``
   ==========  ========================  ========================  ===============================

Two branches are reached only by the added stimulus. An access to a
``clk`` register that arrives while the acknowledge of the previous snapshot
is still high waits for it to fall. This needs ``clk`` slower than
``apb_pclk``, which the apb run provides. A read that the APB side keeps
waiting through a ``clk``-domain reset that it never sampled is answered by
the ``clk`` side with an error. This needs a reset of minimum length between
two ``apb_pclk`` edges, which the reset_core run provides at 40 MHz.

The four branches still missed are the saturation arms of ECC_CORRECTED,
ECC_UNCORRECTABLE, DONE_COUNT and MALFORMED_COUNT. They are reached only
after 2^32 events, at least 134 million cycles for an ECC counter at 32
words a cycle, far beyond the time of a run. Inputs can reach them, so they
are not excluded. The configurations hold no ``[[coverage.exclude]]`` entry.

8 Readings of the specification
===============================

The testbench takes these readings where the specification leaves room:

* Every output with a reset value holds it from the third cycle of ``rst_n``
  low to release cycle 7, as ``desc_ready`` and ``fab_valid`` do.
* A descriptor dropped by ``rst_n`` may still write lines or complete in the
  first three cycles of the reset, and never after.
* The 12-cycle bound on snapshot reads also holds while ``rst_n`` is low.
* Once a pause is raised, a slice that is not refilling the staging half it
  reads delivers at most three more lines, the lines in flight that the pause
  threshold counts.
* A repair rotation asks only for missing words, so no word of a tile that one
  descriptor reads is granted twice.

9 Not covered
=============

The counters are not run to saturation, and a clear and a counted word are
not placed in the same cycle on purpose. The runs use ``LANES`` = 32 only and
keep ``scan_en`` at 0. Scan shift is left to its own simulation. No run stops
``apb_pclk``. A read that overlaps ``rst_n`` passes with an error, with the
count from before the reset or with zero, so the testbench does not check
the cycles in which the specification (section 2.1) requires the error.

10 Exceptions inside one clock
==============================

The only path exceptions inside one clock are the ``func`` mode's false
paths of the top's constraints (section Mode): to every scan flop's ``SI``
pin, to the slices' ``scan_in`` pins and through their ``scan_out`` pins,
all on ``clk``. Their proof is the equivalence of each level's routed
netlist with its RTL (``make equiv-slice equiv-top``, in CI), which holds
``scan_en`` at 0 and takes ``scan_out`` off both designs, the slices being
compared at their pins in the top's proof and in full in their own: with
``scan_en`` at 0, no value on a scan input or along a chain reaches a
register or an output that the RTL has, so no timing on those pins can
change what the unit does. The proof's planted
fault (``equiv-slice-fault``) shows it failing on a changed netlist. In
``shift`` the constraints take the exceptions back, and sign-off times
the shift paths at both levels. The testbench keeps ``scan_en`` at 0
(section 9) but does not assert it.
