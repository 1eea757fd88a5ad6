==========================================
Willowherb-TSU specification
==========================================

1 Design
========

Willowherb-TSU is the transposing layout-conversion store unit of one shader
core. It takes 128-bit descriptors from the core's async-copy path, reads
each 2 KB tile from the 32-bank shared memory, converts it in one of four
slices and writes it to the L2 fabric as 128-byte lines. A slice converts a
tile in 64 cycles, so four slices take the shared memory's full read rate of
128 B per cycle.

The top, ``tsu_top``, holds the descriptor queue, the read scheduler, the
return router, the write combiner and the APB registers. The slice,
``tsu_slice``, is hardened once and placed four times as ``u_slice0`` to
``u_slice3``. Its width is the package parameter ``LANES`` (32 byte lanes).
The ports and their timing are in the interface document.

2 Clocks, resets and modes
==========================

Table 1 lists the clocks. They are asynchronous to each other.

.. table:: Table 1. Clocks

   ==========  ==================  ==========  ==========================
   Clock       Functional period   Shift       Registers
   ==========  ==================  ==========  ==========================
   clk         0.6667 ns           10 ns       datapath at both levels
   apb_pclk    10 ns               10 ns       APB register file at the top
   ==========  ==================  ==========  ==========================

Two modes are timed. In ``func``, ``scan_en`` is 0. In ``shift``, both clock
pins carry the 100 MHz shift clock and ``scan_en`` is a timed input.

In ``func``, ``clk`` may also run at 100 MHz while ``apb_pclk`` runs at
100 MHz, and ``apb_pclk`` at 40 MHz while ``clk`` runs at 1.5 GHz.
``apb_pclk`` may stop while no APB transfer is in progress, and the ``clk``
domain keeps working.

2.1 Resets
----------

``rst_n`` resets the ``clk`` domain and ``apb_presetn`` the ``apb_pclk``
domain. Each is asynchronous at its pin and passes a two-flop synchronizer in
its own domain. All other flops reset synchronously, and every clock gate is
enabled during its domain's reset.

Table 2 gives each reset's minimum length and effect.

.. table:: Table 2. Resets

   ============  ==================  ==========================================================
   Reset         Minimum low time    Effect
   ============  ==================  ==========================================================
   rst_n         16 clk cycles       Empties the descriptor queue, every slice and the line
                                     buffer, clears the credit count and the ``clk``-domain
                                     counters. Queued and running descriptors are dropped with
                                     no completion. ``desc_ready`` and ``fab_valid`` are low
                                     from the third cycle after ``rst_n`` is sampled low
                                     through release cycle 7. From release cycle 8
                                     ``desc_ready`` follows the queue's room.
   apb_presetn   4 apb_pclk cycles   Returns CTRL to its reset value. ``apb_pready``,
                                     ``apb_pslverr`` and ``apb_prdata`` are 0 from the third
                                     ``apb_pclk`` cycle after ``apb_presetn`` is sampled low
                                     until the release. A transfer can still complete before
                                     that, and one still in progress then ends without a
                                     response. Whether a write that the reset ends takes
                                     effect is free.
   ============  ==================  ==========================================================

A reset of one domain alone leaves the other running. While the ``clk``
domain is in reset, an APB read of a register in that domain completes with
``apb_pslverr`` high and ``apb_prdata`` zero, and a write to one is ignored
with ``apb_pslverr`` high. A read whose request reaches the ``clk`` domain
from the third cycle after ``rst_n`` is sampled low through release cycle 3
completes with ``apb_pslverr`` high and ``apb_prdata`` zero, also when it
ends after the release. A read whose request reaches that domain by the
cycle in which ``rst_n`` is sampled low completes with its snapshot, and one
whose request arrives in the two cycles after that completes with either.
During an ``apb_presetn`` reset alone the ``clk`` domain sees DISPATCH_EN at
its reset value of 1 and keeps working.

Both resets may be asserted together, in either order, from any state.

2.2 Clock tree
--------------

The tree of ``clk`` must keep its skew within 120 ps and its insertion delay
within 650 ps, at SS and at FF, measured on the routed unit with the four
slices linked into the top and the extracted wires of both levels joined at
the slice pins.

