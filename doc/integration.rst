==========================================
Willowherb-TSU integration notes
==========================================

1 Design
========

Willowherb-TSU is the transposing layout-conversion store unit of one shader
core, in ASAP7. It is delivered as one hard macro, ``tsu_top``, which holds
four placements of the hardened slice ``tsu_slice``. It reads 2 KB tiles from
the core's 32-bank shared memory on its west edge, and writes 128-byte lines
to the L2 fabric on its north edge. Descriptors, APB, clocks, resets and scan
enter on the south edge. The port list and its timing are in the interface
document, and the function in the specification.

2 Clocks and resets
===================

Table 1 lists the clocks that the core must provide. They are asynchronous
to each other.

.. table:: Table 1. Clocks

   ==========  ==========  ==========  =========================================
   Port        func        shift       Requirement
   ==========  ==========  ==========  =========================================
   clk         1.5 GHz     100 MHz     the shared-memory clock. The block's
                                       insertion delay is at most 650 ps and
                                       its skew 120 ps at SS, to balance with
                                       the core's other blocks.
   apb_pclk    100 MHz     100 MHz     asynchronous to ``clk``
   ==========  ==========  ==========  =========================================

Each reset is asynchronous at its pin and is synchronized inside, so it can
be asserted and released in any cycle. Table 2 gives the minimum lengths.

.. table:: Table 2. Resets

   ============  =================  ===========================================
   Reset         Minimum low time   Note
   ============  =================  ===========================================
   rst_n         16 clk cycles      also resets the fabric's end of the credit
                                    link
   apb_presetn   4 apb_pclk cycles  the ``clk`` domain keeps working
   ============  =================  ===========================================

Both resets may be asserted together, in either order. After ``rst_n``
rises, ``desc_ready`` and ``fab_valid`` stay low up to release cycle 8.
Release cycle 0 is the first cycle in which ``rst_n`` is sampled high.

The credit count of the fabric port is 0 after reset. The fabric must return
its initial credits from release cycle 8 on, because a ``fab_credit`` pulse
while ``rst_n`` is low or in release cycles 0 to 7 is ignored. The fabric
must never hold more than 255 credits at the unit.

3 Port budgets
==============

Every input and output other than the clocks and resets is registered
inside the block. Table 3 gives the
external delay that the integrator may use at each port group, as a share of
the port clock's period, counted from the mean clock arrival at the
registers. Ports are specified with a ``BUFx4_ASAP7_75t_R`` driver and a
4 fF load.

.. table:: Table 3. Port budgets

   ========================  ======  ========  ============  ============
   Ports                     Edge    Clock     Base          ECO
   ========================  ======  ========  ============  ============
   ``smem_``                 west    clk       40%           50%
   ``fab_``                  north   clk       45%           55%
   ``desc_``                 south   clk       50%           50%
   ``apb_``                  south   apb_pclk  50%           50%
   ``scan_``                 south   shift     50% of 10 ns  50% of 10 ns
   ========================  ======  ========  ============  ============

In the ECO revision the ``fab_`` pins move to the northern 60% of the east
edge. The clock tree and the RTL of both revisions are the same.

4 Shared memory
===============

The unit reads one 39-bit word a bank with ``smem_req``, ``smem_addr``,
``smem_gnt`` and ``smem_rdata``. The memory must answer a request in cycle
t with the grant in cycle t+1, and must return the word of a granted request
in cycle t+4. A request that is not granted is dropped by the memory, and the
unit asks for it again later, so grants may be withheld at any time at the
cost of throughput. A grant without a request is ignored. The unit never
requests one bank group from two slices in one cycle. The words carry the
(39,32) Hsiao code of the specification, section 5.4.

Full throughput (128 B per cycle) needs every request granted.

5 Fabric
========

A line transfer takes place in every cycle in which ``fab_valid`` is high,
and uses one credit. A ``fab_credit`` pulse adds one credit, usable three
cycles later. Lines of one descriptor leave in line order, lines of different
descriptors can interleave, and completions can come out of order.
``desc_done`` follows the last line of its descriptor by at most 8 cycles.
Each 72-bit word of ``fab_data`` carries a (72,64) Hsiao code. A word built
from an uncorrectable shared-memory word has its check bits inverted, so
that a reader sees an uncorrectable error.

