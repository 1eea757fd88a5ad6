==========================================
Willowherb-TSU interface
==========================================

.. This document is the contract between the unit and its neighbours, and
   between the top and the slice. The testbench is written from it.

1 Conventions
=============

Cycle numbers count rising edges of ``clk``. A signal is "in cycle n" when it
is stable before rising edge n+1, which samples it. Every output of both
levels is driven from a register, and every input of both levels is captured
in a register before it reaches logic, except ``clk``, ``apb_pclk`` and the
two reset pins. Buses are little-endian: bit 0 is the least significant bit,
and byte i of a bus occupies bits 8i+7 to 8i.

Reset cycles are counted from release. Release cycle 0 is the first cycle in
which ``rst_n`` is sampled high after a reset, and release cycle n is n cycles
later.

2 Ports of tsu_top
==================

Table 1 lists the ports of the top. Budgets are external delays as a share of
the port clock's period, counted from the mean clock arrival at the registers.

.. table:: Table 1. Ports of tsu_top

   ====================  =====  ====  ==========  ======  =============
   Port                  Width  Dir   Clock       Budget  Reset value
   ====================  =====  ====  ==========  ======  =============
   clk                   1      in    (clock)
   rst_n                 1      in    async
   apb_pclk              1      in    (clock)
   apb_presetn           1      in    async
   smem_req              32     out   clk         40%     0
   smem_addr             352    out   clk         40%     (none)
   smem_gnt              32     in    clk         40%
   smem_rdata            1248   in    clk         40%
   fab_valid             1      out   clk         45%     0
   fab_addr              41     out   clk         45%     (none)
   fab_data              1152   out   clk         45%     (none)
   fab_credit            1      in    clk         45%
   desc_valid            1      in    clk         50%
   desc_data             128    in    clk         50%
   desc_ready            1      out   clk         50%     0
   desc_done             1      out   clk         50%     0
   desc_done_tag         8      out   clk         50%     0
   desc_done_error       1      out   clk         50%     0
   apb_psel              1      in    apb_pclk    50%
   apb_penable           1      in    apb_pclk    50%
   apb_pwrite            1      in    apb_pclk    50%
   apb_paddr             12     in    apb_pclk    50%
   apb_pwdata            32     in    apb_pclk    50%
   apb_prdata            32     out   apb_pclk    50%     0
   apb_pready            1      out   apb_pclk    50%     0
   apb_pslverr           1      out   apb_pclk    50%     0
   scan_en               1      in    clk, shift  50%
   scan_in               80     in    clk, shift  50%
   scan_out              80     out   clk, shift  50%     (chain)
   ====================  =====  ====  ==========  ======  =============

The address and data buses ``smem_addr``, ``fab_addr`` and ``fab_data`` have
no reset value. They hold their last value, or are unknown after power-up,
and carry meaning only in a cycle in which ``smem_req[b]`` or ``fab_valid``
is high. Every other output takes the reset value of Table 1 by the third
cycle after ``rst_n`` is sampled low.

``scan_in[15:0]`` and ``scan_out[15:0]`` are the top's own chains.
``scan_in[16*(s+1)+15 : 16*(s+1)]`` and the same bits of ``scan_out`` are the
16 chains of slice s. In the RTL the scan outputs of the top's own chains are
tied low, and the slices' scan ports pass straight through the top. Chains are
stitched in the layout. ``scan_en`` is 0 in functional operation.

3 Shared-memory read port
=========================

The shared memory has 32 banks of 39-bit words. Bank b's request is
``smem_req[b]``, its word address is ``smem_addr[11*b+10 : 11*b]``, its grant
is ``smem_gnt[b]`` and its read word is ``smem_rdata[39*b+38 : 39*b]``. Banks
``8g`` to ``8g+7`` form bank group g.

A request in cycle t is answered by ``smem_gnt[b]`` in cycle t+1. A grant in
cycle t+1 returns the word in cycle t+4, three cycles after the grant. A
request that is not granted is dropped, and no data follows it. A grant
without a request in the cycle before is an error of the memory and is
ignored. In each cycle every bank group is requested by at most one slice,
and the owner of each group changes every cycle in rotation, so that a slice
owns each group once in every four cycles. All slices shift their order
together by one group four cycles after a step point that follows a refusal
(section 7.1), so that a slice does not meet a bank in one residue of the
cycle modulo 4 for ever. Step points follow a 31-bit maximal-length
sequence. In the four cycles around a step a slice owns one group twice and
another not at all. With every request granted the order never shifts.

A shared-memory word holds 32 data bits in bits 31 to 0 and 7 check bits in
bits 38 to 32, coded as section 5.4 of the specification gives. Byte address A
of the shared memory lies in bank (A / 4) mod 32, at word address A / 128,
byte A mod 4 of the word.

4 Fabric write port
===================

A line transfer takes place in every cycle in which ``fab_valid`` is high.
``fab_addr`` is the line address (the byte address divided by 128), and
``fab_data`` holds 16 words of 72 bits. Word w lies in bits 72w+71 to 72w,
with 64 data bits in bits 72w+63 to 72w and 8 check bits above them. Byte i
of the line is data byte i mod 8 of word i / 8.

Each transfer uses one credit. The unit holds a credit count of 8 bits, which
is 0 after reset. ``fab_credit`` adds one credit in each cycle in which it is
high, and a line that waits for the credit of cycle t leaves on
``fab_valid`` in cycle t+5. The fabric must not hold more than 255 credits
at the unit at once. Credits are counted from release cycle 8: a pulse in
release cycles 0 to 7, or while ``rst_n`` is low, is ignored, and the fabric
must return its initial credits from release cycle 8 on. ``rst_n`` resets
the fabric's end of the link too.