Skew is the spread of the clock arrival over every sink of the tree at one
corner: every flop of ``clk`` and every clock pin of the line buffer, queue
and staging memories, inside the slices too. Each arrival is propagated from
the ``clk`` port through the built tree without the OCV derate, and counts at
the middle of its early and late value, which differ only by the pin
capacitance ranges of the Liberty views. Insertion delay is the latest
arrival. The derate is left out because timing analysis already applies it
to every launch and capture path, where it counts only on the part that the
two do not share, so it says nothing of how well the tree is balanced.

3 Operation
===========

A descriptor names a 2 KB source tile in shared memory, a conversion mode and
the line address of the first output line. The unit queues it, gives it to a
free slice, reads the tile, converts it and writes 16 lines of 128 bytes.
When the last line has left, the unit reports the descriptor's tag.

Descriptors start in the order in which they are accepted. Lines of one
descriptor leave in line order, 0 to 15. Lines of different descriptors
interleave, and completions can come out of order.

The unit holds up to 132 descriptors not yet offered to a slice: 128 in the
queue RAMs, write stage and input register, and four prefetched. A
descriptor leaves the queue when it is offered to a slice or, if it is
malformed, passed to completion. The queue dispatches in order. The head
goes to an idle slice first, and which of several idle slices takes it is
free. If no slice is idle, it goes to the lowest-numbered slice whose tile
input register is free. With DISPATCH_EN at 0 no descriptor leaves the
queue, malformed ones included. A tile already in a slice's input register
still starts, and started tiles finish.

The order in which two descriptors write the same line address is free until
the first of them has completed: software must wait for ``desc_done`` of a
descriptor before it queues another that writes an overlapping destination.

4 Descriptor format
===================

Table 3 gives the fields of ``desc_data``.

.. table:: Table 3. Descriptor fields

   ==========  ============  ================================================
   Bits        Field         Meaning
   ==========  ============  ================================================
   1:0         MODE          0 T8, 1 T16, 2 T32, 3 CHB
   7:2         (reserved)    must be 0
   15:8        TAG           returned on ``desc_done_tag``
   22:16       SRC_TILE      source tile; its first byte is at 2048 * SRC_TILE
   31:23       (reserved)    must be 0
   72:32       DST_LINE      line address of output line 0
   79:73       (reserved)    must be 0
   95:80       DST_PITCH     lines between consecutive output lines
   127:96      (reserved)    must be 0
   ==========  ============  ================================================

Output line L (0 to 15) goes to ``fab_addr`` = (DST_LINE + L * DST_PITCH)
mod 2^41. A descriptor with any reserved bit set is malformed. It reads and
writes nothing, completes with ``desc_done_error`` high, and counts in
MALFORMED_COUNT. A malformed descriptor completes once every descriptor
accepted before it has left the queue.

5 Conversion
============

5.1 Tile and modes
------------------

The source tile is 64 rows of 32 bytes. Byte b of row r, I[r][b], is the
shared-memory byte at 2048 * SRC_TILE + 32 r + b. Row r lies in bank group
r mod 4, in bank 8 (r mod 4) + b / 4 at word address 16 * SRC_TILE + r / 4.
The four rows 4q to 4q+3 form row quad q.

The output is 2,048 bytes O[0] to O[2047], and line L holds O[128 L] to
O[128 L + 127]. Table 4 defines each mode.

.. table:: Table 4. Conversion modes

   =====  ===================================  ================================
   Mode   Output byte                          Ranges
   =====  ===================================  ================================
   T8     O[64 c + r] = I[r][c]                c 0..31, r 0..63
   T16    O[128 e + 2 r + j] = I[r][2 e + j]   e 0..15, r 0..63, j 0..1
   T32    O[256 e + 4 r + j] = I[r][4 e + j]   e 0..7, r 0..63, j 0..3
   CHB    O[512 k + 8 r + j] = I[r][8 k + j]   k 0..3, r 0..63, j 0..7
   =====  ===================================  ================================

T8, T16 and T32 transpose a 64-row matrix of 8, 16 and 32-bit elements. CHB
regroups each row's four 8-byte channel blocks so that one block of all 64
rows is contiguous.

5.2 Read order
--------------

A slice reads one word from each of the eight banks of the bank group that it
owns in the cycle, and takes the same row quad from a bank for four
consecutive cycles, one rotation, so that it receives a 4 x 4 byte block from
each bank. Table 5 gives the row quad that bank k (0 to 7 within the group)
reads in rotation j (0 to 15).

