==========================================
Run slice-r4: repair in both modes
==========================================

1 Cause
=======

Sign-off's timing groups (slack, electrical, clocks, sdc, constrained) were
run on the routed slice-r3 with a scratch configuration, which adds the
driver, the load and the shift entries that the project's configuration
lacked. Setup and hold passed in func mode at SS, TT and FF, but three checks
failed.

    fail hold/shift/SS: -0.054321 ns, scan_en to u_check.position_data[502]$_DFFE_PP_/SE
    fail slew/func/SS: 14 pins over; worst clockgate$_48/SE 0.4093 ns (at most 0.32)
    fail port_buffers: 20 ports meet logic with no buffer or pad between: rdd_valid[0] ...

The flow timed func mode only, where ``scan_en`` is 0 by case analysis. The
enable's paths to the SE pins were never repaired for hold, and its net to
the clock gates' test pins, which the scan step adds after synthesis, was
not buffered for slew. Inputs such as ``rdd_valid`` fed clock-gate enables
and logic straight from the pin.

2 Fix
=====

Every port gets a buffer after the first placement (``buffer_ports``).
``repair_design -case_ports`` also runs after the tree and at global routing.
Hold is repaired in shift mode too, with ``scan_en`` free.

A first try repaired hold in shift mode after func setup. Shift mode's 10 ns
clock sets no bound on functional setup, and its padding took the tree stage
from +9.2 ps to -67.3 ps of setup (``u_permute.second_set`` into the banks'
write data). Shift mode now pads first, and func setup and hold repair come
after it.

3 Figures
=========

Table 1 gives the layout tool's own figures; hold is over SS and FF.

.. table:: Table 1. slice-r3 and slice-r4

   =======================  ========  ========
   Figure                   slice-r3  slice-r4
   =======================  ========  ========
   cts setup WNS (ps)       +7.5      +13.8
   final setup WNS (ps)     +4.7      +12.9
   final hold WNS (ps)      +13.5     +9.3
   global route overflow    55        19
   router DRC               0         0
   cells                    25,125    25,790
   =======================  ========  ========

On slice-r4 sign-off's slack check passed in both modes at all corners. Its
electrical check still failed on 30 pins of the ``scan_en`` tree (worst
rebuffer895/A at 0.346 ns) and on four ``scan_out`` ports whose last flop
also feeds logic. Run slice-r5 answers both.