The unit never asserts ``fab_valid`` without a credit.

5 Descriptor port
=================

A descriptor is accepted at each rising edge at which ``desc_valid`` and
``desc_ready`` are both high. ``desc_ready`` is low from the third cycle
after ``rst_n`` is sampled low through release cycle 7. From release cycle 8
it follows the queue's room: it is high only while fewer than 128
descriptors wait outside the prefetch registers, and it is high in every
cycle that follows one in which at most 126 waited. The format of a
descriptor is in section 4 of the specification.

``desc_done`` is high for one cycle for each completed descriptor, with its
tag on ``desc_done_tag`` and ``desc_done_error`` high if any of its reads had
an uncorrectable error or the descriptor was malformed. A descriptor is
complete when the last of its 16 lines has left on ``fab_valid``, and
``desc_done`` follows that transfer by one to eight cycles.
``desc_done_tag`` and ``desc_done_error`` are zero while ``desc_done`` is
low. Completions can come out of the order of the descriptors. A malformed
descriptor writes no line and completes with the error bit set.

6 APB port
==========

The port is an APB slave (AMBA APB with ``pready`` and ``pslverr``) on
``apb_pclk``. A transfer ends in the access phase cycle in which
``apb_pready`` is high. ``apb_prdata`` is valid in that cycle for a read.
The register map is in section 8 of the specification. A read of a register
that lives in the ``clk`` domain waits for a snapshot from that domain and
takes up to 12 ``apb_pclk`` cycles with ``clk`` at 1.5 GHz and ``apb_pclk``
at 100 MHz.

7 Ports of tsu_slice
====================

Table 2 lists the slice's ports. Every slice port is registered on both sides
of the boundary: a signal that leaves a register in cycle x is in the
receiving register in cycle x+1. All slice ports are on ``clk``.

.. table:: Table 2. Ports of tsu_slice

   ===================  =====  ====  ===========  =====================================
   Port                 Width  Dir   Reset value  Function
   ===================  =====  ====  ===========  =====================================
   clk                  1      in                 core clock, ungated
   rst_n                1      in                 synchronous reset from the top, low active
   scan_en              1      in                 scan shift enable
   scan_in              16     in                 scan chain inputs
   scan_out             16     out   (chain)      scan chain outputs
   tile_valid           1      in                 a tile is offered for one cycle
   tile_mode            2      in                 conversion mode
   tile_src             7      in                 source tile index in shared memory
   tile_phase           2      in                 top cycle counter value in the capture cycle
   tile_slot            2      in                 the slice's own index s, captured with tile_valid
   tile_take            1      out   0            the offered tile was taken from the input register
   tile_done            1      out   0            the tile's last sector has left
   tile_error           1      out   0            with tile_done: an uncorrectable read
   tile_busy            1      out   0            the slice holds a tile
   tile_corrected       4      out   0            corrected words returned this cycle
   tile_uncorrected     4      out   0            uncorrectable words returned this cycle
   rdq_req              8      out   0            request for bank k of the owned group
   rdq_addr             88     out   (none)       word address of bank k, bits 11k+10 to 11k
   rdq_gnt              8      in                 grant for the request sent 6 cycles before
   rdq_shift            2      in                 group offset of the request leaving 2 cycles later
   rdd_valid            8      in                 word k carries granted data
   rdd_data             312    in                 word k in bits 39k+38 to 39k
   sec_valid            1      out   0            a sector is on sec_data
   sec_data             288    out   (none)       four 72-bit words of a 32-byte sector
   sec_pause            1      in                 stop at the next line boundary
   ===================  =====  ====  ===========  =====================================

7.1 Timing across the slice boundary
------------------------------------

Cycle numbers here are the top's cycle counter t. For slice s:

* A request that leaves the slice's register in cycle t is on the
  ``smem_req`` pins in cycle t+2, for bank group (s + t + 2 + f) mod 4, where
  f is the group offset of cycle t. ``rdq_shift`` in cycle t-2 holds that
  offset.
* Slice s's slots, and so its rotations, start in the cycles with
  t mod 4 = s.
* The offset is 0 after reset. The scheduler's 31-bit step register holds
  all ones up to cycle 2, and from there in each cycle takes bits 29 to 0
  and bit 30 XOR bit 27 as bits 30 to 0 of its next value
  (x^31 + x^3 + 1). A cycle p in
  which bits 4 to 0 of the register read 10000 is a step point. The offset
  steps by one, modulo 4, in cycle p + 4 if a request that left a slice in
  cycles p' - 3 to p - 4 was refused, p' being the step point before p, or
  -1 for the first. Step points are at least five cycles apart, one in 32
  on average. Cycle numbers count from release cycle 0 of the pins here,
  where the counter t mod 4 is 0.
* Its grant is on ``smem_gnt`` in cycle t+3 and in the slice's grant register
  in cycle t+6 (``rdq_gnt``).
* Its data is on ``smem_rdata`` in cycle t+6 and in the slice's input register
  in cycle t+9 (``rdd_valid``, ``rdd_data``), for the same bank group.
* ``tile_phase`` holds t mod 4 for the cycle t in which the slice's tile input
  register holds it. The slice keeps its own copy of the counter from then on.
* A sector that leaves the slice in cycle y is in the combiner's input register
  in cycle y+1. The fourth sector of a line from slice s is in that register in
  a cycle with t mod 4 = s.
* The top offers a slice a new tile only after the slice took the previous one
  (``tile_take`` seen), so the slice's tile input register never overflows.
