==========================================================
Run top-r31: hold pads traded on setup-critical paths
==========================================================

1 Cause
=======

Run top-r30 gave ``SIGNOFF PASS`` (setup +10.2 ps), but the project's flat
timing failed by 0.3 ps at SS in ``func`` on ``desc_data[95]`` to
``u_descriptor_queue.input_data[95]`` (run top-r30's record, section 3).
Its capture clock arrives 11.8 ps earlier in flat timing than at sign-off,
since flat timing reads the top's parasitics as the layout tool extracted
them. The path carried three hold pads (``HB3xp67``, ``HB2xp67``,
``HB1xp67``, 166 ps at SS), and the layout tool read 36.1 ps of hold left
at FF behind them (sign-off 27.5 ps).

Read back on run top-r30's final database and parasitics, the layout
tool's 60 worst setup endpoints at SS (+2.9 to +10.0 ps) were nearly all
inputs: 37 descriptor inputs with 29 to 37 ps of hold at FF and 18
shared-memory inputs (``u_return_router.west_data``) with 53 to 58 ps, each
behind one to five hold pads. Hold repair pads an input path against the
clock estimates of its stage, and the pads stay when the tree and the
routed wires later leave the path more hold margin. The pads, not the
logic or the wires, set these paths' setup.

2 Change
========

The top's closure stage (flow/top/close.tcl, flow/top/pad_trim.tcl), after
its repair on exact parasitics and before its last detailed route:

* takes every endpoint under 15 ps of setup slack at SS;
* steps each hold pad on its worst path, the one nearest the endpoint
  first, down the ladder ``HB4xp67``, ``HB3xp67``, ``HB2xp67``,
  ``HB1xp67``, ``BUFx2``, one step at a time, until the endpoint reaches
  15 ps;
* refuses a step that leaves less than 20 ps of hold at FF through the pad
  (the repair's 10 ps margin and 10 ps for the gap between the layout
  tool and sign-off, 8.6 ps on the path above);
* legalises only the changed cells and routes their nets again.

Each step is listed in build/top/close/pad_trim.txt. Everything up to the
repair of the closure stage is the layout of run top-r30.

3 Figures
=========

The stage took 126 steps on 126 pads of 130 endpoints (71 ``HB3xp67`` to
``HB2xp67``, 27 ``HB2xp67`` to ``HB1xp67``, 23 ``HB1xp67`` to ``BUFx2``, 5
``HB4xp67`` to ``HB3xp67``); the hold floor refused 14. 69 of the
endpoints are descriptor inputs, 55 shared-memory inputs. On
``desc_data[95]`` the floor refused the ``HB1xp67`` and the ``HB2xp67``,
and took the ``HB3xp67`` to ``HB2xp67``: setup +2.9 to +28.7 ps, hold at
FF 26.1 ps, by the layout tool.

.. table:: Table 1. Run top-r31 at SS, hold over SS and FF, layout tool

   ==============  ========  ========  =========  ======  ==============
   Stage           WNS (ps)  TNS (ps)  Hold (ps)  Cells   DRC
   ==============  ========  ========  =========  ======  ==============
   close           +6.6      0         +14.3      94,757  0 markers
   final           +6.4      0         +14.3      94,757  0 markers
   ==============  ========  ========  =========  ======  ==============

The worst setup endpoint is now a combiner register
(``u_write_combiner.g_assembly[1].u_assembly.next_address_q[40]``), with
no pad on its path.

Flat timing (``make flat-timing``, four sessions) passes: setup +6.6 ps at
SS in ``func`` on that endpoint (was -0.3 ps), hold +45.7 ps at SS and
+14.7 ps at FF in ``func``, +34.3 and +8.6 ps in ``shift``, as on run
top-r30; clock skew 92.5 ps at SS and 59.8 ps at FF, insertion 596.4 ps.

Sign-off's clocks, slack and electrical checks alone
(``signoff run signoff/tsu_top.toml --only clocks,slack,electrical``):
setup +12.0 ps at SS (the same combiner endpoint; was +10.2 ps on
``desc_data[95]``), hold +10.2 ps at FF in ``func`` on ``desc_data[91]``
(was +14.0 ps elsewhere), whose pad step the layout tool read at 20.4 ps,
and +6.3 ps in ``shift`` as before; transition and capacitance met.

The ECO revision rebuilt on this base (``make eco-top``; final -26.3 ps
with the relief, was -26.5 ps), read by sign-off's slack check alone:
``smem_rdata[1189]`` misses its 50% budget by 0.3 ps (1 endpoint, was 4
by up to 0.5 ps), and 5 fabric outputs their 55% budget by up to 6.8 ps
(``fab_data[914]``; was 6.4 ps on ``fab_data[661]``). The revision's own
repair puts new hold pads on the shared-memory inputs, which its stage
does not trade.

Sign-off's gate-level runs on this base (``--only gatesim``) pass, 22 of
22, with the traded pads in place (the ECO revision of run eco-r3 had
failed one when its fabric input lost its pads; its record, section 5).

4 Release run
=============

The release run of commit 2ddfc56 (``make signoff SIGNOFF_RECORD=1`` in a
fresh clone, its build folder empty; 188 minutes, 23 of 24 steps passed)
rebuilt this layout from RTL with the same stage figures (final +6.4 ps,
hold +14.3 ps, 94,757 cells, the same 126 pad steps) and gave it
``SIGNOFF PASS``, 28 checks passed, in 78 minutes at 10 threads
(runs/signoff/tsu_top.txt):

* setup +12.0 ps at SS (``next_address_q[40]`` of the combiner's second
  assembly), hold +6.3 ps at FF in ``shift`` and +10.2 ps in ``func``
  (``desc_data[91]``);
* port skew 27.6 ps at SS, 24.9 ps at TT and 22.0 ps at FF (limit
  33.3 ps), clock pin transition at most 43.8 ps (limit 60 ps);
* static drop 1.725% on VDD and 1.502% on VSS against 2.0%; DRC, LVS,
  router check, equivalence, the bench, 22 gate-level runs, mutants and
  coverage passed; power 738.5 mW on the workload at TT.

The project's checks in the same run all passed: flat timing (setup
+6.6 ps at SS in ``func``, hold +8.6 ps at FF in ``shift``), clock skew
92.5 ps at SS and 59.9 ps at FF with 596.4 ps of insertion, the unit's
static drop 2.287% and 2.018%, idle standard-cell power 11.68% of
sustained, scan, four-state, utilization, SLVT share and every planted
fault. The ECO revision on this base is open only on its listed slack row
(run eco-r3's record, section 7).
