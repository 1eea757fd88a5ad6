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
wait for 6,000 cycles with nothing moving. The refusal run also limits each
of its 30 batches to 2,000 cycles (section 4.1), so it ends well within the
watchdog even when every batch stalls.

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

For the refusal run the model also has fixed refusal patterns. A pattern
names a set of banks, a period and a phase. It refuses those banks in every
cycle whose number, counted from the first request after the pattern is
set, equals the phase modulo the period. A pattern therefore meets the unit
at the same point whenever a batch starts from reset with the same phase.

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

A run can delay the first initial credit by a set number of cycles
(``initial_delay``). The reset_snapshot run delays it by two and gives 200
initial credits, so that a credit arrives in every cycle from release cycle
10 and the count rises by one a cycle through its reads.

The model ignores a pulse in the cycle in which ``rst_n`` falls, as the
interface document (section 4) requires, but records it. The unit sees the
reset only through its synchronizer, and a snapshot taken before the reset
reaches the count can still hold that pulse (section 4.4).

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
   refusal         30 fixed refusal patterns, each from ``rst_n`` with 24
                   descriptors, with every bank refused in one cycle of 3
                   (three phases) or one bank refused in one cycle of 2, 3,
                   4, 6 or 12 (banks 8, 30, 23, 7 and 10, every phase), all 24
                   descriptors complete within 2,000 cycles of the first
                   request with their lines checked, then 8 descriptors with
                   every grant given and exact registers
   refusal_window  one bank (0, 16, 17 or 18) refused in each release cycle r
                   with ((r - 36) mod 31) mod 4 = a, for a = 0 to 3, 24
                   descriptors a batch offered from release cycle 10, each
                   batch within four times its least time
   refusal_sparse  one bank granted only in one residue of a period: 37 (banks
                   3, 4, 8 and 19 at three phases each) and 31 with 24
                   descriptors, then 62, 74, 93, 111, 124, 148, 257, 400 and
                   600 with one descriptor a slice, each batch within eight
                   times its least time
   reset_snapshot  ``apb_pclk`` locked to 15 ``clk`` periods, credits in every
                   cycle from release cycle 10, a reference CREDITS read,
                   then ``rst_n`` for 20 cycles at each offset from the read's
                   setup edge to its ``apb_pready``, the snapshot required
                   from the offset where the count was seen to hold it,
                   earlier reads bounded by the credits counted before the
                   reset, then 4 descriptors and exact registers
   ==============  ==============================================================

``make bench`` builds the testbench once under ``build/bench`` and runs all
fifteen runs, and fails if any run's last line is not ``BENCH PASS``.
``make bench-run TEST=NAME`` runs one. ``make bench-4state`` runs the same
runs in the four-state simulator. The sign-off command takes at most twelve
bench entries, so its configuration runs refusal and reset_snapshot one
after the other in one simulation (``+test=refusal,reset_snapshot``) and
each of the other eleven runs alone. refusal_window and refusal_sparse are
left out of its entries, because its gate-level and mutant checks repeat
every entry many times and refusal_sparse alone simulates about half a
million cycles. They run in a step of their own in CI and in ``make
signoff`` (``make bench BENCH_TESTS="refusal_window refusal_sparse"``).

4.1 Refusal run
---------------

Each batch starts from ``rst_n``, so that a pattern meets the read
scheduler's rotation at the same point whenever its phase is the same. The
patterns' periods are 2 to 12 cycles. The specification gives no time for a
batch, so the limit of 2,000 cycles is the testbench's own. It was the
slowest batch measured on the RTL before the retry sequences, 1,469 cycles,
with about a third added. On the RTL of commit f56cf89 the slowest batch
took 1,672 cycles (section 5), so the limit keeps about a fifth. A batch
over the limit is reported as a miss, and the run goes on with the next
pattern.

4.2 Long refusal runs
---------------------

refusal_window and refusal_sparse start each batch from ``rst_n``, offer
its descriptors back to back from release cycle 10 and count the pattern
from release cycle 0. One bank follows the pattern and every other bank is
always granted. A batch's least time is the 16 words of each tile in that
bank at one word in every cycle in which the pattern grants the bank. A
window batch must complete within four times its least time and a sparse
batch within eight times, counted from the first request, with data, order
and completions checked as in every run. The factors were chosen before the
runs were made. The sparse factor is the larger because the last words of a
sparse batch are asked for by one slice alone. A miss prints the tiles in
flight with their granted words.