.. table:: Table 5. Row quad read by bank k in rotation j

   ===============  ======================
   Mode             Row quad
   ===============  ======================
   T8, T16, T32     (j + k) mod 16
   CHB              (j + k / 2) mod 16
   ===============  ======================

A word that is not granted is read again in a repair rotation that repeats
the row quads of the rotation it belongs to and requests only the missing
words. A refusal is known six cycles after its request, so a rotation is
checked in the second slot after its own. A rotation with missing words gets
one repair rotation, ahead of new rotations, in the third slot after its own
or the first later slot that is neither held nor taken by an earlier repair.
Repairs are made one a slot, in the order in which their rotations were
checked, a repair rotation being checked like any other, so two never meet
at one boundary. The original rotation's staging writes leave the refused
bytes untouched (byte masks).

A slot in which a repair is due is held, and stays empty, when bits 4 to 0
of the slice's hold register read 10000 during the slot before it. The hold
register is 31 bits wide and all ones after reset. It shifts at the end of
every slot, held and empty slots included, with bit 30 XOR bit 24 into bit
0 (x^31 + x^6 + 1), and stops only while the slice holds no tile and its
clock is gated off. Held slots are at least five slots apart, one in 32 on
average.

Slice s's slots start in the cycles with t mod 4 = s (interface document,
section 7.1). In its repair rotation a missing word is requested in the first
cycle in which the slice owns the word's bank group, and a group met twice
in one rotation is requested once. Where the group offset of the interface
document (sections 3 and 7.1) does not change in between, that cycle comes
exactly 4 n cycles after the refused request, n being the number of slots
from the refused rotation to its repair: 3, plus one for each held slot and
each slot taken by an earlier repair in between. Each step of the offset in
between moves the request one cycle earlier in the rotation, or from its
first cycle to its last. A word whose group the slice does not own in any
cycle of the repair rotation, because the offset stepped during it, is
missing again and is repaired in the same way.

Refusals cost throughput only, for any refusal pattern that repeats with a
period of up to 65,536 cycles and grants every bank in at least one cycle of
each period.

5.3 Staging map
---------------

A slice holds two tiles in eight 64 x 64 staging banks, one half (addresses
0 to 31, or 32 to 63) a tile, alternating from tile to tile. A staging word
is 8 bytes and carries a poison bit. Each rotation yields 16 staging words,
two from each bank's 4 x 4 block (x = 0, 1), and each of the 64 output
sectors of 32 bytes of a tile is gathered from one word in each of up to
eight banks. In Table 6, m is the row within the quad (0 to 3), k the bank
within the group, q the row quad, and the staging bank and address are taken
within the tile's half.

.. table:: Table 6. Staging words

   =====  ===================================  ===============  ===============================
   Mode   Word (q, k, x), byte n (0 to 7)      Staging bank     Address
   =====  ===================================  ===============  ===============================
   T8     I[4q + n mod 4][4k + 2x + n / 4]     (q + 2k + x)     2q + k / 4
   T16    I[4q + n / 2][4k + 2x + n mod 2]     (q + 2k + x)     2q + k / 4
   T32    I[4q + 2x + n / 4][4k + n mod 4]     (q + 2k + 2x)    4 (q / 2) + 2x + k / 4
   CHB    I[4q + m][8c + n]                    (m + 2c + 2q)    2q + c mod 2
   =====  ===================================  ===============  ===============================

Staging banks are taken mod 8. In CHB a rotation yields, for each channel
block c (0 to 3, from banks 2c and 2c+1) and each row m of the quad, one word
(q, c, m), in place of (q, k, x). For every mode, the 16 words of one rotation fall exactly two to a
staging bank, so a rotation is written in two cycles, and the words of one
output sector fall in distinct banks, so a sector is gathered in one cycle.
The reference model checks both for every rotation and sector.

A tile that refills a half (tile n+2 of tile n) may start its reads once the
gather of tile n has at most three lines not yet started. From the cycle after
that start, the gather of tile n is no longer paused, and the pause threshold
counts those lines as in flight. This rule is safe because the last request of
a rotation reaches its first staging write 12 cycles later (11 to 14 are
safe); a shorter path lets the refill overwrite words that the gather has not
read, and a longer one costs the full rate.

Each word's poison bit is written, not ORed, by the staging write of its own
rotation, also when all its bytes were refused, and a repair rotation ORs into
it. The bits of a half are never cleared in bulk, because lines of the old
tile are still read from that half when its refill starts.

