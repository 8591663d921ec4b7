Metal ECO slack estimate against sign-off
=========================================

Before release 1.3's change was routed, ``flow/eco_estimate.tcl`` predicted a loss of at
most 0.023 ns at the tapped endpoints, and the routed change lost 0.296 ns. The estimate
connected the spare pins in the database on top of the release's extracted parasitics.
OpenSTA keeps the reduced model that it built from the SPEF, so neither the new pin loads
nor the wire of each tap's new branch reached the driver delays. On ``_14624_`` at the slow
corner the driver still saw 10.2 fF after the change.

The estimate now writes every changed net as a SPEF ``*D_NET`` and reads it over the
release's extraction:

* A tapped net keeps its extracted network, and each new input pin hangs on it by one pi
  section whose length is the Manhattan distance from the pin to the nearest point of the
  net's routed wire or pins, with the pin's Liberty capacitance.
* A net that loses a pin keeps that pin's wire as an internal node.
* A new net is a rectilinear spanning tree from its driver to its loads.
* The wire uses the signal RC of ``flow/set_rc.tcl`` (0.440 ohm/um and 0.173 fF/um, 0.1359
  fF/um at the fast corner), in the extraction's own ``C_UNIT``.

The session fails if an annotated net's wire capacitance in timing differs from what was
written or a driver is left partly annotated. With it, ``_14622_`` at the slow corner sees
28.1 fF (12.2 fF before the change, 32.7 fF after routing).

Run
---

The runs used a clean clone at ``b8f173b`` whose build is release 1.3's byte for byte
(``build/signoff/cnp`` of release 1.2, ``build/signoff/cnp-clip`` of the change). There,
``make clip-slack`` was run with the old and the new estimate on release 1.2's database,
and on the change's own database and parasitics for the sign-off figures. The tables were
then compared by ``scripts/eco_estimate_compare.py``, which fails on a missing table, an
unreadable line or a row in one set only. In this tree the same runs are
``make eco-slack ECO_CHANGE=eco/clip/change.tsv`` with ``ECO_SLACK_FROM`` and
``ECO_ESTIMATE=1``, and ``make eco-estimate-error``. Each comparison read 9 tables of 350
rows on each side, 6,300 rows in all.

``runs/eco-estimate-func.tsv`` holds every compared row of ``func`` mode at the three
corners, as written by the comparison (2,100 rows: estimate, sign-off and their difference
at each tapped endpoint and both flags). Shift and capture reach the same endpoints with
their own clocks, and their worst rows are the same endpoints as in ``func``.

Results
-------

A positive difference is the estimate minus sign-off, so an optimistic estimate.

=================  =====  ============================  ============================
Endpoints          Check  Old, optimistic/pessimistic   New, optimistic/pessimistic
=================  =====  ============================  ============================
Tapped (2,997)     setup  +0.290 / none                 +0.102 / -0.086
Tapped (2,997)     hold   none / -0.274                 +0.029 / -0.067
Flags (153)        setup  +0.231 / -0.012               +0.113 / -0.066
Flags (153)        hold   +0.008 / -0.159               +0.021 / -0.085
=================  =====  ============================  ============================

============================================  =====  =====  ========
Figure (func, slow corner)                    Old    New    Sign-off
============================================  =====  =====  ========
Largest loss at a tapped endpoint (ns)        0.023  0.194  0.296
Worst tapped endpoint setup (ns)              0.609  0.563  0.528
Lane 1 ``beat[39]`` setup (ns)                0.635  0.592  0.526
Lane 0 ``beat[39]`` setup (ns)                0.808  0.822  0.815
============================================  =====  =====  ========

The worst optimistic rows are lane 0's write-back endpoints through ``_14624_`` and
``_14622_`` (``wb_word[68]``: estimate 0.991 ns, sign-off 0.889 ns) and lane 0's flag
through the same nets (1.005 against 0.892 ns). The estimate's error for the next change is
therefore 0.113 ns on the optimistic side and 0.086 ns on the pessimistic side.

Open points
-----------

* The estimate is still optimistic, because the router lays more wire than the shortest
  branch and rerouted whole tapped nets: ``_14624_`` 27.1 against 31.3 fF routed, lane 0's
  ``s5_null_enable`` 32.5 against 41.4 fF, and lane 1's long new net 49.5 against 60.9 fF.
  Which layers that net took was not checked.
* It is pessimistic by up to 0.086 ns at lane 1's ``overflow_flags``, probably because the
  moved D pin's old wire is kept on ``_23601_`` (20.4 against 17.4 fF routed). This was not
  checked further.
* A branch hangs on the nearest pin of its net, not on the nearest wire point, because the
  extraction's internal nodes carry no coordinates.
* The typical corner's branches use the slow corner's capacitance, about 12% high.
* New wires get the average signal capacitance, and their neighbours gain no coupling.
* The error is measured on one change only.
* The comparison failed on each bad input tried (missing table, unreadable slack, short
  line, wrong or empty header, rows in one set only). The estimate failed on a bad change
  line, an unknown spare pin and a net or pin missing from the SPEF. Its two annotation
  checks were not seen to fail, since no input reaches them without a change to the code.
