Whole DRC deck
==============

The kit's extra DRC rules had not run on the block before release 1.0.1, because
``make signoff`` leaves them out for its run time, as the sign-off command does at a
release of over 10,000 cells. This run checked the GDS of release 1.0 (the ECO's
``6_final.gds`` of the clean-checkout run of ``10685cb``, database sha256 ``d58ff554…``)
against the kit's main and extra rules together::

  signoff run signoff/cnp-drc-full.toml --only drc -j 12 -v --out DIR

``make drc-full`` runs the same command on the ECO's layout of the build folder, into
``build/signoff/cnp-drc-full``, and writes the rule counts beside it.

Result
------

::

  PASS  drc          3 of 3 items passed, 5228 s
          pass gds/wires: 0 shapes of the database are missing from the GDS
          pass gds/cells: 0 cells differ between the GDS and the database
          pass deck: ran 862 KLayout rules; markers in .../drc
          note: density was not checked
  figures: drc_violations=0

The command split the extra deck into six parts and ran them beside the main deck, one
KLayout process each. The latch-up rules set the run time:

==========  =====  =======  ========
Report      Rules  Markers  Time (s)
==========  =====  =======  ========
front       41     0        352
back        540    0        351
wells       9      0        215
extra0      179    0        4,371
extra1      1      0        677
extra2      1      0        883
extra3      1      0        723
extra4      2      0        5,063
extra5      88     0        389
==========  =====  =======  ========

``extra4`` holds LU.c and LU.c1, ``extra1`` to ``extra3`` LU.a, LU.d and LU.d1, and
``extra5`` the slot, enclosure, area and fill-shape rules of the metals. Every rule of
every report, with its marker count, is in ``drc-full-rules.txt``, written by
``flow/drc_rule_counts.py`` from the run's reports. No rule has a marker, so nothing in the
layout was changed.

The make target
---------------

``make drc-full NUM_CORES=12`` ran in the release 1.0.1 run (``release-1.0.1.rst``), on a
clean checkout of ``687c22d`` whose ``make signoff`` had rebuilt the ECO's database with the
same sha256 (``d58ff554…``)::

  PASS  drc          3 of 3 items passed, 2658 s
  drc_rule_counts: back: 540 rules, 0 markers
  drc_rule_counts: extra0: 179 rules, 0 markers
  drc_rule_counts: extra1: 1 rules, 0 markers
  drc_rule_counts: extra2: 1 rules, 0 markers
  drc_rule_counts: extra3: 1 rules, 0 markers
  drc_rule_counts: extra4: 2 rules, 0 markers
  drc_rule_counts: extra5: 88 rules, 0 markers
  drc_rule_counts: front: 41 rules, 0 markers
  drc_rule_counts: wells: 9 rules, 0 markers

Its rule list and counts are those of ``drc-full-rules.txt``, line for line (compared with
``diff``, the header line aside). The target took 44 minutes in all. The reports' times,
from the first and last lines of their logs, were 190 s (front), 158 s (back), 154 s
(wells), 2,118 s (extra0), 296, 369 and 383 s (extra1 to extra3), 2,563 s (extra4) and
224 s (extra5). The same command took twice as long in the run above, on the machine of
that session; the cause of the difference was not measured.

Release 1.1
-----------

``make drc-full NUM_CORES=12`` ran on the GDS of the release 1.1 run (a clean checkout of
``28dba67``, ``sized_eco/6_final.gds``), beside ``signoff run --release``, ``make handoff`` and
a CI run::

  PASS  drc          3 of 3 items passed, 3173 s

862 rules in 9 reports and 0 markers; the rule list and counts equal ``drc-full-rules.txt``
line for line, the header line aside. The target took 53 minutes in all.

Release 1.2
-----------

``make drc-full NUM_CORES=8`` ran on the GDS of the release 1.2 run (a clean checkout of
``7067139``, ``spare_eco/6_final.gds``), beside ``signoff run --release``, ``make handoff``,
the rehearsal and a CI run::

  PASS  drc          3 of 3 items passed, 3811 s

862 rules in 9 reports and 0 markers; the rule list and counts equal ``drc-full-rules.txt``
line for line, the header line aside. The target took 64 minutes in all. The spare cells
are ordinary cells of the kit's library and add no rule.

Rehearsal
---------

The rehearsal's GDS had not run the extra rules. ``make drc-full-rehearsal NUM_CORES=4``
ran them in the project checkout on the rehearsal built again from release 1.2's final
database by the metal stage of ``52371d9``, which keeps the router's wires on nets moved to
make room and checks the rules in a session of its own (``clip.rst``). The stage rerouted
the same 8 nets and put back the same 7 macro clock nets as in release 1.2, and its check
found 0 markers around them::

  PASS  drc          3 of 3 items passed, 4081 s

862 rules in 9 reports and 0 markers; the rule list and counts equal ``drc-full-rules.txt``
line for line, the header line aside. ``make rehearsal`` on the same database then ended
``SIGNOFF PASS cnp-rehearsal: 31 passed`` (frozen 7 of 7, 0 cells added, removed, resized
or moved, 8 nets rerouted; record 19 of 19) in 750 s. Its GDS equals the release 1.2 rehearsal's on every
layer (``scripts/gds_layer_diff.py``: 0 layers changed). The database's hash differs: it
holds 3 marker categories against 4, because the rule check now runs in a session of its
own and stores no markers in the database.

Release 1.3
-----------

``make drc-full-clip NUM_CORES=8`` ran on the GDS of the release 1.3 run (a clean checkout
of ``32dd6db``, ``clip/6_final.gds``), beside ``signoff run --release`` on both
configurations and both hand-off runs::

  PASS  drc          3 of 3 items passed, 3163 s

862 rules in 9 reports and 0 markers; the rule list and counts equal ``drc-full-rules.txt``
line for line, the header line aside. The target took 53 minutes in all.

Not checked
-----------

The density rules were not run (``[decks] density`` is off). The GDS has filler cells but
no metal or active fill, so the density of every layer is the chip's to meet once it fills
the block, as the integration notes state. The macros are the kit's and were checked as
black boxes.