5.4 Error codes
---------------

The shared-memory word is a (39,32) Hsiao code. The column of data bit j
(0 to 31) is the j-th smallest 7-bit value with exactly three bits set
(0x07, 0x0B, 0x0D, 0x0E, 0x13, and so on). Check bit i is the XOR of the data
bits whose column has bit i set. The syndrome is the received check bits XOR
the check bits of the received data:

* zero: no error;
* equal to the column of data bit j: bit j is flipped back, and the word is
  corrected;
* one bit set: a check bit was flipped, the data is correct, and the word is
  corrected;
* any other value: the word is uncorrectable, and its data is used as
  received.

Check bit i lies in bit 32+i of a shared-memory word. The fabric word is a
(72,64) Hsiao code built the same way over 8 check bits, with check bit i in
bit 64+i of the word.
The columns of data bits 0 to 55 are the 8-bit values with three bits set in
ascending order, and those of data bits 56 to 63 the eight smallest values
with five bits set, in ascending order.

An output 64-bit word is poisoned if any shared-memory word that gives it a
byte was uncorrectable. A poisoned word carries its check bits inverted, so
that a reader finds an uncorrectable error in it. A descriptor with any
uncorrectable word completes with ``desc_done_error`` high.

Every granted word counts once in ECC_CORRECTED or ECC_UNCORRECTABLE if it
was corrected or uncorrectable. A word read again after a refusal counts only
when it is granted.

6 Line assembly and the fabric
==============================

A slice emits its 64 sectors of a tile in line order, four sectors a line,
one a cycle unless paused. The write combiner holds each slice's first three
sectors of a line in flops and writes the whole line into the 64-line buffer
with the fourth, in the slice's slot (t mod 4 = s). Lines leave the buffer in
order, one a cycle while credits remain, with their address from the
descriptor. A line read from the buffer is registered beside its banks and
again in the fabric output register, so that it leaves two cycles after its
read.

When the buffer's free space falls below the lines still in flight, the
combiner pauses the slices. A slice stops its gather at the next line
boundary and starts no new tile until the staging half it needs is free. The
combiner pauses when fewer than 24 lines of the buffer are free. No tile is
offered to a slice while more than 8 lines wait in the buffer, so that a
backlog after a credit stall drains before further tiles are read, and later
tiles again meet the latency limit. A tile already in a slice's input
register still starts.

7 Latency and throughput
========================

With credits available and grants given, the first line of a tile leaves on
``fab_valid`` at most 28 cycles after the cycle in which the tile's last
granted word is on ``smem_rdata``. With credits always available, every grant
given and a descriptor always waiting, the unit sends one line every cycle,
128 B per cycle, once running.

Table 7 counts the cycles from the cycle in which a tile's last granted word
is on ``smem_rdata`` to the first line on ``fab_valid``. The read register
beside the banks is one wire pipeline stage of the top, and five cycles stay
in reserve.

.. table:: Table 7. Latency

   ======================================================  ======
   Step                                                    Cycles
   ======================================================  ======
   west input register, router register                    2
   slice input register, syndrome, correction, deskew      3
   permutation and two staging write cycles                3
   staging read, gather, ECC generation, output register   3
   combiner input register and the line's other sectors    4
   wait for the slice's line slot, worst case              3
   line write, buffer write and read, two read registers   5
   Total (limit 28)                                        23
   ======================================================  ======

8 Registers
===========

The APB registers are 32 bits wide at word addresses, and ``apb_paddr[1:0]``
is ignored. Registers marked ``clk`` are read as a snapshot of the ``clk``
domain, taken under a request and acknowledge handshake, and written through
it. Counters saturate at 0xFFFFFFFF, and bits outside the listed fields read
0. Table 8 gives the map.

.. table:: Table 8. Register map

   =======  ===================  ======  ========  ==========  ==================================
   Offset   Name                 Access  Domain    Reset       Fields
   =======  ===================  ======  ========  ==========  ==================================
   0x000    ID                   RO      apb_pclk  0x54535501  identification
   0x004    CTRL                 RW      apb_pclk  0x00000001  [0] DISPATCH_EN: descriptors may
                                                               leave the queue
   0x008    STATUS               RO      clk       0           [7:0] queued descriptors,
                                                               [11:8] slice s busy,
                                                               [22:16] lines in the buffer
   0x00C    CREDITS              RO      clk       0           [7:0] fabric credits held
   0x010    ECC_CORRECTED        RO, WC  clk       0           corrected words
   0x014    ECC_UNCORRECTABLE    RO, WC  clk       0           uncorrectable words
   0x018    DONE_COUNT           RO      clk       0           completed descriptors
   0x01C    MALFORMED_COUNT      RO      clk       0           malformed descriptors
   =======  ===================  ======  ========  ==========  ==================================

