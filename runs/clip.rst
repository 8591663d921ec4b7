Clip report change
==================

Release 1.3 makes bit 39 of a beat also report a clipped nulling update, in metal and vias
alone on release 1.2's final database (specification, release 1.3 change). This record
gives the trials that led to the change's layout and its sign-off. The feasibility record
(``runs/clip-feasibility.rst``) comes before it, and the release record
(``runs/release-1.3.rst``) repeats the final run on a clean checkout.

The change is now in the sources (commit ``cfeceba``), so the tree's RTL, model, testbench
and cases carry it. The patches and ``start.sha256`` of ``eco/clip``, the ``clip`` make
stages, ``scripts/eco_case_changes.py`` and ``signoff/cnp-clip.toml`` that this record
names are in the tree of commit ``b8f173b``, where releases 1.2 and 1.3 are rebuilt.

The change
----------

Each lane joins its four saturation selects with ``s5_null_enable`` in the island beside
the update adders and sends the inverted result east through that island's ``buf_8`` to
the island beside ``beat[39]``, where an inverter and a nand add the old term:

====  ========================  ======================  ===========  =======================
Lane  Join (island, cells)      Flag (island, cells)    Long net     Spares used
====  ========================  ======================  ===========  =======================
0     c0s09: 2 nand2, nor2,     c0s12: inv, nand2       375 um       8
      inv, o21ai, buf_8
1     c1n09: 2 nand2, 2 nor2,   c1n11: inv, nand2       267 um       9
      inv, o21ai, buf_8
====  ========================  ======================  ===========  =======================

The gate table is ``eco/clip/gates.rst``. ``scripts/eco_taps.py`` simulated both lanes'
``beat[39]`` D on the final netlist on 4,096 vectors against overflow | (s5_null_enable &
(clip_i | clip_q)) and found them equal. It reports a difference on release 1.2's netlist.

Function
--------

``make clip-copy`` applies the patches and generates every case again in the copy.
``scripts/eco_case_changes.py`` compares each release 1.2 case with its new expectation and
works out each clip itself from the amplitudes that each frame reads::

  late: 480 beats, 0 changed
  nulling: 1088 beats, 0 changed
  saturation: 272 beats, 0 changed
  stall: 101 beats, 0 changed
  workload: 768 beats, 0 changed
  clip: added, 516 beats, 82 flagged by a clipped update alone
  eco_case_changes: 5 cases compared, no beat changed

No beat of release 1.2's cases changed, because none of them has a clipped update
without an integrator saturation at the same dump (the ``saturation`` case clips nullers
only where its integrators saturate too). The list of changed beats is therefore empty,
and only the new case sees the change. Its generator checks in the model that every
requested clip happens::

  80 requested clips reached on 12 channels, 82 beats flagged by a clip alone
  lane 0 clips: I+ 86, I- 12, Q+ 8, Q- 12
  lane 1 clips: I+ 86, I- 12, Q+ 8, Q- 12
  nulling disabled: 76 dumps that clipped at gain 0, none reported

The counts hold more than the requested clips, because the 52 channels that the case
leaves at phase 0 also clip nuller I from the gain 0 run on. A scratch configuration that
paired release 1.2's RTL with the patched bench failed the paired run (``BENCH FAIL stream
beat at edge 8891: expected bfefb59326, seen 3fefb59326``) and passed the other eleven.

===========================  =====================  =====================
Figure on the bench's copy   Release 1.2            Change
===========================  =====================  =====================
bench items                  16 of 16               16 of 16
coverage, lines / branches   626 / 626, 228 / 228   632 / 632, 228 / 228
mutants, all / control       30 of 30, 19 of 20     30 of 30, 19 of 20
gate-level runs              24 of 24               24 of 24
===========================  =====================  =====================

Trials
------

All trials ran in the project checkout on release 1.2's final database as ``make``
rebuilds it (sha256 ``cfe424aa…``, equal to ``eco/clip/start.sha256``).

1. **First route.** Lane 0's negative I clip was tapped on ``net15998``, a ``buf_8`` copy
   of the select with 8 loads. The sign-off command's timing checks on the routed trial
   gave +0.520 ns of setup at lane 1's flag and failed the fanout limit::

       fail fanout/func/slow_1p08V_125C: 1 pins over; worst place15999/X 9 (at most 8)

   Both nets of that select drive 8 loads, so the island now rebuilds it from its two
   inputs (``_14622_``, ``_14651_``) with its second nand.
