Release 1.3
===========

Release 1.3 is release 1.2's layout with one change of function made in metal and vias
alone: bit 39 of a beat also reports a clipped nulling update (specification, release 1.3
change; ``clip-feasibility.rst`` and ``clip.rst``). The tree keeps release 1.2's RTL,
model, testbench and flow inputs; the change lives in ``eco/clip`` and ``flow/clip.mk``.

The runs below were made on a clean checkout of the release candidate ``32dd6db``, in a
fresh clone with an empty build folder::

  make signoff NUM_CORES=12 RECORD=1
  signoff run signoff/cnp.toml --release -j 6 --out build/signoff_release
  signoff run signoff/cnp-clip.toml -D variant=clip --release -j 6 --out build/signoff_release_clip
  make handoff HANDOFF_JOBS=4
  make handoff-clip HANDOFF_JOBS=4
  make drc-full-clip NUM_CORES=8

Rebuilt release 1.2
-------------------

``make signoff`` built every stage of release 1.2 from the RTL and came out byte for byte
with release 1.2's databases: ``base/3_place.odb`` ``14404235…``, ``spare/3_place.odb``
``f1ac6cff…``, ``spare/4_cts.odb`` ``35b46e28…``, ``spare/6_final.odb`` ``9f5a6ded…`` and
the final ``spare_eco/6_final.odb`` ``cfe424aa…``. ``make clip-start`` held the last to
``eco/clip/start.sha256`` before the change was applied::

  clip: start database cfe424aa833c694df81ec76c9d78004712d850746fe7056d9b4e4be6fdfca74d,
    release 1.2's cfe424aa833c694df81ec76c9d78004712d850746fe7056d9b4e4be6fdfca74d

  SIGNOFF PASS cnp: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  signoff.sh: own checks 11 passed, 0 open, 0 failed

The own check ``scan_shift``, open in release 1.2, passes with the fixed chain list check
(``scan: off the chains: 61 unused spare flip-flops, 0 spare flip-flops of change tables,
0 other flip-flops``).

The change
----------

``make clip`` patched the copy, generated the cases again (no beat of release 1.2's cases
changed; the new ``clip`` case has 516 beats, 82 of them flagged by a clipped update
alone), synthesized it, and rewired the spares::

  metal eco: 47 nets rerouted, 3 of them moved to make room, 7 untouched nets put back as released
  metal eco check: 45 nets, 0 rule markers

  SIGNOFF PASS cnp-clip: 29 passed; not applicable: lock, rebuilt, levels, faults, record
  signoff.sh: own checks 11 passed, 0 open, 0 failed

  PASS  frozen       7 of 7 items passed (base_layers, pins, outline, TopVia1, TopMetal1,
                     TopVia2, TopMetal2: 0 changes; cells added, removed, resized, moved 0,
                     nets rerouted 47)
  PASS  goals        11 of 11 items passed (power_mw 20.952, clock_power_mw 5.796, cells_added
                     0, cells_removed 0, cells_resized 0, cells_moved 0)
  figures: setup_slack_ns=0.52551 hold_slack_ns=0.025127 power_mw=20.952 wire_length_um=1.8624e+06

The change's final database, ``clip/6_final.odb`` ``dc993320…``, is the one of the second
trial in the project checkout byte for byte, so the figures of ``clip.rst`` (slack at the
flags and taps, layers, spares, correlation) are this release's. Equivalence against the
patched RTL resynthesized with release 1.2's settings, the comparison with the patched RTL,
the bench on RTL and both netlists (24 of 24), coverage (632 of 632 lines, 228 of 228
branches) and mutants (30 of 30, 19 of 20, survivor 112) pass. The lock check is not
applicable in a clone with no locked files beside it; it passed in the project checkout.

``make signoff`` took 4,690 s in all (78 minutes), beside a CI run.

Release checks and views
------------------------

``signoff run --release`` on each configuration, with the figures that ``--record`` wrote
(``runs/signoff.csv``, equal to the file committed with the trial run)::

  SIGNOFF PASS cnp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  PASS  record       19 of 19 items passed
  SIGNOFF PASS cnp-clip: 30 passed; not applicable: lock, rebuilt, levels, faults
  PASS  record       19 of 19 items passed

Each took about 11 minutes at 6 jobs, beside the whole-deck DRC run.

``make handoff`` wrote release 1.2's views and ``make handoff-clip`` release 1.3's, each in
90 s. Both summaries found 20 of 20 figures within 5 ps of their sign-off report (for the
change: ``func`` slow setup 0.526 ns, ``func`` fast hold 0.025 ns), and the view check
passed 39 of 39 on each::

  check_views: PASS 0 of 39 checks failing
  cmp build/handoff/lef/cnp.lef build/handoff-clip/lef/cnp.lef
  handoff-clip: the LEF equals release 1.2's

Whole DRC deck
--------------

``make drc-full-clip NUM_CORES=8`` ran on the GDS of the release 1.3 run (a clean checkout
of ``32dd6db``, ``clip/6_final.gds``), beside ``signoff run --release`` on both
configurations and both hand-off runs::

  PASS  drc          3 of 3 items passed, 3163 s

862 rules in 9 reports and 0 markers; the rule list and counts equal ``drc-full-rules.txt``
line for line, the header line aside. The target took 53 minutes in all.

CI
--

``CI=true HOME=<empty> bash .ci/run`` on a clean clone of ``32dd6db``, beside the release
run: ``ci: 10 passed, 0 failed`` in 734 s. The new step is the correlation statistics'
fault test.