4.3 Retry checks of the reference model
---------------------------------------

The model's pattern walk follows the retry rules of the specification
(section 5.2) and the interface document (section 7.1) cycle by cycle for
four slices. One bank is granted only in a set of residues modulo a period,
every other bank always. The walk keeps a continuous supply of tiles and
reports the longest wait of any word from its first request to its grant,
or a miss at its horizon. It leaves out pauses, credit stalls and the
gather, which it replaces by the rule that a tile starts no earlier than 17
slots after the slot that completed the tile two before it. Its model tests
run every period of 2 to 150 cycles at every residue from two starts, the
periods 31, 37, 62, 74, 93, 111, 124, 148, 257, 400 and 600, samples of the
residues of 4,096 and 65,536, and the four period-31 patterns of
refusal_window. The same tests on the fixed 31-cycle window and 37-slot hold
find the misses at 31 and 37.

The adaptive retry game follows one word and lets an adversary decide, in
every slot, whether other rotations leave repairs and whether a step point
whose window holds no refusal of that word steps. It can follow both
sequences, so it is stronger than any refusal pattern with a fixed period,
and it defeats the retry sequences at 24 cycles and from 29 cycles on (4
starts, 20,000 slots, periods 2 to 60). Its model test asserts exactly that
list. The defeat is a limit of that argument, not a hang.


4.4 Snapshot sweep
------------------

In the reset_snapshot run ``apb_pclk`` is locked to ``clk``. It runs at
exactly 15 ``clk`` periods and rises a quarter of a ``clk`` period after a
``clk`` edge, so every trial meets the same phase of both clocks. Each trial
resets both domains and releases ``rst_n`` at a fixed phase of
``apb_pclk``. A CREDITS read then starts its setup phase at the third rising
edge of ``apb_pclk`` after the release (edge E). A reference read without a
further reset shows when its snapshot was taken, because the count rises by
one a cycle. It returns 80, a count that the unit held by E+49, and ends at
E+97.

The sweep asserts ``rst_n`` at every offset from E to E+97. From one cycle
after that (E+50) the read must return the reference snapshot without
``apb_pslverr``. An earlier read may end with an error, which must read
zero, or with a snapshot. Such a snapshot must not exceed what the unit can
have counted before its reset. A request that reaches the ``clk`` domain up
to two cycles after ``rst_n`` is sampled low may still take its snapshot
(specification, section 2.1). The count is at least two registers behind
``fab_credit``, because every input is registered before it reaches logic
(interface document, section 1). Such a snapshot can therefore hold the
pulse of the cycle in which ``rst_n`` was sampled low, and no later one. The
bound is the fabric model's largest count over the transfer plus that pulse.
The reset at E+45 returns 80, exactly the bound. With the bound made one
smaller, the run fails at that offset (section 6).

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
makes a credit usable one cycle later. The bench run on commit b54a1f6
(seed 1) printed the same six values.

The refusal run prints, for each batch, the cycles from the first request to
the last completion of its 24 descriptors. Table 5 gives the slowest and
fastest phase of each pattern from a bench run of the RTL of commit f56cf89
with the testbench of commit 5b24c24 (seed 1, two-state simulation). The
slowest batch, 1,672 cycles, is the run's figure ``refusal_worst_cycles``.

.. table:: Table 5. Batch times of the refusal run

   ===============  ===========  ======  ==============  ==============
   Refused banks    Period       Phases  Slowest         Fastest
   ===============  ===========  ======  ==============  ==============
   all 32           3 cycles     3       1,672 cycles    1,563 cycles
   bank 8           2 cycles     2       1,043 cycles    964 cycles
   bank 30          3 cycles     3       823 cycles      780 cycles
   bank 23          4 cycles     4       716 cycles      675 cycles
   bank 7           6 cycles     6       660 cycles      635 cycles
   bank 10          12 cycles    12      625 cycles      571 cycles
   ===============  ===========  ======  ==============  ==============

The long refusal runs print the same figure for each batch. In the same
bench run every batch completed. Table 6 gives the slowest batch of each
group and its ratio to the batch's least time (section 4.2).

