Release 1.5
===========

Release 1.5 is release 1.4's scripts on the RTL with the ring node's copy of the control
register mended, built through a new layout. It is **not signed off**: the sign-off command
passes it, and the project's own register clock spread check fails (0.595 ns against
0.35 ns), as in release 1.4. The spread stands in ``signoff/pending``.

The RTL change
--------------

The transfer run of the testbench ends with a sweep (``016e722``): from cleared channel
words, four channels of small amplitude and small ADC samples, it writes CONTROL = 0x031,
then writes 0x570 and pulls ``ring_rst_n`` low for 8 ``ring_clk`` periods from 0 to 200 ns
after the ``ring_clk`` edge that samples the write's end nibble, in 5 ns steps. After 20
idle nibbles it runs 40 frames until the DAC words and beats tell whether the core took the
write, then reads CONTROL and compares the read with the value that the core runs on.

On the RTL before the change the run failed at the first point at which the core took the
write::

  BENCH FAIL read of 100 served at 591241 ns: expected 000570 (open bits 000000), seen 000031

The node loaded its copy on the write's acknowledge, which the ring reset cancels, while the
core still takes a request that has reached its synchronizer (the interface's rule for a
ring reset during a handshake). The change (``1e97927``): ``cnp_config`` flips
``control_toggle`` with each CONTROL load, and ``cnp_ring`` copies the core's register once
the toggle has crossed a two-stage synchronizer; the register holds still until the next
accepted write. With it the run passes: the write is lost from 0 to 40 ns and landed, and
read back as 0x570, from 45 to 200 ns (the boundary depends on the run's clock phases).

``write_refused``, the other ring-side state that reads the acknowledge, is cleared by the
ring reset, and a refusal that the core returns after the reset has begun never reaches the
node; the ports then show the same as for a write lost before the core's synchronizer,
which the interface allows. It was left as it is and is listed in the test plan's limits.

Function checks on the changed RTL (``signoff run --only lock,design,bench,coverage,mutants``
in the project checkout, and the ``--seed 2`` draw): bench 16 of 16 items; coverage 636 of
636 lines and 228 of 228 branches; default draw 29 of 30 and 18 of 20 caught, survivors 17,
104 and 106, all in the new copy (the test plan gives why none changes a port); seed 2 draw
29 of 30 and 18 of 20, survivors 12, 107 and 110 as before.

The layout runs
---------------

Both on a fresh clone with an empty build folder, ``make signoff NUM_CORES=12 RECORD=1``.

Run 1, at ``1e97927``, built every stage (77 minutes) and gave::

  SIGNOFF FAIL cnp (not signed off): 27 passed; failed: clocks
  fail slew/func/typ_1p20V_25C: 164.79 ps (at most 150), u_lane0.s5_valid$_DFF_PN0_/CLK; 4 of 3506 pins over
  check_tree: FAIL func: clk registers 3382, mean 2.624 ns, spread 0.615 ns at the slow corner (at most 0.350)

The four pins hang on ``clknet_4_9_0_clock_registers1``, driven by an ``sg13g2_buf_8`` at
(1264, 523) um in lane 0's channel with seven registers around it. The tree builder's dummy
load ``clkload11`` on the same net stood in lane 1's channel at y = 372 um, below the middle
macro rows, where the tree builder had first put the buffer; the channel script moved the
buffer back and left the dummy load. The router took its wire round the macro rows: 258 fF
of wire on the net (``report_net`` on the sign-off parasitics), against about 80 fF that the
clock wire check's spanning-tree budget counts. It was the only one of the 158 dummy loads
more than 60 um from its driver. Setup was +0.581 ns, hold +0.038 ns, power 21.50 mW.

Fix (``0443e4e``): the channel script moves the tree builder's dummy loads by the rule of its
tree buffers. Run 2, at ``0443e4e``, rebuilt from the clock tree stage on the same placement
(65 minutes to the end of the sign-off); the tree stage moved ``clkload11`` from 372.1 to
520.1 um beside its buffer::

  SIGNOFF PASS cnp: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  signoff.sh: own checks 10 passed, 1 open, 0 failed
  figures: setup_slack_ns=0.4746 hold_slack_ns=0.030576 power_mw=21.415 cell_area_um2=5.3804e+05
    wire_length_um=1.8895e+06

The lock check is not applicable in a clone with no locked files beside it; it passed in the
project checkout. ``runs/signoff.csv`` holds run 2's figures.

===========================================  =====================  =====================
Target (limit)                               Release 1.4 (a68644b)  Release 1.5 (0443e4e)
===========================================  =====================  =====================
Setup / hold, every mode and corner          +0.509 / +0.047 ns     +0.475 / +0.031 ns
Slew, load, fanout                           no pin over; worst     no pin over; worst
                                             macro pin 0.591 ns     macro pin 0.588 ns
                                             (0.595)                (0.595)
Clock-pin slew, typical (150 ps)             93.6 ps                94.2 ps
Power, clock network (22.0, 6.5 mW)          21.53, 6.14 mW         21.42, 6.10 mW
Register spread, slow corner (0.35 ns)       0.533 ns, fails        0.595 ns, fails
Macro lead (0.8 to 1.0 ns, within 0.10 ns)   0.883 to 0.895 ns,     0.856 to 0.879 ns,
                                             within 0.012 ns        within 0.023 ns
Clock reach (150 um)                         139.8 um               139.9 um
Spare reach (100 um)                         83.4 um (72 islands)   83.5 um (73 islands)
Static IR drop (2%)                          0.095% VDD,            0.059% VDD,
                                             0.080% VSS             0.081% VSS
DRC, LVS, antennas, routing                  pass                   pass
Crossings                                    pass                   11 of 11, with the
                                                                    toggle and the CONTROL
                                                                    register listed
Gate-level bench                             24 of 24               24 of 24
Cell area, utilization                       540,063 um2, 60.8%     538,040 um2, 60.7%
===========================================  =====================  =====================

Equivalence, the RTL comparison, scan shift through all eight chains, the four-state reset
simulation, the register slots, the floorplan, TopMetal2 and the scan enable checks all
pass.

The spread
----------

The arrivals at the register clock pins on the sign-off run's slow parasitics (func mode,
read in ``sta`` with the run's database, SPEF and SDC) put the extremes apart from the bulk:

- earliest, 2.289 ns: ``scan_lockup_5_12/GATE_N``, a scan lockup latch on the reach net
  ``clock_reach10``; the next earliest pin is at 2.479 ns (``u_lane0.s1_word``);
- latest, 2.884 ns: ``u_config.cfg_value`` and ``cfg_field``, behind the gated clock
  ``u_config.pending_clk``, then spare flip-flops on reach nets at 2.876 and 2.840 ns;
- lane 0's 1,347 registers average 2.585 ns (5% to 95%: 2.522 to 2.769 ns), lane 1's 1,346
  average 2.652 ns (2.574 to 2.719 ns), and the shared units' 689 average 2.643 ns.

Without the latch the spread would read 0.405 ns, and without the pending-write registers as
well 0.36 ns. No attempt at it was made under this release; the lanes' split is smaller than
release 1.4's (0.07 ns between their means against about 0.2 ns).

Release checks and views
------------------------

On the same clone and database (run 2):

- ``signoff run signoff/cnp.toml --release -j 6 --out build/signoff_release``: ``SIGNOFF
  PASS cnp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults``, with the
  record check 19 of 19 against the run's ``runs/signoff.csv`` (16 minutes). The bars are the
  command's; the own spread check stays failed and pending.
- ``make handoff HANDOFF_JOBS=3``: the summary found no disagreement with the sign-off report
  (``func`` slow setup 0.475 ns, fast hold 0.031 ns), and the view check passed 39 of 39.
  Each timing view is written in a session of its own and from an SDC without
  ``set_driving_cell``.
- ``make drc-full NUM_CORES=6``, the kit's whole DRC deck on ``spare_eco/6_final.gds``:
  ``PASS  drc  3 of 3 items passed, 3972 s``: 862 rules in 9 reports and 0 markers; the rule
  list equals ``drc-full-rules.txt`` line for line, the header line aside. Density was not
  checked. Its first start, beside ``make handoff``, stopped at once: both makes walked the
  placement recipe, and one removed the other's temporary spare plan hash
  (``spare_plan.hash.new``); the recipe takes no lock. It ran again on its own.
- ``make rehearsal`` on release 1.5's database (the change's islands c0s07 and c1n00 are in
  release 1.5's plan): ``SIGNOFF FAIL cnp-rehearsal: 29 passed; failed: record``, the record
  check comparing with release 1.2's rehearsal rows (cell area, power, excepted endpoints);
  ``make rehearsal RECORD=1`` then renewed the rows: ``SIGNOFF PASS cnp-rehearsal: 29
  passed``. Frozen 7 of 7, cells added, removed, resized and moved 0, nets rerouted 8, setup
  +0.475 ns, hold +0.031 ns.
- ``make image-routed`` (``release-1.5.png``).
- ``make scan-netlist-fault`` on the release database's netlist and plan: ``PASS``, every bad
  copy failed and the used-spare copy with its change table shifted 8 of 8 chains.
- ``make correlation`` on the release run's databases (the 200 worst setup paths of its
  sign-off view): the global route of the route stage reads at most +0.397 ns optimistic and
  the routed database's global route at most +0.476 ns, both on the write-back merge paths
  (9 paths, means +0.223 and +0.257 ns); the comb accumulator reads +0.338 and +0.365 ns.
  These are over the flow's margin of 0.32 ns and the ECO's of 0.42 ns, which release 1.4's
  databases had supported (+0.262 and +0.268 ns). Sign-off setup is +0.475 ns, so no path
  missed; the margins were not changed under this release.
- CI: ``CI=true HOME=<empty> bash .ci/run`` on clean clones of ``0443e4e`` and of ``cbb90c4``,
  which adds this record: ``ci: 11 passed, 0 open, 0 failed`` in 13 minutes each.

Not run
-------

The 150 MHz trial with release 1.5's RTL; gate-level bench, coverage and mutants
at 6.667 ns; an annotated-delay simulation.