The order in which two descriptors write one line address is free until the
first has completed, so software must wait for its ``desc_done`` before it
queues an overlapping descriptor.

6 Test
======

Table 4 lists the scan ports. Every flop is scanned except the synchronizers'
first stages, and every clock gate is enabled by ``scan_en``.

.. table:: Table 4. Scan ports

   ==================  =====  ====================================
   Port                Width  Chains
   ==================  =====  ====================================
   scan_en             1      0 in functional operation
   scan_in, scan_out   80     bits 15 to 0 for the top, and
                              bits 16(s+1)+15 to 16(s+1) for slice s
   ==================  =====  ====================================

In shift mode both clock pins carry the 100 MHz shift clock.

7 Hand-off views
================

``make handoff`` builds the views of Table 5 for the base and the ECO
revision, from a clean checkout and the installed tools. None of them is
committed. The Liberty views are generated from the routed layout and its
extracted parasitics. The SRAM macros are abstract models of the kit, so
timing through them is an estimate.

.. table:: Table 5. Hand-off views

   ========  ====================================  ============================
   View      tsu_top                               tsu_slice
   ========  ====================================  ============================
   GDS       merged layout with the slices         layout
   LEF       block abstract                        block abstract
   Liberty   SS 0.63 V 100 C and FF timing views   SS and FF timing views
   Netlist   routed Verilog, slices as instances   routed Verilog
   SPEF      extracted parasitics                  extracted parasitics
   SDC       ``func`` and ``shift``                ``func`` and ``shift``
   ========  ====================================  ============================

The ECO revision adds the ECO script and its own top-level views. The slice
views are the same in both revisions.

8 Clock-domain crossings
========================

The unit has two clock domains, ``clk`` and ``apb_pclk``, and two
asynchronous reset pins. Every signal that passes between them goes through
a two-flop synchronizer, or is held stable by a request and acknowledge
handshake whose strobes are synchronized. The synchronizers' first stages
are not scanned, and the constraints bound every path between the two
clocks to one ``clk`` period (667 ps) with no hold check. Table 6 lists the
crossings.

.. table:: Table 6. Clock-domain crossings

   ====================  ===============  =================================  ======================================
   Signal                Direction        Synchronizer                       Why it is safe
   ====================  ===============  =================================  ======================================
   ``rst_n``             pin to clk       ``u_reset.u_core_sync``            reaches only its synchronizer, whose
                                                                             output resets every other ``clk``
                                                                             flop synchronously; 16 cycles at the
                                                                             least
   ``apb_presetn``       pin to apb_pclk  ``u_reset.u_apb_sync``             reaches only its synchronizer, whose
                                                                             output resets the APB register file
                                                                             synchronously; 4 cycles at the least
   clk-domain reset      clk to apb_pclk  ``u_apb_regs.u_core_reset_sync``   a level of about 16 ``clk`` cycles;
                                                                             if the APB side misses it, a waiting
                                                                             read is still answered with an error
                                                                             after the reset
   snapshot request      apb_pclk to clk  ``u_apb_regs.u_request_sync``      held high until the acknowledge is
                                                                             seen
   snapshot acknowledge  clk to apb_pclk  ``u_apb_regs.u_acknowledge_sync``  held high until the request falls
   DISPATCH_EN           apb_pclk to clk  ``u_apb_regs.u_dispatch_sync``     one bit that software changes rarely;
                                                                             a delay of a few cycles is harmless
   index and clear flag  apb_pclk to clk  none, qualified by the             held while the request is high, and
                                          synchronized request               read once, at least two ``clk``
                                                                             cycles after they settled
   snapshot and error    clk to apb_pclk  none, qualified by the             held from the acknowledge until the
                                          synchronized acknowledge           next request, and read two to three
                                                                             ``apb_pclk`` cycles after loading
   ====================  ===============  =================================  ======================================

The snapshot handshake and its timing are given in the specification,
section 8. A snapshot that has been acknowledged keeps its acknowledge
through a later reset of the ``clk`` domain, and is not reloaded until the
request falls, so that a read overlapping the assertion of ``rst_n``
returns either the whole snapshot or zero with ``apb_pslverr``.

The sign-off crossing check finds exactly these crossings and passes on the
top's final layout (run top-r16). It judges their structure only, not the
stability of the held data or crossings between reset domains.
