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
section 5.4.

The model checks the requests that it sees in each cycle:

* every requested word lies in the tile of a well-formed descriptor in
  flight;
* the requested banks of one bank group read one tile;
* their row quads belong to one rotation of Table 5 for that tile's mode.

2.2 Fabric
----------

The fabric returns its initial credits from release cycle 8, the first of
them in exactly that cycle, and then one credit for each line received. It
can withhold credits at random, stop them for a chosen time, or give a fixed
number. In some runs it pulses ``fab_credit`` at random during reset and in
release cycles 0 to 7, and those pulses must be ignored. The model keeps the
unit's count by the interface rule (a pulse in cycle t is usable from t+3)
and fails on any ``fab_valid`` without a usable credit.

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
                       cycles, a read with ``apb_pslverr`` returns 0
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
                   each reset, ``rst_n`` at 14 points of a snapshot read,
                   DISPATCH_EN kept through ``rst_n``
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
                   after a 400-cycle credit gap
   grants          grants refused at 5, 30 and 70%, one bank refused for a
                   stretch, spurious grants, with correctable and uncorrectable
                   words, ECC counts exact
   ecc             random single, check-bit and double errors, both counters
                   cleared, one bit flipped in four banks at full rate with
                   counters read during traffic, a clear at full rate, flipped
                   bits meeting a second error, then 32 tiles with about 12%
                   double errors and 20% single data-bit errors in all modes,
                   so that a misplaced poison bit or a missed correction shows
   apb             every register at reset and during ``rst_n`` alone, paddr[1:0]
                   ignored, writes to read-only and unlisted offsets,
                   back-to-back transfers, reads during traffic, DISPATCH_EN
                   cleared in traffic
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
RTL, two-state simulation).

.. table:: Table 4. Figures of the workload run

   ==========================  ==============================================  =========
   Figure                      Meaning                                         Value
   ==========================  ==============================================  =========
   sustained_bytes_per_cycle   128 times the lines in the window over its      128.00
                               1,600 cycles
   first_line_latency_cycles   worst latency over the 147 tiles of the run     19
                               (limit 28)
   busy_start_ns               start of the sustained window, for power        480
   busy_end_ns                 end of the sustained window                     1545
   idle_start_ns               start of 2.1 us with clocks running and no      4889
                               traffic
   idle_end_ns                 end of the idle window                          6989
   ==========================  ==============================================  =========

The back-pressure run measured the same worst latency of 19 cycles on 64
tiles accepted 500 cycles after a credit gap.

6 Results
=========

All eleven runs pass on the RTL with seeds 1 to 7 in the two-state
simulator, and the four-state simulator runs them too. The runs also measure
two behaviours that the specification allows but does not fix:

* A credit returned in cycle t carries a waiting line in cycle t+4, one cycle
  after the earliest use that the interface allows (back-pressure run).
* With refused grants, a slice that is still repairing its tile holds the
  descriptor fetched ahead for it, and a later descriptor can start reading
  first on a free slice. Up to three earlier descriptors were overtaken in
  the grants, mixed and reset runs. The testbench reports the count and does
  not fail on it, because the specification does not say whether a start is
  the first read or the departure from the queue.

The mutant check of the sign-off command passes its bars at both levels,
but three mutants survive and still need better tests:

* bit 0 of the bank index in the staging poison read of one slice (top
  run). The ECC run with dense errors in each mode alone did not expose it;
* a tile-pending flag of one slice's address generator stuck at 1, seen by
  the gather's lock (top run, control logic);
* the write clock of one staging bank inverted (slice run). The models
  write on a rising edge of their own clock pin, and an inverted write
  clock only moves the write by half a cycle, which no run observes.

7 Readings of the specification
===============================

The testbench takes these readings where the specification leaves room:

* ``desc_ready`` is low in release cycles 0 to 7 and high from release
  cycle 8 when the queue has room. A descriptor offered through reset is
  taken in release cycle 8.
* Every output with a reset value holds it from the third cycle of ``rst_n``
  low to release cycle 7, as ``desc_ready`` and ``fab_valid`` do.
* A descriptor dropped by ``rst_n`` may still write lines or complete in the
  first three cycles of the reset, and never after.
* ``desc_done`` may come in the cycle of the 16th line or up to 8 cycles
  later.
* DONE_COUNT counts malformed descriptors too, once for each ``desc_done``.
* With DISPATCH_EN clear, the STATUS count of queued descriptors includes
  those fetched ahead for the slices.
* Bits of STATUS and CREDITS outside their fields read 0.
* The 12-cycle bound on snapshot reads also holds while ``rst_n`` is low.

8 Not covered
=============

The counters are not run to saturation, and a clear and a counted word are
not placed in the same cycle on purpose. The runs use ``LANES`` = 32 only and
keep ``scan_en`` at 0. Scan shift is left to its own simulation.
