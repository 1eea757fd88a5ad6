=====================================================================
Run top-r35: the top's clock tree and slice branches
=====================================================================

1 Cause
=======

On run top-r34 the unit's clock insertion at SS read 707.5 ps against the
specification's 650 ps, and the unit's flat timing -17.7 ps of setup on
477 shared-memory inputs. Read on that layout:

* The tree builder, given ``BUFx12`` alone, built the top's tree 12
  levels deep with 1,145 buffers, and its upper levels wound round the
  ring of the top's logic about 100 um a level: the clock reached the line
  combiner's gate (7,988 registers behind it) at 346 ps, and the top's
  registers at 569 to 600 ps at the tree's stage.
* Each slice branch ended in one ``BUFx12`` at the channel mouth. S1's
  wire to its pin crossed 170 um of channel (5.2 kOhm and 43.6 fF with the
  slice's own wire to its first buffer), and that first buffer switched
  184 ps after the branch driver in the unit's flat timing, against 67 ps
  for S2. The balance added the view's middle entry of
  ``max_clock_tree_path`` (313.7 ps, at a 40 ps transition) to the pin's
  arrival, so it reckoned S1 with S2 while S1's flops came about 60 ps
  later.
* The unit's flat timing counts the port budgets from the register nearest
  the mean over every register of the unit, which S1's lateness moved
  about 15 ps later than the top's own registers that capture the
  shared-memory inputs.

2 Change
========

Commits ac035a4 and 96c2072:

* The tree takes ``BUFx12``, ``BUFx16f`` and ``BUFx24``, with a ``BUFx24``
  root. On run top-r34's placement it came 11 levels deep with 800
  buffers and reached the registers at 509.0 to 531.1 ps. Trials with
  ``BUFx12`` alone at a buffer distance of 60 um and 35 um gave 612 to
  643 ps and 880 to 916 ps; copies of the clock gates gave 487 to 504 ps
  with the larger buffers and were not taken, since the equivalence of
  copied gates was not tried.
* Each slice's branch driver is a ``BUFx24``, and the wire from it to the
  slice's pin keeps to M6 and M7.
* A slice's latency is its pin's arrival plus its slow view's
  ``max_clock_tree_path`` at the pin's transition, in the tree's balance
  and in the closure stage. On the extracted wires the closure stage holds
  each slice against its sector registers again and takes pads out of a
  branch more than 10 ps late.
* A channel wire that the router leaves a marker on in the closure stage's
  rounds is routed again on M4 and M5 alone.
* The final stage, and the ECO stage before its repair, read the
  constraints again once the wires are extracted, since the constraints
  pick the port budgets' reference register by the clock arrivals.

3 Trials
========

All in a work build, 8 threads.

* First: the branch wires also had a rule of twice the width and spacing.
  The router drew them at the layers' own width. The closure stage, on
  the extracted wires, read S1 63.8 ps and S3 32.5 ps late, their pins'
  transitions 186.4 and 152.3 ps against 62 and 60 ps at the tree's stage,
  which reckons the wires by the placement's estimates. Stopped there.
* Second: the closure stage took three pads out of S1's branch and one
  out of S3's. The router left a short on each of S1's ``rdd_data[1]``
  and ``rdd_data[164]``: M6 wires ending 0.24 um past the abstract's
  1.0 um edge band on S1's west edge, over pins on M4, through three
  rounds and 23 iterations of the last detailed route, where the run was
  stopped. A third trial moved a marked wire from M6-M7 to M4-M7 and kept
  both shorts.
* Fourth: M6 blockages over the slices' west and east edge bands (1.5 um)
  from the routing stage on. The closure rounds' reroutes then left 4, 7
  and 16 spacing markers against the blockages. Dropped.
* Fifth, without the width rule and the blockages, a marked wire routed
  again on M4-M5: the first round found 10 slow channel wires and left no
  marker, the second none. The closure stage read S1 21.8 ps late (pin
  transition 131.0 ps) and took one pad out of its branch. Its final stage
  read -45.0 ps of setup and -12.0 ps of hold on the ports, with the
  reference register taken at load, before the wires; read again on the
  extracted wires (commit 96c2072) the same layout reads +2.5 and
  +14.6 ps. This is the layout of the run.

The repair stage reads its figures with the reference taken at load as
well (-49.4 ps, hold -9.6 ps); the closure stage reads the constraints
again before its repair.

4 Figures
=========

.. table:: Table 1. Run top-r35 (work build of commit ae1423d)

   ==============  ========  =========  =========  ======  ==========
   Stage           WNS (ps)  TNS (ps)   Hold (ps)  Cells   Router
   ==============  ========  =========  =========  ======  ==========
   place           +17.6     0          -8.1       71,084
   cts             -15.3     -230.3     +10.1      79,521
   route           +2.5      0          +14.6      94,709  0 markers
   repair          -49.4     -29,953.4  -9.6       94,709
   close           +2.6      0          +14.6      95,066  0 markers
   final           +2.5      0          +14.6      95,066
   ==============  ========  =========  =========  ======  ==========

The balance after the tree, at SS: the top's registers' mean 549.3 ps,
the slices' pins at 213.4 to 236.5 ps with transitions of 33.9 to
101.9 ps, their latencies 538.3 to 557.6 ps against their sector
registers' 547.3 to 548.6 ps, and 15 pad buffers.

In the work build the project's checks of the unit read: clock insertion
600.7 ps at SS, skew 107.9 ps at SS and 86.4 ps at FF (check-clock
passes); the top's flops at 545.1 to 600.7 ps, the slices' means at 527.4
to 541.8 ps. Flat timing at SS in ``func``: setup +11.4 ps
(``desc_data[110]``), hold +31.6 ps.

The slice's final stage reads the constraints again as well, and reads
+10.0 ps of setup and +13.5 ps of hold on the slice of run slice-r22,
whose layout is unchanged (+14.5 ps before).

5 Release run
=============

``make signoff SIGNOFF_RECORD=1`` in a fresh clone of commit ae1423d built
the same layouts as the work build (the same final DEF checksums of the
slice, the top and the ECO revision), and the whole sign-off of this top
failed on one item (runs/signoff/tsu_top.txt)::

  fail setup/func/SS: -0.000892 ns (at least 0), desc_data[110] to
    u_descriptor_queue.input_data[110]$_DFF_P_/D; 4 of 22300 endpoints
    miss, by 0.002234 ns in all

27 of its 28 checks passed: hold +6.2 ps at FF in ``shift`` (+14.7 ps in
``func``), no pin over its transition limit (the worst S1's
``rdd_data[9]``, 287 ps against 313 ps), port skew 24.3 ps, clock slew
35.6 ps at TT, static IR drop 1.71% (VDD) and 1.62% (VSS), and every
layout, equivalence, gate-level and constraint check. The final stage read
the failing path at +2.5 ps, and the closure stage's pad trade had passed
it by at over 15 ps against an earlier pick of the reference register
(run top-r36).

The project's checks of the release run on this layout: the unit's clock
insertion 600.7 ps at SS, skew 107.9 ps at SS and 86.4 ps at FF
(check-clock, the slice 320.2 ps and 33.3 ps); flat timing setup +11.4 ps
at SS and hold +1.1 ps at FF (``desc_data[21]``); scan through every chain
of both levels, the four-state netlist run, SLVT 4.20%, the slice's
utilization 56.15%; each with its fault seen.
