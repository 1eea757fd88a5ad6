=========================================================
Run slice-r13: inputs without hold padding, read pins low
=========================================================

1 Cause
=======

The top's worst path of run top-r16 ended at S3's ``rdd_data[6]``, whose
setup arc in the slice's slow view was +45 ps. Inside the slice the same
input passed four hold buffers (``input185``, ``hold4719``, ``hold4720``,
``hold6295``, 206 ps at SS) before its register, because the minimum input
delay of 0 let data change at the mean clock while the capture register's
clock arrived 35 ps after that mean at FF::

   -0.0000  0.1623 v input external delay      (FF, mean clock 162.3 ps)
    0.0308  0.2075 v hold4719/Y (HB3xp67)
    0.0299  0.2429 v u_check.input_data[266]/D  slack 30.0 ps (MET)

Flat timing of the same layouts (run top-r16) found every path into the
slices at least 55 ps after that edge at FF.

2 Fix
=====

The slice's inputs change no earlier than 40 ps after the mean clock, with
the project's port entry raised to match (6.1% in func, 0.5% in shift).
Read and request pins stand in the lower part of the west edge, nearest
the channels that lead to S1 and S3, and the scan pins at the west end of
the south edge. The staging banks' clock buffers take a second pass with
their own measured delay. A first run with a setup margin of 0 ended at
-18.9 ps on the permutation registers; the run kept a 20 ps margin.

3 Figures
=========

.. table:: Table 1. Run slice-r13 at SS, hold over SS and FF

   ==============  ========  ========  =========  ======
   Stage           WNS (ps)  TNS (ps)  Hold (ps)  Cells
   ==============  ========  ========  =========  ======
   place           +45.1     0         -11.2      22,742
   cts             +19.4     0         +8.0       24,004
   global route    -3.2      -3        +8.9       25,020
   final           +18.3     0         +8.8       25,022
   ==============  ========  ========  =========  ======

Cells fell from 26,431 (run slice-r12) to 25,022. Nominal clock arrival at
SS: flops 279.9 to 318.3 ps, staging banks 282.8 to 310.5 ps, where run
slice-r12 had its banks up to 20 ps after the latest flop.

4 Sign-off
==========

The whole run passed 27 checks and failed two: ``sdc``, because the
project's port entry still allowed no minimum input delay above 0
(``[0.04, 0.3667] ns against the mean clock arrival at SS (min at most
0)``), and ``record``, whose figures had moved (setup +35.9 ps against
+6.9 ps). The entry was raised. The run was not repeated on this layout,
because run slice-r14 followed.
