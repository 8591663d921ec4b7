Release 1.6
===========

Release 1.6 is release 1.5's RTL with the register clock tree's leaf balancing mended and a
last leaf balance in the ECO, built through a new layout from release 1.5's placement
scripts. It is **signed off**: ``SIGNOFF PASS`` from the sign-off command and every own
check passed, the register clock spread at 0.266 ns against 0.35 ns (release 1.5: 0.595 ns,
release 1.4: 0.533 ns).

Release 1.5's spread, leaf by leaf
----------------------------------

The arrivals of release 1.5's run (``0443e4e``) were read in ``sta`` net by net: each net
that drives register clock pins or latch enables (a leaf), its mean, earliest and latest
arrival and the chain of drivers above it, on the sign-off run's slow SPEF, on the ECO's
input SPEF and on a global route of the tree stage's database (``4_cts.odb``), which is
what the tree stage balances on. Inside a leaf the registers lie within a few picoseconds;
the spread was between leaves, from three causes in the leaf balancing
(``flow/clock_leaf_balance.tcl``) and one in its parasitics:

- A net that drives register clock pins and further tree buffers counted as a leaf, and its
  pads went ahead of its buffer, so that every leaf below it took the same delay. Four
  subtrees of ``u_lane0.s4_clk`` (86 registers) stood at 2.86 to 2.91 ns on the tree
  stage's global route where the bulk lay at 2.58 to 2.74 ns, and the far-sink leaves
  behind ``u_lane1.rd_clk``, ``u_lane1.frame_clk`` and ``u_lane0.frame_clk`` as well.
- Latch enables were no leaf sinks, so ``scan_lockup_5_12/GATE_N``, alone on
  ``clock_reach10``, got no pad: 2.289 ns, 0.19 ns before every other clock pin.
- Far-sink leaves (``clock_reach*``) driven from deep nets of a channel's tree, most of
  them spare flip-flops, stood up to 2.876 ns and set the latest leaf; the padding target of
  0.20 ns under it left the bulk 0.2 ns wide. The latest registers were the pending-write
  registers behind ``u_config.pending_clk`` (2.884 ns).
- Leaf for leaf, the tree stage's global route read lane 0's leaves 0.080 ns slower than
  the sign-off extraction on average (0.147 ns slower to 0.009 ns faster) and lane 1's
  0.031 ns slower (0.113 ns slower to 0.039 ns faster). On the path to a lane 0 stage 1
  leaf, the three top buffers of lane 0's gate tree (``clock_gates1``) each read 0.020 to
  0.022 ns faster at sign-off and the top two below the stage's gate 0.015 and 0.017 ns,
  while the three top buffers of ``clock_gates0`` agree within 0.004 ns. The two top nets have the same length (383 and 392 um routed, 403 and 418 um at global route)
  and 45 against 92 fF extracted. The ECO's input SPEF read the final leaf arrivals within
  -0.023 to +0.015 ns.

The changes
-----------

- ``6add847``, the tree stage: a leaf is a net with register clock pins or latch enables; a
  leaf that also drives other clock loads gets its pads behind a ``sg13g2_buf_4`` branch
  of its own; a leaf more than 0.26 ns over the latest group middle (``CNP_LEAF_TOP``)
  moves up the tree builder's levels, within the fanout limit and 90% of the driver's load
  budget, and buffers that it leaves without loads go; after the pads, tree buffers over
  90% of their budget are sized up.
- ``34bd2a7``, the ECO: ``flow/leaf_balance_eco.tcl`` brings every leaf into a window of
  0.25 ns on the routed database's sign-off SPEF (slow corner, ``shift`` mode, where the
  ring registers run on ``clk``), with pads ahead of the early leaves' buffers, the window
  placed where the fewest pads do it; the macro balance sets the lead on the registers'
  mean after them (``ECO_LEAF_WINDOW=0.25``).
- ``4480308``, the ECO: the nets that the routed database's extraction reads open are
  routed again (``flow/spef_open_nets.py``).
- ``eb3650d``, the ECO: the pads go in with ``insert_buffer`` after the design repair, ahead
  of the setup and hold repair.

Trials
------

All in work clones whose build folder held release 1.5's placement stages (equal inputs,
so that the stages were not run again), with ``make cts`` or ``make signoff NUM_CORES=6``
or 8:

=====================================  ==================================================
Trial                                  Result
=====================================  ==================================================
Tree stage, move-up over the group     the tree stage stopped on its clock wire check: a
middle plus the 0.20 ns window and     register 150.4 um from its branch buffer, set at the
0.06 ns tolerance, branch buffers at   centre of its sinks; the branch buffer now stands at
their sinks' centre                    the leaf's buffer
The same, branch buffers at the        registers 2.522 to 2.759 ns on the tree stage's
leaf's buffer                          global route (0.237 ns, release 1.5: 0.649 ns), 804
                                       pads; the route stage stopped on
                                       ``clkbuf_0_u_lane0.s5_clk`` at 248.0 fF against 247
                                       (93% after the tree stage; release 1.5's run had the
                                       same net at 94.5% at global route)
