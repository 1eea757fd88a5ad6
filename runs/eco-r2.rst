===================================================
Run eco-r2: the write-port move on the base top-r27
===================================================

1 Run
=====

``make eco-top`` on the routed base of run top-r27 (with its closure stage),
5 minutes at 6 threads: the 1,195 ``fab_`` pins moved to the northern 60%
of the east edge, data buffers and routes added between the fenced fabric
register and the new pins, rerouted and repaired with the clock tree held.

2 Figures
=========

.. table:: Table 1. Run eco-r2, flow's own timing at SS

   ==============  ========  ==========  =========  ======  ==============
   Stage           WNS (ps)  TNS (ps)    Hold (ps)  Cells   DRC
   ==============  ========  ==========  =========  ======  ==============
   global route    -73.5     -15,420     +13.8      96,811
   route           -68.9     -17,140     +14.4      96,811  0 markers
   final           -68.8     -16,832     +14.4      96,811  0 markers
   ==============  ========  ==========  =========  ======  ==============

The flow's extraction is far more pessimistic on the long port wires than
sign-off's. Sign-off's timing (routed groups) read::

   setup/func/SS: -0.009494 ns, fab_credit to
     u_write_combiner.credit_in$_SDFF_PP0_/D; 5 of 22244 endpoints miss
   output_setup/func/SS: -0.016317 ns, u_write_combiner.fab_data_q[309]
     to fab_data[309]; 30 of 1639 endpoints miss

The shared-memory inputs meet the tightened 50% budget. Disturbed
instances (``make check-eco-disturbed``): 2,747 added and 2,701 moved of
the base's 94,064, 5.79% against 12%; no slice instance. The netlist is
equivalent to the RTL (``make equiv-eco-top``, 15 s). Sign-off's frozen
check (ports, logic, clock tree, pins but ``fab_``, outline) passed 7 of 7.

3 Cause and next
================

The lower east-edge pins lie up to 184 um below the fabric register's
fence, the east strip has no rows, so no repeater can stand near them, and
the fabric registers' clock arrives about 70 ps after the port registers'
mean from which the budget counts. Rows and rails in the strip, which the
base keeps free, would let the ECO place repeaters beside the pins; that
is the next change.

4 Sign-off
==========

The whole run (``signoff run signoff/tsu_top_eco.toml``, 57 minutes) passed
24 checks, frozen among them (7 of 7: ports, logic, clock tree, pins but
``fab_``, outline), and failed slack (above), routing (the base's 472
end-of-line keep-outs at the slices' edge pins), DRC (the base's V4 marker)
and the record. Its power, IR and levels items could not read the slice's
report, which a slice run was writing at the time; run again on their own
(``--only power,ir,levels``) they gave::

   drop/VDD: 2.7117 % (at most 2), 19 mV at output48275 (230.202, 306.99)
   drop/VSS: 2.8561 % (at most 2), 20 mV at output48248 (273.078, 307.26)

The worst nodes are the fabric outputs' drivers under the north edge,
which now drive the long wires to the east edge; the unit's sum is 3.25%
and 3.35%. Idle standard-cell power is 11.79% of sustained. Excerpt:
runs/signoff/tsu_top_eco.txt.
