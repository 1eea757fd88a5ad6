==========================================
Run slice-r5: sign-off timing met
==========================================

1 Cause
=======

On slice-r4 sign-off's electrical check found 30 pins of the ``scan_en``
tree over the 320 ps slew limit at SS (worst 346 ps), and four ``scan_out``
ports driven straight by the last flop of their chain, whose output also
feeds logic. The layout tool's own check (report_check_types) listed no
slew violation, because the net is constant under case analysis in func
mode.

2 Fix
=====

``repair_design`` keeps 10% of each slew limit in hand and buffers nets under
case analysis, also in the repair on extracted wires after routing. Each
chain now ends in a BUFx2 of its own that drives its ``scan_out`` port.

3 Figures
=========

Table 1 gives sign-off's figures for slice-r5, from its own extraction, with
the scratch configuration (input budget 55%, output 60%, driver and load as
the locked limits of the top).

.. table:: Table 1. Sign-off timing of slice-r5

   ==============================  ==========================
   Figure                          slice-r5
   ==============================  ==========================
   setup slack, func, SS           +14.8 ps
   hold slack, func, SS / TT / FF  +36.2 / +21.1 / +11.0 ps
   setup slack, shift, SS          +3.81 ns
   clock latency, SS               345 ps
   clock skew                      41 ps
   port skew                       27 ps
   clock slew                      29 ps
   ==============================  ==========================

The check groups read as follows.

    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  clocks       10 of 10 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          20 of 20 items passed

The layout tool's figures were +13.5 ps of setup and +11.2 ps of hold at the
final stage, 0 router DRC, and 48 tracks of global-route overflow on 46
gcell edges, all with free tracks. Paths into the banks are estimates,
since the banks' Liberty is a typical view with 10% derates.

A second run took sign-off's layout checks on the same layout. Placement,
grid, macros, routing, DRC and LVS passed; antenna is not applicable on
ASAP7. DRC ran on 40 of the die's 196 windows, and 18,611 markers lay in the
10 rules that stock blocks break too, which the check does not judge. LVS on
ASAP7 traces metal and vias to the cells' pins and extracts no devices.

    die_area_um2=16936 cell_area_um2=4080.4 wire_length_um=2.4496e+05

4 Static drop, own estimate
===========================

The layout tool's grid analysis at SS, with the banks' Liberty power at its
default activity (7.0 mW a bank, against the 2.0 mW that the limits count),
fed over the M6 straps, read a worst drop of 17.8 mV (2.83%) on VDD and
16.5 mV (2.62%) on VSS, at the banks; the mean drop was 0.4 mV. The slice's
share of the drop limit is 1.0%. Scaled to 2.0 mW a bank the worst drop would
be near 0.8%, but sign-off adds its macro power to Liberty's, so this is an
open risk. Denser M5 straps over the banks (three pairs a bank) did not move
the figure and were taken out again.

5 Not checked
=============

Function, logic, power and sign-off's own IR check were not part of these
runs.
The scratch configuration lives under build/ and differs from
signoff/tsu_slice.toml as section 1 says.