``CNP_LEAF_TOP`` 0.10 ns               120 leaves moved up, 30 could not; the latest leaf
                                       came at 3.431 ns (a leaf hung on a balance cell's
                                       net slowed its whole group); stopped
``CNP_LEAF_TOP`` 0.15 ns, tree         42 leaves moved; the latest leaf came at 2.905 ns,
builder's levels only                  later than before the move (2.856 ns); stopped
``CNP_LEAF_TOP`` 0.26 ns (released)    9 leaves moved; registers 2.497 to 2.737 ns (0.241
                                       ns), 699 leaf pads, 10 branches, worst clock net
                                       load 83% of its budget
ECO, first                             stopped before the ECO: the extraction of the routed
                                       database read ``spare_c0s14_low_1`` open (its
                                       resistor network in two pieces; the router had
                                       reported 0 violations)
ECO, pads made in the database         stopped in the design repair: the estimate read
                                       0.0 fF on the screened nets (148.6 fF extracted)
                                       and a net with a route to one pin of seven
                                       (RSZ-0074)
ECO, pads through the resizer          ``SIGNOFF PASS cnp: 29 passed``, own checks 11 of 11,
                                       spread 0.266 ns, figures as the release run's
=====================================  ==================================================

The release run
---------------

A fresh clone with an empty build folder, ``make signoff NUM_CORES=6 RECORD=1`` at
``34bd2a7``: the stages to the final GDS ran (their inputs are the same at ``eb3650d``),
and the placement and the tree stage's database came out byte for byte as in the trials;
the ECO stopped on the open net. At ``eb3650d`` the same command went on from the ECO::

  eco: leaf balance, 228 pads added
  eco: 277 cells added, 3 resized
  eco: 36500 cells, 554 nets to route again, 1 of them read open
  SIGNOFF PASS cnp: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  check_tree: PASS func: clk registers 3382, mean 2.573 ns, spread 0.266 ns at the slow corner (at most 0.350)
  signoff.sh: own checks 11 passed, 0 open, 0 failed
  figures: setup_slack_ns=0.53214 hold_slack_ns=0.035353 power_mw=21.326 cell_area_um2=5.3623e+05
    wire_length_um=1.8891e+06

The record check is not applicable with ``RECORD=1``, which renews ``runs/signoff.csv``; the
lock check is not applicable in a clone with no locked files beside it. The last ECO trial,
whose figures are the same, ran without ``RECORD`` and passed the record check (19 of 19)
against release 1.5's rows.

===========================================  =====================  =====================
Target (limit)                               Release 1.5 (0443e4e)  Release 1.6 (eb3650d)
===========================================  =====================  =====================
Setup / hold, every mode and corner          +0.475 / +0.031 ns     +0.532 / +0.035 ns
Slew, load, fanout                           no pin over; worst     no pin over; worst
                                             macro pin 0.588 ns     macro pin 0.570 ns
                                             (0.595)                (0.595)
Clock-pin slew, typical (150 ps)             94.2 ps                90.0 ps
Power, clock network (22.0, 6.5 mW)          21.42, 6.10 mW         21.33, 6.02 mW
Register spread, slow corner (0.35 ns)       0.595 ns, fails        0.266 ns
Macro lead (0.8 to 1.0 ns, within 0.10 ns)   0.856 to 0.879 ns,     0.863 to 0.870 ns,
                                             within 0.023 ns        within 0.007 ns
Clock reach (150 um)                         139.9 um               142.4 um
Spare reach (100 um)                         83.5 um (73 islands)   83.5 um (73 islands)
Static IR drop (2%)                          0.059% VDD,            0.064% VDD,
                                             0.081% VSS             0.082% VSS
DRC, LVS, antennas, routing                  pass                   pass
Coverage, mutants                            100%; 29 of 30,        100%; 29 of 30,
                                             18 of 20               18 of 20
Gate-level bench                             24 of 24               24 of 24
Cell area, utilization                       538,040 um2, 60.7%     536,228 um2, 60.6%
===========================================  =====================  =====================

Equivalence, the RTL comparison, the crossings (11 of 11), scan shift through all eight
chains, the four-state reset simulation, the register slots, the floorplan, TopMetal2, the
spare reach and the scan enable checks all pass. The clock reach's worst pin hangs on a
branch of the leaf balance (``clock_leafbranch3_buffer``).

The spread from stage to stage
------------------------------

======================================================  ===================  ======
Where                                                   Registers (ns)       Spread
======================================================  ===================  ======
Tree stage, after the leaf pads (its global route)      2.497 to 2.737       0.241
Routed database, ECO's input SPEF                       2.369 to 2.751       0.382
The ECO's plan                                          2.501 to 2.751       0.250
Sign-off SPEF of the ECO's database                     2.479 to 2.745       0.266
======================================================  ===================  ======