.. table:: Table 6. Slowest batches of the long refusal runs

   ====================================  ===========  ==============  =======
   Group                                 Batches      Slowest         Highest
                                                                      ratio
   ====================================  ===========  ==============  =======
   refusal_window, 24 descriptors        16           832 cycles      1.61
   refusal_sparse, period 37, 24         12           18,029 cycles   1.27
   refusal_sparse, period 31, 24         1            14,144 cycles   1.19
   refusal_sparse, 62 to 148, 4          6            14,918 cycles   1.97
   refusal_sparse, 257 to 600, 4         3            58,337 cycles   2.13
   ====================================  ===========  ==============  =======

The group column gives the periods and the descriptors a batch. The highest
ratios are those of periods 74 and 400. On the RTL before the retry sequences, every window
batch and 15 of the 23 sparse batches missed their limits, with tiles held
at 93, 510 or 511 of their 512 words.

6 Results
=========

The thirteen runs were made on the RTL of commit b54a1f6 with the testbench
as this document describes it. Table 7 gives their results. The two-state
runs used ``make bench`` for seed 1 and the same build with ``+seed=2`` to
``+seed=7``. The sign-off command's combined entry
(``+test=refusal,reset_snapshot``) was run as one simulation for each seed
as well. The four-state runs used ``make bench-4state`` for seed 1 and the
same file list with ``+seed=2`` to ``+seed=7``, and the combined entry was
run in the four-state simulator with seed 1 only.

On the RTL of commit f56cf89, with the retry sequences, and the testbench of
commit 5b24c24, all fifteen runs passed with seed 1 in the two-state
simulator, and the backpressure run with seeds 1 to 400. Seeds 2 to 7 and
the four-state runs of Table 7 were not repeated by hand on that RTL. The
four-state runs of seed 1 are a step of ``make signoff`` (check-xcheck).
Before its check counted the lines owed, the backpressure run failed with
seven seeds of the 400 (74, 100, 121, 156, 210, 254 and 307), each with
fewer than 41 lines in the buffer under withheld credits, all of them lines
owed by tiles already started::

   BENCH FAIL [cycle 6420, 4276.0 ns] STATUS 0x001f0016 with credits
   withheld, expected 41 to 64 lines in the buffer

.. table:: Table 7. Results on commit b54a1f6

   =========================  =======================  ========================
   Run                        Two-state, seeds 1 to 7  Four-state, seeds 1 to 7
   =========================  =======================  ========================
   workload                   pass                     pass
   idle                       pass                     pass
   reset_core                 pass                     pass
   reset_apb                  pass                     pass
   reset_both                 pass                     pass
   backpressure               pass                     pass
   grants                     pass                     pass
   ecc                        pass                     pass
   apb                        pass                     pass
   queue                      pass                     pass
   mixed                      pass                     pass
   refusal                    pass                     pass
   reset_snapshot             pass                     pass
   refusal,reset_snapshot     pass                     pass, seed 1 only
   =========================  =======================  ========================

Before the bound of section 4.4 counted the pulse of the cycle in which
``rst_n`` is sampled low, the reset_snapshot run failed at the reset 45
cycles after E::

   BENCH FAIL [cycle 10675, 7109.7 ns] CREDITS read with rst_n asserted 45
   cycles after E returned 80, more than the unit held over the transfer

The value 80 holds the credit pulse of the cycle in which ``rst_n`` was
sampled low, which the count can hold two cycles later at the earliest. The
request therefore reached the ``clk`` domain two cycles after ``rst_n`` was
sampled low, where the specification allows the snapshot. The bound was
wrong and the RTL was not.

Built once with the bound made one smaller, the run failed again at exactly
that offset and passed every other trial, so the check still rejects a value
one above what the unit can count. The same build with a refusal limit of
1,400 cycles failed the three batches that take longer (every bank refused
in one cycle of 3) and passed the other 27.

The seed changes no timing in the refusal and reset_snapshot runs. Seeds 1
to 7 printed the same batch times, the same counts of granted and refused
words and the same snapshot sweep. The back-pressure run
prints the cycle in which a credit returned in cycle t carries a waiting
line, t+5, as the interface document gives. It does not fail on another
value.