2. **First full sign-off.** ``SIGNOFF FAIL cnp-clip``: 27 passed; design, routing, LVS and
   record failed. The bench with the new ``clip`` run had 13 runs, and the command takes
   at most 12, so the clip case now plays in the ``saturation`` run after a reset pulse
   (``+test=saturation +next=clip``). Routing and LVS found three shorts::

       fail shorts: 3 shorts: _16178_ to clip_lane1_report_n on Metal2 at 1235.520 310.800 um,
         _15090_ to clip_lane0_report_n on Metal2 at 1172.160 603.540 um,
         clip_lane0_report_far_n to net18010 on Metal3 at 1264.320 593.040 um

   The router had moved these three untouched nets to make room for the new wires, and
   ``flow/metal_eco.tcl`` put their released wires back, as it did for the rehearsal. Its
   own rule check ran in the router's session, which still held the wires as routed, and
   reported 0 markers. The stage now puts back only the nets with their own rule (the
   seven macro clock nets) and keeps the router's wires on the others, and it checks the
   rules around every rerouted net in a session of its own (``flow/metal_eco_check.tcl``).
   That check finds 5 markers on the first trial's database and fails it.
3. **Second full sign-off** (``scripts/signoff.sh --eco clip --record``):
   ``SIGNOFF PASS cnp-clip: 30 passed``, own checks 11 passed, 0 open, 0 failed. The
   stage rerouted 47 nets: the 17 new nets, 13 tapped or old-term nets, the 2
   enables' branches, 12 tie nets that lost loads, and the 3 nets moved to make room.

Results
-------

Figures of the second full sign-off, against release 1.2's release run:

===============================  ==========================  ==========================
Figure                           Release 1.2                 Change
===============================  ==========================  ==========================
Setup, worst (func, slow)        +0.613 ns                   +0.526 ns, lane 1's flag
Hold, worst (func, fast)         +0.025 ns (``ring_out``)    +0.025 ns, the same path
Flag ``beat[39]``, setup         +3.025 / +3.172 ns          +0.815 / +0.526 ns
(lane 0 / 1, func, slow)
Flag ``beat[39]``, hold          +0.349 / +0.293 ns          +0.351 / +0.271 ns
(lane 0 / 1, func, fast)
Tap endpoints, worst setup       +0.613 ns                   +0.528 ns
(func, slow)
Largest loss at a tap endpoint   -                           0.296 ns (1.185 to 0.889 ns,
                                                             ``wb_word[68]``)
Power, clock power (typical)     20.952, 5.796 mW            20.952, 5.796 mW
Cells added, removed, resized,   -                           0, 0, 0, 0
moved
Nets rerouted                    -                           47
Layers changed                   -                           Metal1 to Metal5, Via1 to
                                                             Via4
===============================  ==========================  ==========================

The largest losses at tap endpoints are on the nuller I write-back bits behind lane 0's
selects, whose branches to island c0s09 run 70 um, and on ``s5_null_enable``'s endpoints
(0.25 ns at 4.4 ns of slack). The estimate counted only the spare pins on the taps, so it
saw 0.023 ns. The flag registers ended 0.11 ns below the estimate (0.635 to 0.526 ns in
lane 1), inside the 0.169 ns of estimate error that the feasibility record allowed.

Clock spread, macro lead, reach, slots, IR drop and the scan enable tree are release
1.2's (the own checks pass with the same figures), because no cell and no clock net
changed. ``scripts/gds_layer_diff.py`` on the two GDS files:

===============  =====  =======
Layer            Added  Removed
===============  =====  =======
Metal1           25     11
Via1             25     11
Metal2           356    267
Via2             127    80
Metal3           274    156
Via3             22     2
Metal4           43     6
Via4             6      2
Metal5           13     3
===============  =====  =======

Every other layer is unchanged: the base layers, the pin and text layers, TopVia1 and
TopMetal1 (TopVia2 and TopMetal2 are not drawn).

Spares after the change
-----------------------

The spare cell check with the change table passes. Of the 61 islands, 57 are still
complete and unused, and every register lies within 140.1 um of one of them (174
registers over 100 um, reported, not enforced). By kind, the nearest unused cell is at
most 138.9 um away (nand2), 131.9 um (nor2), 94.2 um (inverter), 95.8 um (xnor2), 93.7 um
(mux), 94.2 um (a21oi), 132.2 um (o21ai), 137.4 um (``buf_8``) and 102.5 um (flip-flop).

Correlation
-----------

``make clip-correlation`` times the 200 worst setup paths of the change's sign-off again
on release 1.2's global route and on a global route of the change
(``runs/correlation.rst``). Three paths are missing from the first view: two through the
change and one through an ECO buffer of release 1.2. Over the 197 others the global route
of release 1.2 is at most +0.256 ns optimistic; the worst are lane 0's nuller I write-back
paths, whose tap loads that view lacks. The change's own global route is at most +0.090 ns
optimistic over all 200.

Not done
--------

No pattern set was generated for the change's gates. No mutant of the sign-off draw falls
in the patch (the clip case catches six faults planted by hand in the patched RTL, which
is not a sign-off figure). The change was not repeated on other islands.
