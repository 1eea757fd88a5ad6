Runs top-r23 to top-r26: shift-mode repair and the slices' pins (failed)
========================================================================

1 Runs
======

The four runs took the electrical repair in shift mode into the flow
(runs slice-r15 to slice-r17, and the top's own stages in run top-r23
only) and held the slices' sector pins to the middle of the north edge.

.. table:: Table 1. Runs top-r23 to top-r26 at global route, SS

   ========  ===========  ==============================  ========  ===========
   Run       Slices       Change                          WNS (ps)  Over reserve
   ========  ===========  ==============================  ========  ===========
   top-r23   slice-r15    shift-mode repair at the top    -138.6    4,564 gcells
   top-r24   slice-r15    top's repair as before          -350.7    5,261 gcells
   top-r25   slice-r16    sector pins at 18 to 82 um      -164.6    2,613 gcells
   top-r26   slice-r17    sector pins at 30 to 80 um      -50.2     2,899 gcells
   ========  ===========  ==============================  ========  ===========

None met the routability gate. The crowded gcells lay in the middle
channel, x 60 to 130 um, y 100 to 122 um; the tightest, (70.7, 119.7) um,
asked for 137% of what the router fills with ease::

   GRT-9042 The design may not route ... A first detailed routing leaves
   4987 violations among 97667 nets

2 Diagnosis
===========

Run top-r27 used the slices of run slice-r18, which differ from those of
run slice-r17 only in their repair, made in func mode alone as before, and
met the gate with 57 gcells over the reserve. The slices' shift-mode
repair therefore decided the crowding; the layouts were not compared
further. It was taken back from every level.
