==========================================
Run slice-r3: input budget of 55%
==========================================

1 Cause
=======

In slice-r2 every one of the 15 worst setup paths at the final stage ran from
an input port into its input register (``rdd_data`` and ``rdd_valid`` into
``u_check``), with +0.3 ps to spare. With an input delay of 60% and a minimum
of 0, the slice had 247 ps for a path that needs 100 to 160 ps of hold delay
cells at SS. The top's side of the same boundary needs about 255 ps of its
400.

    Startpoint: rdd_valid[7] (input port clocked by clk)
    Endpoint: u_check.input_valid[7]$_SDFF_PP0_
    0.3   slack (MET)

2 Fix
=====

The input budget became 55% of the period (367 ps), which shares the spare
time of the boundary about evenly (floorplan document, section 6). Outputs
stay at 60%. Estimates now follow the extraction rules, and the routed
design is repaired on extracted wires; both came with slice-r2.

3 Figures
=========

Table 1 gives the figures of slice-r3 at SS with OCV; hold is over SS and FF.

.. table:: Table 1. slice-r3 by stage

   ============  ========  ========  =========  ========  ===  ==========  ======
   Stage         WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC  Area (um2)  Cells
   ============  ========  ========  =========  ========  ===  ==========  ======
   place         +29.1     0         -7.3                      5,550       21,939
   cts           +7.5      0         +8.1                      5,816       23,896
   global route  -10.2     -10.2     +10.8      55             5,866       24,513
   final         +4.7      0         +13.5      55        0    5,901       25,125
   ============  ========  ========  =========  ========  ===  ==========  ======

Overflow counts the tracks by which global routing exceeded its adjusted
capacity (GRT-9010); every such edge still had free tracks. The final figures
are the layout tool's own extraction, not sign-off's.

4 Not checked
=============

A full sign-off run was not made on this layout. The bank clocks arrive
about 20 ps after the flops' mean, which the flow leaves as it is.
