Release 1.0.1
=============

Release 1.0.1 keeps the layout of release 1.0. The whole DRC deck found no marker on its
GDS (``drc-full.rst``), so no stage of the flow was changed, and every stage input hashes
as in release 1.0.

The runs below were made on a clean checkout of the release candidate ``687c22d``, in a
fresh clone with an empty build folder on a machine whose build folders were all empty::

  make signoff NUM_CORES=12 RECORD=1
  signoff run signoff/cnp.toml -D variant=base_eco --release -j 8 --out build/signoff_release
  make handoff HANDOFF_JOBS=4
  make check-views-fault
  make lane-registers-unknown
  make place-lane-registers
  make drc-full NUM_CORES=12

``make signoff`` rebuilt every stage from the RTL, and the databases came out byte for
byte those of release 1.0 (sha256 of ``base/3_place.odb`` ``14404235…``, ``base/6_final.odb``
``550e0e5c…`` and the ECO's ``6_final.odb`` ``d58ff554…``, as in ``release.rst``). The
layout figures are therefore those of the release 1.0 run, repeated.

An earlier set of the same runs used the files of ``95eb5fb`` on a copy of the release 1.0
build folder, where no stage ran again. It gave the same figures as below, except that its
``make drc-full`` was stopped by a restart of the machine before it ended and has no
result; the whole-deck figures come from this run and from ``drc-full.rst``.

What changed since release 1.0 and why:

- The ``capture`` testbench run checks the specified outcome of a ring or core reset while a
  write waits in the core's synchronizer, and the testbench's reference follows the
  specification's pending-write timing. Mutant 13 of the default draw and the ``test_mode``
  mutant of the ``--seed 2`` draw are now caught.
- ``make report-tree`` at the final stage, and so the spread check of ``make signoff``, reads
  the sign-off command's SPEF of the same database. The spread is then 0.369 ns, which
  ``signoff/pending`` lists as open.
- ``make handoff`` writes Liberty for ``func``, ``shift`` and ``capture`` at three corners.
- ``make drc-full`` runs the kit's extra DRC rules with the main ones.
- The parasitics correlation was run again on the release database (``correlation.rst``).

Result
------

::

  SIGNOFF PASS cnp: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  signoff.sh: own checks 7 passed, 1 open, 0 failed

  check_tree: FAIL func: clk registers 3308, mean 2.708 ns, spread 0.369 ns at the slow corner (at most 0.350)
  check_tree: FAIL shift: clk registers 3429, mean 2.706 ns, spread 0.369 ns at the slow corner (at most 0.350)
  check_tree: FAIL capture: clk registers 3429, mean 2.706 ns, spread 0.369 ns at the slow corner (at most 0.350)

  (--release) PASS  record       19 of 19 items passed
  (--release) SIGNOFF PASS cnp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``make signoff`` took 44 minutes, every stage included, and
``--release`` 8 minutes. The sign-off figures are equal to those of release 1.0 (setup
+0.588 ns, hold +0.029 ns, 24.65 mW, cell area 534,749 um2, wire 1.867 m), and ``--record``
left ``runs/signoff.csv`` as it was. The lock check is not applicable in a clone outside
the project's folder; it passed with ``--only lock`` in the project's own checkout.

``make drc-full NUM_CORES=12`` on the rebuilt GDS ended ``PASS drc 3 of 3 items passed``
in 44 minutes (the ``drc`` check 2,658 s): 862 rules and 0 markers, with the same rules
and counts as ``drc-full-rules.txt`` (``drc-full.rst``).

The one open item is the project's own spread check. The tree of release 1.0 was balanced
on the flow's own extraction, where the spread is 0.343 ns. The sign-off parasitics carry
12% more capacitance at the slow corner, which moves the latest registers (2.866 to 2.934 ns)
more than the earliest (2.523 to 2.565 ns). The target is the project's, not the locked
limits', and the tree was left as released, because the layout had no other reason to
change.

=====================  ============================  ===========================================
Check                  Release 1.0                   Release 1.0.1
=====================  ============================  ===========================================
bench                  12 of 12 runs                 12 of 12 runs
coverage               100% and 100%                 100% and 100%
mutants, default       29 of 30, 19 of 20 (13, 112)  30 of 30, 19 of 20 (survivor 112)
mutants, ``--seed 2``  not run                       29 of 30, 18 of 20 (survivors 12, 107, 110)
gatesim                24 of 24                      24 of 24
own checks             8 of 8                        7 of 8, spread open (0.369 ns)
Liberty views          3 (``func``)                  9 (three modes, three corners)
view check             17 of 17                      39 of 39
whole DRC deck         not run                       862 rules, 0 markers
=====================  ============================  ===========================================

The ``--seed 2`` draw ran with ``signoff run signoff/cnp.toml --only mutants --seed 2`` on
the release RTL and this testbench, in a clone of its own.

Hand-off
--------

``make handoff`` took 74 s at four jobs and wrote the nine Liberty views
(``lib/cnp_<mode>_<corner>.lib``) with the other views of release 1.0::

  handoff summary: PASS 0 disagreements or missing figures
  check_views: PASS 0 of 39 checks failing

``make check-views-fault`` made seven bad copies of the views, and the check failed each
(1, 2, 11, 3, 7, 2 and 1 of 39 checks). ``make lane-registers-unknown`` stopped with
FLW-0921, and ``make place-lane-registers`` placed 512 of 512 registers on the floorplan
database.