The snapshot is taken when the request reaches the ``clk`` domain, two to
three ``apb_pclk`` cycles before ``apb_pready``, so a counter read during
traffic can be older than the transfer's end by up to about 45 ``clk``
cycles. STATUS[7:0] counts descriptors accepted that have not yet left the
queue, prefetched ones included. CREDITS counts credits received and not
yet spent; a credit is spent when its line is read from the buffer, two
cycles before ``fab_valid``. DONE_COUNT counts every ``desc_done``,
malformed descriptors included.

A write to a WC register clears it, whatever its data, and completes without
``apb_pslverr``. A clear wins over an event in the same cycle. A write to ID,
STATUS, CREDITS, DONE_COUNT or MALFORMED_COUNT, or an access to an offset not
listed, completes with ``apb_pslverr`` high, ``apb_prdata`` zero and no
effect.

9 Size
======

The slice width ``LANES`` was set from the first synthesis of each level.
At 32 lanes a slice synthesizes to about 21,500 cells, a third of the
60,000 that the plan estimated, because its crossbars are built as
registered one-hot multiplexers and its staging sits in macros. At 16 lanes
the slice would be about half that size and would reach only 64 B per cycle,
so 32 lanes come nearest the estimates and are kept. The RTL implements 32
lanes only. Table 9 gives the counts.

.. table:: Table 9. Cell counts (runs slice-r22 and top-r35)

   ==================  ===========  =========  ==========  ========  ========
   Level               Synthesized  Registers  Placed      Macros    Estimate
   ==================  ===========  =========  ==========  ========  ========
   tsu_slice           21,479       4,900      26,639      8         60,000
   tsu_top own cells   41,525       18,990     71,084      20        35,000
   whole unit          127,441      38,590     177,640     52        275,000
   ==================  ===========  =========  ==========  ========  ========

Placed counts include port buffers, repair and hold buffers and, for the
slice, its clock tree and routed repair. The top's placed count is taken
before its clock tree.

Table 10 gives each level's area after placement and the outline that
follows from it. The slice is a square at 56% of its synthesized area
(floorplan document, section 1), and the top places the four slices, their
channels, the west column, the north band and the east strip in an outline
of about 1.1:1 (floorplan document, section 8).

.. table:: Table 10. Areas after placement (runs slice-r22 and top-r35)

   ==================  ===============  ==========  ==================  ===========
   Level               Standard cells   Macros      Outline             Aspect
   ==================  ===============  ==========  ==================  ===========
   tsu_slice           3,889 um2        1,873 um2   99.09 x 99.09 um    1.0:1
   tsu_top own cells   11,949 um2       4,936 um2   339.71 x 308.07 um  1.103:1
   four slices         15,557 um2       7,490 um2   4 x 9,819 um2
   ==================  ===============  ==========  ==================  ===========

The top's macros are the 18 line buffer banks and the two queue RAMs; the
slices count as their own row. The slice's placed cells and banks fill 59%
of its core, and the top's own cells and macros 26% of the area that the
slices leave, because the band, the channels and the east strip are sized
by their routes rather than by their cells.

10 Floorplan and clocking
=========================

The outlines, macro places, pin sides, power grid, clock structure and port
budgets of both levels are derived in the floorplan document. The slice is a
square of 99.09 um sized at 56% utilization of its synthesized area, and the
top is 339.71 um by 308.07 um (1.1:1) with the four slices in one
orientation, channels under 12 um and a 59.6 um strip on the east edge kept
free of cells.

11 Provision for the write-port move
====================================

After base sign-off the write port moves to the northern 60% of the east
edge, with the shared-memory input budget at 50% and the fabric output
budget at 55%. The clock tree and the RTL stay frozen for that change. The
base therefore keeps the fabric output register and its clock leaves at the
north-east corner, within reach of both the north and the east edge, and
keeps the 59.6 um east strip free of cells. The move adds only data buffers
and routes between that register and the new pins, and moves the pins, so
that no clocked register leaves its clock leaf.
