==========================================
Run slice-r6: first outline at 56%
==========================================

1 Change
========

The slice was floorplanned at 56% utilization of the synthesized area (die
98.55 um, banks in four columns of two as two facing pairs, strips of 18 um).
The outputs on the top's channels (``rdq_``, ``tile_``, ``sec_``) were timed
into 60 fF and given a ``BUFx12f_ASAP7_75t_R`` each. The inputs on those
channels were given 40 fF of outside wire, which the ``BUFx4_ASAP7_75t_R``
driving cell takes to about 150 ps of transition at SS. The commit in the
table of runs is the checkout's head. The outline, constraint and flow
changes were not committed then.

2 Result
========

The slice routed with 0 router DRC, but setup failed from the tree onwards.

::

    rdd_valid[1] (in)           41.3 fF  162.0 ps  74.4 ps   804.7
    clockgate$_140/ENA                                       833.5
                                                    slack   -32.5   (cts)
    final: wns -39.9 ps, tns -627.4 ps; 23 of the 50 worst paths start at rdd_valid

The outside wire put about 55 ps of driving-cell delay ahead of every input,
on top of the input budget of 55%, which already counts the top's wire. The
``rdd_valid`` inputs feed clock-gate enables, whose clocks come early, and
``rdd_data`` paths carry hold padding, so both lost their slack. Repair had
also sized the output buffers down to ``BUFx4_ASAP7_75t_SL`` (only 7 of 397
``BUFx12f`` were left), which gave ``sec_data`` 167 ps of transition at 60 fF.

3 Fix
=====

The outside wire on the inputs was removed. The inputs keep the driving cell
of the specification and carry ``set_input_transition 150``, which holds in
the timing views, where the driving cell is left out. The output buffers are
marked ``dont_touch`` after ``buffer_ports``.

4 Figures
=========

Table 1 gives the layout tool's figures of this run and of the next one
(slice-r7), which has the fix.

.. table:: Table 1. Layout tool's figures, setup at SS, hold over SS and FF

   =============================  ===============  ===============
   Figure                         slice-r6         slice-r7
   =============================  ===============  ===============
   setup after the tree           -32.5 ps         +12.7 ps
   setup at global route          -33.2 ps         +2.2 ps
   setup, extracted               -39.9 ps         +7.5 ps
   hold, extracted                +13.4 ps         +8.5 ps
   router DRC                     0                0
   =============================  ===============  ===============

5 Not checked
=============

Sign-off was not run on this layout.
