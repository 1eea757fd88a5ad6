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
rises, ``desc_ready`` and ``fab_valid`` stay low through release cycle 7,
and from release cycle 8 ``desc_ready`` follows the queue's room. Release
cycle 0 is the first cycle in which ``rst_n`` is sampled high.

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
unit asks for it again later. Refusals cost throughput only, for any refusal
pattern that repeats with a period of up to 65,536 cycles and grants every
bank in at least one cycle of each period. A grant without a request is
ignored. The unit never
requests one bank group from two slices in one cycle. The words carry the
(39,32) Hsiao code of the specification, section 5.4.

Full throughput (128 B per cycle) needs every request granted.

5 Fabric
========

A line transfer takes place in every cycle in which ``fab_valid`` is high,
and uses one credit. ``fab_credit`` adds one credit in each cycle in which
it is high, and a line that waits for the credit of cycle t leaves on
``fab_valid`` in cycle t+5. Lines of one descriptor leave in line order,
lines of different descriptors can interleave, and completions can come out
of order. ``desc_done`` follows the last line of its descriptor by one to
eight cycles.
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

7.1 Revisions
-------------

``make handoff`` builds the views of every revision from its routed
database, one folder a revision under ``build/handoff``, from a clean
checkout and the installed tools. None of them is committed. Table 5 lists
the revisions.

.. table:: Table 5. Revisions

   ======  =========  ===============================  ==================================
   Folder  Design     Routed database                  Status
   ======  =========  ===============================  ==================================
   slice   tsu_slice  the slice's final stage          signed off (run slice-r22), the
                                                       same in both top revisions
   base    tsu_top    the top's final stage            signed off (run top-r36)
   eco     tsu_top    the ECO's final stage, built on  write port on the east edge,
                      the base's routed database       tighter port budgets (Table 3);
                                                       signed off (run eco-r11 on the
                                                       base of run top-r36); awaits
                                                       the top-level owner's approval
   ======  =========  ===============================  ==================================

The ECO revision is delivered beside the base because the write-port move
awaits the top-level owner's approval after netlist freeze. Both top
revisions instantiate the same slice views. The ``eco`` folder is built
only where the ECO stage is part of the checkout.

7.2 Files
---------

Table 6 lists the files of each folder, where NAME is the folder's design.
Every file is made from the revision's own routed database, except the GDS,
which is the revision's stream merge.

.. table:: Table 6. Files of a revision

   ========================  =========  =============================================
   File                      Folders    Contents and how it is made
   ========================  =========  =============================================
   NAME.gds                  all        merged layout, copied from the revision's
                                        stream merge; the top's holds the slices'
                                        layout
   NAME.lef                  all        block abstract; the slice keeps the shapes
                                        within 1 um of its edge, its V4 and V5 cuts
                                        there among them, the top blocks M1 to M7
                                        over its whole area
   NAME_slow.lib             all        timing view at SS, 0.63 V, 100 C
   NAME_typical.lib          all        timing view at TT, 0.70 V, 25 C
   NAME_fast.lib             all        timing view at FF, 0.77 V, 0 C
   NAME.v                    all        routed netlist; the top's has the slices and
                                        the banks as instances
   NAME_slow.spef            all        extracted parasitics, used at SS
   NAME_typical.spef         all        the same parasitics, used at TT
   NAME_fast.spef            all        the same parasitics, used at FF
   NAME_func.sdc             all        constraints of ``func`` mode
   NAME_shift.sdc            all        constraints of ``shift`` mode
   SHA256SUMS                all        checksums of the files above
   eco/                      eco        the ECO's scripts, constraints and makefile,
                                        copied from the checkout's eco folder
   ========================  =========  =============================================

Each timing view is written by the layout tool in a session that loads only
its own corner's libraries, because with several corners loaded the fast
view takes the slow clock-to-output. The views are written in ``func`` mode
from the revision's constraints without the ports' driving cells, which
would otherwise count into every arc. The top's views are timed with the
slice views of the same hand-off. A view leaves out path exceptions
with ``-through`` or ``-to``, such as the false paths to the scan inputs in
``func``, so it can be pessimistic on those paths. The banks and queue RAMs
have abstract, typical-only views in the kit, so timing through them is an
estimate.

ASAP7 has one set of extraction rules, with a single model and no corner
variants, so no RC corner can be extracted for it. The parasitics are
extracted once, with those rules, and the three SPEF files of a folder are
copies of that one extraction. They represent typical interconnect, and
the slow and fast views use the same wire values with their own cell
delays. Sign-off takes the same rules and also uses one set for every
corner.

Each mode's SDC is written from the revision's constraints as read in that
mode, on the routed database with its parasitics and all three corners
loaded. The port delays then refer to one register clock pin near the
mean clock arrival (``-reference_pin``), so the file needs no procedure
of the project's. The driving cells are kept, without a library name, so
that any corner's library supplies the cell.

7.3 Checks
----------

Before a folder is complete, ``make handoff`` reads it back in OpenROAD.
The abstract must hold the block with its two supply pins, each timing view
must hold the same pins as the abstract, and the netlist the same ports.
The netlist is then timed at the three corners in each mode, with each
corner's SPEF and the mode's SDC, and every driver with a load must be
annotated by the SPEF. ``make check-handoff-fault`` shows the check
failing on a timing view with one pin renamed and on a SPEF cut short.

Table 7 gives the worst ``clk`` slack of these checks for each folder,
from ``make handoff`` on a work build whose slice, top and ECO revision
have the same final DEF checksums as the release run of commit ef0d9ab
(runs slice-r22, top-r36 and eco-r11). The figures come from the flow's
own extraction and the folders' constraints, and are a check of the
views, not sign-off figures: the ECO revision reads -3.1 ps of setup at
SS there, on shared-memory inputs. Sign-off extracts the same databases
afresh and read +27.5 ps (slice), +5.3 ps (base) and +2.7 ps (ECO
revision) of setup at SS.

.. table:: Table 7. Worst clk slack of the read-back check, in ps

   ======  =====  ==========  =========  ==========  ==========  =========  ==========
   Folder  Mode   Setup SS    Setup TT   Setup FF    Hold SS     Hold TT    Hold FF
   ======  =====  ==========  =========  ==========  ==========  =========  ==========
   slice   func   +21.2       +116.3     +150.4      +25.2       +23.0      +13.5
   slice   shift  +3,430.7    +3,955.1   +4,244.1    +20.3       +20.5      +13.5
   base    func   +5.8        +102.2     +152.7      +31.6       +22.1      +14.8
   base    shift  +2,367.2    +3,225.4   +3,684.8    +31.6       +19.2      +6.5
   eco     func   -3.1        +83.7      +114.7      +39.1       +25.2      +15.6
   eco     shift  +2,366.6    +3,225.0   +3,684.5    +35.1       +19.2      +7.6
   ======  =====  ==========  =========  ==========  ==========  =========  ==========

8 Clock-domain crossings
========================

The unit has two clock domains, ``clk`` and ``apb_pclk``, and two
asynchronous reset pins. Every signal that passes between them goes through
a two-flop synchronizer, or is held stable by a request and acknowledge
handshake whose strobes are synchronized. The synchronizers' first stages
are not scanned, and the constraints bound every path between the two
clocks to one ``clk`` period (667 ps) with no hold check. Table 8 lists the
crossings.

.. table:: Table 8. Clock-domain crossings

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
