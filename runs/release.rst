Release run
===========

Release 1.0 takes its figures from one run on a clean checkout of the release candidate
``10685cb``, in a fresh clone with an empty build folder::

  make signoff NUM_CORES=12 RECORD=1
  make handoff
  make check-views-fault
  make lane-registers-unknown

The flow stages ran at 6 threads and the ECO at 12, as the Makefile fixes them, and the
sign-off command at 12 cores. ``make signoff`` took 82.8 minutes from synthesis to the last
own check, and ``make handoff`` 86 s.

Result
------

::

  SIGNOFF PASS cnp: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  signoff.sh: own checks 8 passed, 0 open, 0 failed

``signoff/pending`` is empty. The sign-off figures are those of the closure run, because
the build repeated it exactly:

===================================  ==================  ==================  ==================
File                                 closure run         ``12eb0c4``         ``10685cb``
===================================  ==================  ==================  ==================
``base/3_place.odb``                 ``14404235…``       ``14404235…``       ``14404235…``
``base/6_final.odb``                 ``550e0e5c…``       ``550e0e5c…``       ``550e0e5c…``
``base_eco/6_final.odb``             ``d58ff554…``       ``d58ff554…``       ``d58ff554…``
===================================  ==================  ==================  ==================

The values are the first digits of each file's sha256. The GDS files differ only in the
dates of their library and cell records, and the synthesized netlists only in the source
paths that Yosys writes into them. The run at ``12eb0c4`` was a first clean run of the
Makefile with fixed thread counts (82.9 minutes). ``--record`` rewrote
``runs/signoff.csv`` with the same 17 figures, so the file did not change.

===================================  =====================================================
Figure                               Value
===================================  =====================================================
setup, worst                         +0.588 ns (``func``, slow corner)
setup, ``shift`` and ``capture``     +2.787 ns (slow corner)
hold, worst                          +0.029 ns (fast corner, every mode)
clock-pin slew at typical            89.2 ps
IR drop                              0.095% VDD, 0.077% VSS
power                                24.65 mW (typical corner, ``workload``)
cell area, utilization               534,749 um2, 60.5%
wire                                 1.87 m, 221,099 vias, 0 router markers
register spread, ``check_tree.py``   0.343 ns at the slow corner in every mode
===================================  =====================================================

Release bars
------------

``signoff run signoff/cnp.toml --release -j 6 --out build/signoff_release`` on the same
build ended::

  SIGNOFF PASS cnp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

It took 15 minutes. With ``--release`` the ``record`` check holds the main figures
within 2% of ``runs/signoff.csv`` (19 of 19 passed). The release bars leave the kit's
extra DRC rules out of a block of over 10,000 cells, as the configuration does on every
run. The lock was not applicable in the clean clone,
which has no locked copy beside it. ``signoff run ... --only lock`` in the working
checkout passed.

Hand-off
--------

``make handoff`` built every view and report, the timing comparison agreed on all 20
figures, and the view check passed and failed each of its five bad copies
(``handoff.rst``).

Not run
-------

The kit's extra DRC rules, a timing-annotated simulation and a chip-level timing run with
the Liberty views were not run.
