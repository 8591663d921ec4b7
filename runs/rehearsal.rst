Metal-only change rehearsal
===========================

This record rehearses a change of the block in metal and vias alone, on a copy of the
release 1.2 routed database, so that the path from a change to a signed-off GDS is known
before a real fix needs it. The rehearsal is the flow variant ``rehearsal``; it is not
released.

The change
----------

The change preserves function: a spare inverter pair put into one net of each lane.
``flow/rehearsal_change.tsv`` writes it as connections to named spare pins:

====  ===================================================  ======  ==========================
Lane  Net, and the pin that moves behind the pair          Island  Slack of the net, release
====  ===================================================  ======  ==========================
0     ``u_lane0.u_multiply_nuller_q.tree[307]``, into      c0s04   setup 2.370 ns, hold
      ``carry_save_sum[28]``                                       0.553 ns
1     ``u_lane1.u_multiply_carrier.tree[266]``, into       c1n01   setup 2.761 ns, hold
      ``carry_save_carry[10]``                                     0.534 ns
====  ===================================================  ======  ==========================

Both are two-pin partial product nets of a multiplier, away from the macro clock branch
and the macro rows. Their slack was read in every mode at every corner on sign-off
parasitics of the release database; none is a clock, reset, scan enable or macro net.

The stage
---------

``flow/metal_eco.tcl`` (``make rehearsal``) reads the release database and the change.
It frees each named spare input from its tie net, connects the pins, and stops if a cell
was added, removed, moved, resized or turned, or if a pin that the change does not name
changed its net. It removes the wires of the touched nets inside an incremental global
route and runs the detailed router. The router also rerouted the seven nets of the macro
clock branch, because it read 17 places of their released wires as closer than their
double-spacing rule (sign-off holds them to the LEF's spacing). The stage therefore takes
the rule off untouched nets while the router runs, puts back every untouched wire that the
router moved as it was released, checks the rules in a 5 um box around each new wire
(``drt::check_drc``), and stops on any antenna violation, since a metal change can add no
diode. ORFS's ``do-6_report do-gds`` then writes the final database and GDS.

Run
---

Run: ``make rehearsal RECORD=1`` in the release clone (``release-1.2.rst``), at
``3021098``, on ``spare_eco/6_final.odb`` (``cfe424aa…``), at 4 threads::

  metal eco: 4 new nets, 10 pin changes in flow/rehearsal_change.tsv
  metal eco: connect spare_c0s04_inv_0/A from spare_c0s04_low_1 to u_lane0.u_multiply_nuller_q.tree\[307\]
  metal eco: move u_lane0.u_multiply_nuller_q.carry_save_sum\[28\]$_DFF_P_/D from u_lane0.u_multiply_nuller_q.tree\[307\] to rehearsal_lane0_restored
  metal eco: 7 nets with their own rule held to the LEF's while routing
  metal eco: 8 nets rerouted, 7 untouched nets put back as released
  metal eco: wrote .../rehearsal/6_1_fill.odb in 262 s

The eight rerouted nets are the four new nets, the two tie nets that lost an input
(``spare_c0s04_low_1``, ``spare_c1n01_low_1``) and the two nets that now drive the pairs.
The wires put back are those of ``macro_clock_trunk``, ``macro_clock_half0`` and ``_1``,
and ``macro_clock_row0`` to ``_3``.

Frozen sign-off
---------------

``signoff/cnp-rehearsal.toml`` includes the release configuration and adds a ``[frozen]``
section whose start is the release database, keeping the base layers (every cell and fill
cell in its place), the pins and the outline, and the wires of TopVia1 to TopMetal2, which
no signal uses. Metal1 to Metal5 and their vias may change.

``signoff run signoff/cnp-rehearsal.toml -D variant=rehearsal --record`` (the last step of
``make rehearsal RECORD=1``) on the rehearsal's final database (``cb81fadf…``)::

  PASS  frozen       7 of 7 items passed, 124 s
  PASS  equiv        6 of 6 items passed, 62 s
  PASS  routing      6 of 6 items passed, 232 s
  PASS  lvs          10 of 10 items passed, 550 s
  PASS  drc          3 of 3 items passed, 730 s
  SIGNOFF PASS cnp-rehearsal: 29 passed; not applicable: lock, rebuilt, levels, faults, record

========================================  ==============
Frozen item or figure                     Result
========================================  ==============
base_layers, pins, outline                0 changes each
TopVia1, TopMetal1, TopVia2, TopMetal2    0 changes each
cells added, removed, resized, moved      0, 0, 0, 0
nets rerouted                             8
========================================  ==============

Every other check passed as on the release database, with the same worst slacks (setup
+0.613 ns, hold +0.025 ns) and 20.95 mW. ``--record`` wrote the configuration's rows to
``runs/signoff.csv``; a run without it compares them. Time, in all 1,153 s at 4 threads
beside the whole-deck DRC run: the stage 262 s, the final report and GDS 121 s, and the
sign-off run about 12.5 minutes.

Not done: the rehearsal's change is the simplest one. A change that frees a flip-flop's
reset, uses a spare as a repeater over a few hundred micrometres or needs a diode was not
rehearsed, and the kit's extra DRC rules were not run on the rehearsal's GDS.

Later: release 1.3's change found that the stage put back the released wires of nets that
the router had moved to make room, which shorted to the new wires, and that its rule check
in the router's session could not see such a short (``clip.rst``). From ``52371d9`` the
stage puts back only nets with their own rule and checks in a session of its own. The
rehearsal built again with it has the same GDS on every layer, passes its sign-off again
(31 passed), and the kit's extra DRC rules ran on it (``drc-full.rst``).

Releases 1.5 and 1.6: the same change ran on each release's database
(``runs/release-1.5.rst``, ``runs/release-1.6.rst``), with the islands of its plan; the
``cnp-rehearsal`` rows of ``runs/signoff.csv`` are release 1.6's run's.