On the sign-off SPEF (func mode) the earliest leaf is ``clknet_leaf_1_u_lane0.s6_clk``
(8 registers, 2.479 ns) and the latest ``clknet_3_1_0_u_config.pending_clk`` (4 of the
pending-write registers, 2.745 ns); the spare flip-flops on ``clock_reach20`` and
``clock_reach21`` read 2.728 and 2.725 ns, and ``scan_lockup_5_12/GATE_N`` 2.653 ns. Lane
0's 1,347 registers average 2.570 ns (5% to 95%: 2.510 to 2.627 ns), lane 1's 1,346
2.574 ns (2.512 to 2.648 ns) and the shared units' 689 2.575 ns. The typical and fast
corners read 0.163 and 0.112 ns. The ECO's plan (228 pads: 214 ``sg13g2_buf_1`` and 14
``sg13g2_dlygate4sd1_1``) put the extremes within 0.022 ns of the final ones.

Checks of the new script
------------------------

``flow/spef_open_nets.py`` listed 1 net of 35,668 on the release run's ECO input SPEF
(``spare_c0s14_low_1``, the one the command's check named) and 0 of 35,965 on release
1.5's; it failed on a file without a D_NET section and on a D_NET section without its end.

Release checks and views
------------------------

On the release run's clone and database:

- ``signoff run signoff/cnp.toml --release -j 6 --out build/signoff_release``: ``SIGNOFF
  PASS cnp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults``, with the
  record check 19 of 19 against the run's renewed ``runs/signoff.csv`` (12 minutes).
- ``make handoff HANDOFF_JOBS=3``: the summary found no disagreement with the sign-off report
  (``func`` slow setup 0.532 ns, fast hold 0.035 ns, ``clk`` arrival 2.450 and 1.022 ns), and
  the view check passed 39 of 39.
- ``make drc-full NUM_CORES=6``, the kit's whole DRC deck on ``spare_eco/6_final.gds``:
  ``PASS  drc  3 of 3 items passed, 3914 s``: 862 rules in 9 reports and 0 markers; the rule
  list equals ``drc-full-rules.txt`` line for line, the header line aside. Density was not
  checked.
- ``make rehearsal RECORD=1`` on release 1.6's database (the change's islands c0s07 and
  c1n00 are in its plan), which renewed the ``cnp-rehearsal`` rows of ``runs/signoff.csv``:
  ``SIGNOFF PASS cnp-rehearsal: 29 passed; not applicable: lock, rebuilt, levels, faults,
  record``. Frozen 7 of 7, cells added, removed, resized and moved 0, nets rerouted 9, setup
  +0.532 ns, hold +0.035 ns.
- ``make scan-netlist-fault`` on the release database's netlist and plan: ``PASS``, every bad
  copy failed and the used-spare copy with its change table shifted 8 of 8 chains.
- ``make correlation`` on the release run's databases (the 200 worst setup paths of its
  sign-off view): the route stage's global route reads at most +0.243 ns optimistic and the
  routed database's global route at most +0.237 ns, both on the write-back merge paths (11
  paths, means +0.128 and +0.078 ns); the comb accumulator reads +0.190 and +0.237 ns. Both
  lie within the flow's margin of 0.32 ns and the ECO's of 0.42 ns, which release 1.5's
  databases had exceeded (+0.397 and +0.476 ns). One path of the sign-off view (113, from
  ``adc_strobe``) is missing from the route stage's view.
- CI: ``CI=true HOME=<empty> bash .ci/run`` on a clean clone of ``6c48bc1`` (``eb3650d`` with
  a comment of the ECO leaf balance corrected): ``ci: 11 passed, 0 open, 0 failed`` in 17
  minutes.
- The layout picture (``release-1.6.png``) was drawn with ``make image-routed``'s command
  (``flow/layout_image.py``) run by hand beside the rehearsal, whose make would have walked
  the same placement recipe.

Weak points
-----------

- Eight buffers of the tree builder drive no load (``clkbuf_4_7_0_clock_registers0`` and
  seven others), left by the far-sink moves of ``flow/clock_leaves.tcl``; release 1.5 had
  the same eight. They cost area and clock power and were left under this release.
- The ECO's pads only delay: a late leaf stays where it is, and a leaf that also drives
  other clock loads gets no pad.
- The router can join two wires through a pin's shape, which the extraction reads as an
  open net; the ECO routes such a net again, and the final extraction is checked by the
  command, but a net of the ECO's own routing could read open the same way.
- ``flow/leaf_balance_eco.tcl`` and ``flow/clock_leaf_balance.tcl`` each collect a leaf's
  sinks in a loop of the same shape (``duplicates``).

Not run
-------

The 150 MHz trial with release 1.6's RTL and scripts; gate-level bench, coverage and mutants
at 6.667 ns; an annotated-delay simulation.
