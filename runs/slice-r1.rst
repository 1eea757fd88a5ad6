==========================================
Run slice-r1: first layout of the slice
==========================================

1 Result
========

The slice's RTL went through synthesis (20,539 cells, 4,682 flops, 130
inferred clock gates), floorplan, placement, tree, routing and final
extraction. Placement met setup by 33.3 ps. The commit in the table of runs
is the checkout's head at run time; the flow and the slice RTL were not yet
committed then. The final stage reported setup
+18.5 ps but hold -44.6 ps.

2 Cause
=======

Two faults lay behind the final figures.

The extraction in the final stage gave the timer no wire capacitance: nets
read 0.000 fF of wire, so the tree's buffers looked 30 to 40% faster than
they are. The ungated registers, which the tree builder balances with a row
of eight BUFx12, then came out 100 ps after the gated ones, and the port paths
into them failed hold. The estimate after the tree had placed the same flops
within 10 ps of the mean.

    Startpoint: tile_valid (input port clocked by clk)
    Endpoint: phase[0]$_SDFF_PP0_
    Wire capacitance: 0.000        (clknet_leaf_2_clk, after extraction)
    -44.6   slack (VIOLATED)

The banks' clock pins had been hung on the leaf net of the nearest flop.
Each bank adds 50 fF to that net, and the banks were clocked from 166 to
511 ps against flops near 380 ps.

3 Fix
=====

The final stage writes the SPEF and reads it back, so that the timer uses
the extracted wires. Each bank now gets a BUFx12 of its own, fed from the
tree net whose arrival plus the buffer comes closest to the flops' mean.

4 Figures
=========

Table 1 gives the figures at SS with OCV and the hold slack over SS and FF.

.. table:: Table 1. Before and after (extracted final)

   ======================  ========  ========  ============
   Figure                  slice-r1  slice-r2  Unit
   ======================  ========  ========  ============
   setup WNS, final        +18.5     +0.3      ps
   hold WNS, final         -44.6     +12.5     ps
   flops' clock arrival    not read  279-312   ps
   banks' clock arrival    166-511   289-330   ps
   cells                   25,377    25,014
   ======================  ========  ========  ============

The slice-r1 arrivals of the banks are from the estimate after the tree. The
router's DRC count and overflow of slice-r1 were not recorded.
