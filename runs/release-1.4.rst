Release 1.4
===========

Release 1.4 is the 133 MHz build of the folded sources (release 1.3's function) with the
clock tree, spare and macro pin scripts fixed at the causes of the fold baseline's misses
(``runs/fold-baseline.rst``), so that they read the netlist and placement they are given.
No RTL changed and no limit of the specification was eased.

It is **not signed off**. The release run gave ``SIGNOFF PASS`` from the command, with every
check passed, and the project's own checks 10 passed and 1 failed: the register clock
spread, 0.533 ns against 0.35 ns. Three attempts at its cause did not meet it (below), so
it stands in ``signoff/pending`` with its figure and cause, and release 1.4 goes on from
this run's database, as the plan allows: ``signoff run --release``, the hand-off views and
the whole DRC deck were run on it.

The release run
---------------

On a fresh clone of the project with an empty build folder, at ``a0d47b7``, ``make
signoff NUM_CORES=12 RECORD=1`` built every stage through the ECO; its sign-off failed on
an open macro clock net that the ECO left (below, "found on the way"). The clone was then
pulled to ``a68644b``, which changes only the ECO's script and its recipe, and the same
command ran the ECO again and the whole sign-off (24 minutes)::

  SIGNOFF PASS cnp: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  signoff.sh: own checks 10 passed, 0 open, 1 failed (tree_spread)
  figures: setup_slack_ns=0.50938 hold_slack_ns=0.04664 power_mw=21.53 cell_area_um2=5.4006e+05
    wire_length_um=1.8967e+06 bench_cycles_per_beat=7.772 bench_cycles_per_sample=32

The lock check is not applicable in a clone with no locked files beside it; it passed in
the project checkout. The clone's ``spare/6_final.odb`` (``7e8c1204…``) and
``spare_eco/6_final.odb`` (``3ed7ad99…``) are the same byte for byte as those built in the
project checkout from the same flow inputs, so the figures below that were read there
(per-tree arrivals, the trial) are of this database. ``runs/signoff.csv`` holds the
run's figures.

===========================================  =====================  =====================  =====================
Target (limit)                               Release 1.3 (b8f173b)  Fold baseline          Release 1.4 run
                                                                    (16924be)              (a68644b)
===========================================  =====================  =====================  =====================
Setup / hold, every mode and corner          +0.526 / +0.025 ns     +0.586 / +0.023 ns     +0.509 / +0.047 ns
Slew, load, fanout                           no pin over            2 pins over            no pin over; worst
                                                                                           macro pin 0.591 ns
                                                                                           (0.595)
Clock-pin slew, typical (150 ps)             95.7 ps                187.4 ps               93.6 ps
Power, clock network (22.0, 6.5 mW)          20.95, 5.80 mW         21.17, 5.99 mW         21.53, 6.14 mW
Register spread, slow corner (0.35 ns)       0.284 ns               0.503 ns               0.533 ns, fails
Macro lead (0.8 to 1.0 ns, within 0.10 ns)   0.892 to 0.927 ns      0.929 to 0.950 ns      0.883 to 0.895 ns,
                                                                                           within 0.012 ns
Clock reach (150 um)                         139.7 um               152.2 um               139.8 um
Spare reach (100 um)                         94.3 um                101.5 um               83.4 um (72 islands)
Static IR drop (2%)                          0.052% / 0.085%        0.106% / 0.177%        0.095% VDD,
                                                                                           0.080% VSS
DRC, LVS, antennas, routing                  pass                   pass                   pass
Cell area, utilization                       59.5%                  522,270 um2, 59.7%     540,063 um2, 60.8%
===========================================  =====================  =====================  =====================

The bench, coverage (100%), mutants (30 of 30, 19 of 20), the gate-level bench (24 of 24),
equivalence, the RTL comparison, scan shift through all eight chains, the four-state reset
simulation, the register slots, the floorplan, TopMetal2 and the scan enable checks all
pass. The cell area rose by 17,793 um2 over the baseline, with 11 more islands, 995 leaf
pads of delay cells and ``sg13g2_buf_1`` and the 600 um wire bound's buffers; the parts
were not counted apart.


Release checks and views
------------------------

On the same clone and database:

- ``signoff run signoff/cnp.toml --release -j 6 --out build/signoff_release``: ``SIGNOFF PASS cnp: 29 passed; not applicable: lock, frozen, rebuilt, levels,
  faults``, with the record check 19 of 19 against the run's ``runs/signoff.csv`` (11 minutes).
  The bars are the command's; the own spread check stays failed and pending.
- ``make handoff HANDOFF_JOBS=3``: the summary found every figure within 5 ps of the
  sign-off report (``func`` slow setup 0.509 ns, fast hold 0.047 ns), and the view check
  passed 39 of 39.
- ``make drc-full NUM_CORES=6``, the kit's whole DRC deck on ``spare_eco/6_final.gds``:
  ``PASS  drc  3 of 3 items passed, 3286 s``: 862 rules in 9 reports and 0 markers; the rule
  list and counts equal ``drc-full-rules.txt`` line for line, the header line aside
  (55 minutes, beside the release checks, the hand-off and a CI run). Density was not
  checked.
- ``make correlation`` and ``make image-routed`` (``release-1.4.png``).
- CI: ``CI=true HOME=<empty> bash .ci/run`` on a clean clone of ``cdeb5f6``: ``ci: 11 passed,
  0 open, 0 failed`` in 13 minutes. The run on ``a68644b`` had failed ``spares_fault``: its
  moved-spare copy could not move a spare that the flow now holds in place (ODB-0359);
  ``cdeb5f6`` fixes the test.

Misses of the fold baseline
---------------------------

One row for each miss of the baseline (``16924be``): its figure, its cause as the reports
showed it, the fix and its commit, and the figure after the fix on the 7.5 ns release run
and on the 150 MHz trial (``runs/g150-feasibility.rst``, routed trial).

.. list-table::
   :header-rows: 1
   :widths: 14 12 26 26 11 11

   * - Miss
     - Baseline
     - Cause
     - Fix (commit)
     - Release run
     - 150 MHz trial
   * - Clock-pin slew at typical (150 ps)
     - 187.4 ps, 7 pins over
     - ``clkbuf_leaf_7_u_lane0.s6_clk`` (``sg13g2_buf_4``) drove seven registers and a
       reach buffer 600 um east, 166 fF of wire.
     - Load budgets for every clock driver at 135 ps, tree buffers sized up to them, and
       the tree, route and ECO stages stopped on a net over budget; reach buffers driven
       from a tree net chosen by distance and latency (``f049e49``).
     - 93.6 ps, 0 pins over
     - 83.9 ps, 0 pins over
   * - Register spread at the slow corner (0.35 ns)
     - 0.503 ns
     - The latest register hung on that reach buffer.
     - The same, with leaf pads of delay cells up to 0.20 ns under the latest leaf
       (``f049e49``); tree buffers kept in their channel and the tree timed on a global
       route (``df09aa2``). Three attempts, below; not met.
     - 0.533 ns, fails
     - 0.488 ns, fails
   * - Clock reach (150 um)
     - 152.2 um
     - A group took every sink within 140 um of its first sink, and its buffer, set on
       that sink and legalized 12 um away, left a member over the limit.
     - Groups around a seed within 0.35 of the reach, the buffer at the centre and
       legalized before the sinks are assigned, the rule checked at the tree, route and
       ECO stages (``f049e49``); latch enables counted as clock pins (``0072cf2``).
     - 139.8 um
     - 139.9 um
   * - Spare reach (100 um)
     - 101.5 um, 1 register over
     - The islands came from a table drawn for release 1.2's placement.
     - The plan written from the placement at 82 um into the build, every reader failing
       without it (``5a3ec63``); spares held in place once legalized (``0072cf2``).
     - 83.4 um, 72 islands, every cell within 40 um of its point
     - 87.1 um, 76 islands
   * - ``A_REN`` slew (0.595 ns)
     - 1.608 ns
     - ``repair_design`` split a fanout with a ``sg13g2_buf_1`` beside the driver, which
       drove 179 fF over about 1.1 mm.
     - A 600 um wire bound at placement, global route and the ECO; ``sg13g2_buf_1`` out
       of the ECO; a macro input whose driver stands beyond the bound buffered beside the
       macro (``f049e49``).
     - no pin over; worst macro pin 0.591 ns
     - no pin over; worst macro pin 0.587 ns
   * - Fanout at the macro clock root (8)
     - 12
     - The lead trim added dummy loads on incremental routes, counting only its own, and
       the ECO then resized the rows: two stages set the branch.
     - The ECO owns the lead, set on the sign-off parasitics before its hold repair; the
       tree stage builds to 0.75 ns; no trim in the spare variants (``f049e49``).
     - no pin over 8
     - no pin over 8

The spread: three attempts
--------------------------

The spread is the one miss that survived. Each attempt went to the cause that the previous
run's reports showed; the register arrivals were read per tree with the sign-off
parasitics at the slow corner.

=====================  =========================================  ===============================
Attempt (commit)       What it changed                            Result
=====================  =========================================  ===============================
1 (``f049e49``)        reach buffers and load budgets as above;   0.253 ns at the tree stage on
                       leaves padded with delay cells to 0.20 ns  placement parasitics, 0.605 ns
                       under the latest leaf, on placement        at sign-off: lane 1's trees
                       parasitics                                 0.22 to 0.26 ns later at global
                                                                  route than at the tree stage
2 (``0072cf2``)        the route stage pads again on the global   stopped at global route: 1.036
                       route's parasitics, removing tree-stage    ns before, 0.800 ns after 1,229
                       pads from late leaves                      pads and a full route; the
                                                                  cause was a gate tree buffer of
                                                                  lane 1 legalized in lane 0's
                                                                  channel, whose wires crossed the
                                                                  macro rows through the gap
3 (``df09aa2`` to      tree buffers kept in their channel, and    0.293 ns at the tree stage on
``a0d47b7``)           the groups and leaves timed on a global    global route parasitics, 0.319 ns
                       route of the whole design                  at the route stage's global
                                                                  route, 0.529 ns at sign-off (0.533 ns in the release run, after the ECO fix) at sign-off
=====================  =========================================  ===============================

A trial of attempt 3 with a window of 0.15 ns and 0.04 ns of tolerance gave 0.321 ns at
the tree stage with 1,368 pads, no better, and was not routed.

What limits it: after attempt 3 the registers of lane 1 (1,346 of them) arrive 0.146 ns
later on the sign-off parasitics than at the route stage's global route (0.235 ns at most),
and those of lane 0 0.077 ns earlier, so that the two lanes split into two groups about
0.2 ns apart (at the slow corner on the sign-off parasitics the registers lie from 2.41 to 2.65 ns and from 2.70 to 2.94 ns, the latest behind reach buffers of lane 1). Neither estimate that the flow balances on sees this difference,
which comes from how the detailed router lays the lanes' clock nets. The next attempt
would correct it where it shows: in the ECO, on the sign-off parasitics, with delay cells
at the earlier channel's tap, as the ECO already sets the macro lead. It was not made in
this job.

Found on the way
----------------

- **Latch enables.** The first full build left the scan lockup latch
  ``scan_lockup_5_10`` 260.7 um from its driver (328.5 um on the trial), because the reach
  rules counted register clock pins only (``0072cf2``).
- **Spares moved.** Later legalizations carried spare cells 45 to 49 um from their
  island's point (at most 40 um); the spares are now held in place (``0072cf2``).
- **A crowded island point.** The first plan put an island in a region of 94% density, and
  ``flow/spares.tcl`` stopped with a tie cell 45.7 um away; a point now needs the island's
  area of free row near it (``5a3ec63``).
- **Route guides.** The tree stage's own global routes left guides in its database, and
  the detailed router stopped on clock buffer outputs that no guide visited (DRT-0222);
  the tree stage clears them (``a0d47b7``).
- **The macro clock branch in the ECO.** When the ECO kept the branch's sizes, the branch's
  nets kept their wires, and the ECO's detailed route reworked all seven of them and left
  ``macro_clock_row3`` in three pieces with no marker (routing, LVS and parasitics failed
  at sign-off; the macros 0.119 ns apart). Held to the LEF's rule while routing, the router
  still changed all seven. The ECO now routes the branch's nets again in full, with their
  rule, whenever it routes (``a68644b``). The ECO's recipe also kept a stale database when
  the stage failed; it removes it first now.
- **Chain list fault test.** It expected the check's first findings to name a fixed
  flip-flop, which the folded placement put in the middle of a chain (``849de86``).

Correlation
-----------

Measured before the margin was set, on the full build of ``16924be``
(``runs/correlation.rst``, folded tree): the global route at most +0.191 ns optimistic, so
the flow keeps 0.32 ns; the routed database's global route +0.414 ns on the macro reads,
so the ECO repairs to 0.42 ns (``4a9a04f``). The release database confirms both: ``make correlation`` on the release run's databases (the
200 worst setup paths of its sign-off view) reads the global route at most +0.262 ns
optimistic (comb accumulator; 183 paths, 17 of them in the sign-off view only because the
ECO buffered them) and the routed database's global route at most +0.268 ns (nulling
update), under 0.32 and 0.42 ns. The SRAM reads, +0.414 ns on the baseline, read at most
+0.102 ns, with the lead now set on the sign-off parasitics.