The runs also measure one behaviour that the specification allows but does
not fix. With refused grants, a slice that is still repairing its tile holds
the descriptor fetched ahead for it, and a later descriptor can start
reading first on a free slice. Up to three earlier descriptors were
overtaken in the back-pressure, grants, mixed, refusal and reset runs with
seeds 1 to 7. The testbench reports the count and does not fail on it,
because the specification does not say whether a start is the first read or
the departure from the queue.

The mutant check of the sign-off command passed its bars at both levels. At
the top 30 of 30 mutants of the whole draw and 19 of 20 in control logic
were caught (run ``build/signoff/cov_final``), and in the slice 29 of 30 and
20 of 20 (run ``build/signoff/mut_slice_2``). Both runs came before the
refusal and reset_snapshot runs and before the RTL changes of commits
56dae9f and 3b9a976. On the changed RTL with all thirteen runs, the top's
check in a clean-clone CI run of commit e8457b7 caught 30 of 30 mutants of
its draw and 19 of 20 in control logic, mutant 95 below surviving again
(``build/signoff/ci_top_function``); the slice's mutant check is not part
of CI and was not repeated. Table 8
lists the mutants that the earlier runs left alive, and the run that now
catches each of them. The numbers are those of the draws in runs
``build/signoff/mut_1`` (top) and ``build/signoff/mut_slice_1`` (slice), and
the results those of runs ``build/signoff/cov_final`` (top) and
``build/signoff/mut_slice_2`` (slice).

.. table:: Table 8. Surviving mutants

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

The coverage check of the sign-off command runs every bench entry with line
and branch coverage of the RTL, and each level needs 90% of both. Table 9
gives the figures before and after the runs were extended as section 4
describes. Between the two top runs the RTL gained the register on the line
buffer's read data and the snapshot acknowledge that is held through a
``clk``-domain reset, and the counted code grew by 13 lines and 4 branches.
These figures were made with the eleven runs that came before the refusal
and reset_snapshot runs, on the RTL before commits 56dae9f and 3b9a976. With
the thirteen runs on the changed RTL, the clean-clone CI run of commit
e8457b7 measured 100% of lines (1,166) and 98.99% of branches (390 of 394)
at the top, and 100% of lines (521) and of branches (166) at the slice.

.. table:: Table 9. Coverage of the RTL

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
* A ``fab_credit`` pulse in the cycle in which ``rst_n`` is sampled low is
  ignored for the count after the reset, but a snapshot taken in the two
  cycles that follow may still hold it.

9 Not covered
=============

The counters are not run to saturation, and a clear and a counted word are
not placed in the same cycle on purpose. The runs use ``LANES`` = 32 only and
keep ``scan_en`` at 0. Scan shift is left to its own simulation. No run stops
``apb_pclk``. A read that overlaps ``rst_n`` passes with an error, with the
count from before the reset or with zero, so the testbench does not check
the cycles in which the specification (section 2.1) requires the error.

The snapshot sweep has these limits:

* It runs at one phase of ``apb_pclk`` against ``clk``, reads one register
  (CREDITS) and depends on no random choice, so every seed repeats the same
  trials.
* Its judged range starts one cycle after the cycle by which the count was
  seen to hold the snapshot (E+50), because the testbench does not see when
  the request reaches the ``clk`` domain. A reset in the few cycles before
  that, where the specification already requires the snapshot or allows
  either answer, is only held to the bound of section 4.4. An earlier reset,
  for which the specification requires the error, passes with an error or
  with a value within the bound, zero included.

The specification's claim that refusals cost throughput only, for any
refusal pattern that repeats with a period of up to 65,536 cycles and grants
every bank in at least one cycle of each period, is not proved. It rests on
the length of the two retry sequences, on the runs' patterns (periods 2 to
12 and the long runs' periods of 31 to 600) and on the model's pattern walk,
which covers every period of 2 to 150 cycles but samples the residues of
257 and above and runs 4,096 and 65,536 on a few residues from one start.
The runs and the walk refuse one bank, or every bank in one cycle of three,
and no pattern that refuses several banks in different residues is run.
The adaptive game, which could have covered such patterns, is defeated from
24 cycles up (section 4.3). Every seed of the long runs gives the same
cycle counts, because the seed changes only modes and data. The refusal
run's limit of 2,000 cycles a batch is taken from the measured RTL, not from
the specification, and now keeps about a fifth over the slowest batch.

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