Testbench (H4, H5)
------------------

Committed in ``4a831bf``. The bench's time stamp ``now_ps()`` is now exact under
Verilator (``$realtime`` through a real variable), and every check compares a stamp with
the edge it belongs to; the reset pins may not move on a rising edge, and the stimulus
moves 5 ns after an edge. A random index that was evaluated twice is drawn once.

H4, decisions compared. A scratch copy of the committed bench with a trace of every
decision of the reference (pending-write windows, served reads, status bits, ring node
and reset events) and the exact stamp was run against the committed bench before the
change, in the twelve runs at each period:

=========  =================  =========  ===================  =========================================
Period     Stimulus lines     Differ     Decision lines       Differ
=========  =================  =========  ===================  =========================================
7.5 ns     39,875             0          205,526              103 (pin_low 63, ring_release 11,
                                                              ring_pin_low 9, node_active 7, node_sync 7,
                                                              status 4, ring_assert 2)
6.667 ns   40,709             0          224,881              394 (phase 210, pin_low 79, core_release 70,
                                                              status 11, ring_assert 8, ring_reset_cut 6,
                                                              ring_release 5, ring_pin_low 3,
                                                              node_active 1, node_sync 1)
=========  =================  =========  ===================  =========================================

The differing decisions are stamps of reset and ring events that the truncated stamp
moved by up to one core edge (at 6.667 ns, 70 of 142 core reset releases one edge
early); no served read, pending-write window or read result changed. The bench was
fixed anyway, as above.

H5, rates. ``cycles_per_sample`` and ``cycles_per_beat`` are now measured over frames
that the stimulus offers back to back, and the FIGURE lines say so. The figures of every
run, before and after (cycles per sample / per beat):

==========  ===============  ==============
Run         Before           After
==========  ===============  ==============
workload    32 / 7.784       32 / 7.772
nulling     - / 8.007        - / 8.000
stall       - / 7.330        - / 7.268
late        43.664 / 10.898  32 / 8
resets      36.913 / 5.833   32 / 5.444
transfer    47.854 / 11.270  32 / 8
ring        32.576 / 6.956   32 / 6.858
config      33.369 / 7.030   32 / 6.871
handshake   33.294 / 7.866   32 / 7.615
strobes     41.320 / 9.445   32 / 6.854
capture     36.877 / 7.655   32 / 6.753
saturation  81.016 / 20.169  32.000 / 8.000
==========  ===============  ==============

Both benches pass 16 of 16 (7.5 and 6.667 ns); coverage 632 of 632 lines and 228 of
228 branches; mutants 30 of 30 and 19 of 20 (survivor 112). Weaknesses: the sample rate
can only read 32.000 when the run passes; the beat rate depends on the runs' ``tready``
gaps; the exact stamps changed the stimulus of 17 of the 24 runs; the reset timing check
looks at rising edges only; a comment that starts with "Verilator" is read as a pragma;
gate-level simulation and coverage and mutants at 6.667 ns were not run on the new bench.

Not run
-------

- The per-channel correction of the spread in the ECO, described above.
- ``make rehearsal`` on release 1.4's database. Its change table now names islands of
  the new plan (``c0s07``, ``c1n00``), which ``make rehearsal-islands`` finds in the
  release plan, and ``make check-spares-fault`` applies it to a copy of the placed
  database (PASS), but the metal-only change was not routed or signed off on this
  release, and the slack of its nets was not read again.
- The gate-level bench, coverage and mutants at 6.667 ns, power on the routed 150 MHz
  trial, annotated-delay simulation and the testbench in ``shift`` mode.
- ``make scan-netlist-fault`` ran on the project checkout's first full build (same plan
  and chains as the release), not on the release database.
