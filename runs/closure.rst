Closure run
===========

This run took the design from the first sign-off (``SIGNOFF OPEN``, setup -0.925 ns after
the ECO and -2.972 ns before it, 15 slew and 23 load misses, one clock pin at 322.74 ps,
18 long scan hops) to the figures below. Each class of miss was fixed at its cause:

- correlation: layer RC fitted to the sign-off extraction and a 0.46 ns repair margin
  (``correlation.rst``);
- boundaries between the channels: the RTL change of ``6d75302`` (``lane-boundaries.rst``);
- placement: each lane's registers and gates held in its channel, the first placement's
  buffers taken out (``lane-boundaries.rst``);
- setup and electrical: repair at global route on the fitted estimate, and an ECO stage
  that buffers (below);
- clock tree: a designed trunk and taps (below);
- scan: chains ending in the core domain, a scan enable tree, 2 long hops
  (``scan-chains.rst``).

The run is ``make signoff NUM_CORES=12 RECORD=1`` in a clean clone. The flow stages up to
the routed database were built from ``f26db99`` (at 6 threads); the ECO and the sign-off
ran from ``80a0902``, which changes only the ECO stage, the sign-off script's own checks and
documents.

Before the ECO
--------------

On the routed database, before any ECO, the sign-off command already read every check
but ``electrical`` as passing (``signoff run ... -D variant=base``, 25 passed)::

  setup_slack_func_slow_1p08V_125C_ns 0.593   hold_slack_ns 0.027   clock_slew_ps 89.2
  fail slew/func/slow_1p08V_125C: 5 pins over; worst u_lane1.u_bank0_hi.u_macro/A_DIN[13] 0.6226 ns (at most 0.5952)
  fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_config.cfg_field[0]$_DFF_PN0_/Q 327.3 fF (at most 300)

At global route the flow's fitted estimate had read +0.221 ns before its repair, which
it took to about +0.44 ns against its 0.46 ns margin.

ECO
---

``flow/eco.tcl`` screens the misses on the sign-off SPEF in a session of its own
(``flow/eco_screen.tcl``), then repairs on the incremental global route with the fitted
RC, so that the resizer can buffer (it cannot on SPEF, EST-0027). The first ECO of this
database repaired slew and load on the estimate (27 cells added) and left four pins that
the estimate read just inside their limits and sign-off just outside::

  fail slew/func/slow_1p08V_125C: 3 pins over; worst u_lane0.u_bank1_hi.u_macro/A_DIN[21] 0.6178 ns (at most 0.5952)
  fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_lane0.u_bank1_lo.u_macro/A_DOUT[51] 65.2 fF (at most 64)

A first try that placed diodes between the incremental global route and the detailed
route stopped the router (``DRT-0206``, new nets whose guides missed a pin); diodes now
go in only after the first detailed route. The ECO now also gives each pin that the
screen found over its limit a buffer of its own (a load pin) or a buffer for its loads (a
driver). On this database it buffered the seven pins that the screen
found (34 cells added, 64 nets routed again, 0 markers after the route, two antenna
violations mended in one round), and sign-off then read no electrical miss.

Clock tree
----------

``flow/clock_tree.tcl`` builds a root buffer at the ``clk`` pin, a spine in the gap, and a
tap per channel; every register sink joins the tap of its channel (the strips' and the
gap's join the nearest), the tree builder builds only the leaves of the listed nets, and
the post-tree hook balances the groups with delay cells. On the placed database of
``9e7aac1`` the slow-corner spread at the tree went from 0.296 to 0.284 ns. In this run:

=====================================  ===================  ===================
Figure                                 first sign-off       this run
=====================================  ===================  ===================
register spread, slow, every mode      0.684 ns             0.343 ns
register insertion, slow               2.574 ns             2.660 ns
worst clock-pin slew, typical          322.74 ps            89.2 ps
=====================================  ===================  ===================

Results
-------

``SIGNOFF PASS cnp: 28 passed``, and the project's own checks 8 of 8::

  signoff.sh: command SIGNOFF PASS cnp: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  signoff.sh: own checks 8 passed, 0 open, 0 failed

==============================  =====================  =====================
Figure                          first sign-off         this run
==============================  =====================  =====================
setup, worst                    -0.925 ns              +0.588 ns
hold, worst                     +0.029 ns              +0.029 ns
slew and load misses            15 and 23              0 and 0
clock-pin slew, typical         322.74 ps              89.2 ps
register spread, slow           0.684 ns               0.343 ns
macro lead, slow                1.031 ns               0.991 ns
long scan hops (limit 16)       18                     2
IR drop, VDD and VSS            0.12% and 0.11%        0.095% and 0.077%
power                           23.56 mW               24.65 mW
cell area                       514,337 um2            534,749 um2
wire                            1.61 m                 1.87 m
==============================  =====================  =====================

The cell area grew with the lane copies (1.4% at synthesis), the scan enable tree and the
repair to the 0.46 ns margin, and the wire with the lanes held apart. The lock item was
not applicable in the clean clone, which has no locked copy beside it to compare with;
``signoff/cnp.limits.toml`` is the locked file.

Not checked
-----------

The kit's extra DRC rules were not run. The spread meets its limit with little room
(0.343 against 0.35 ns on the final database). The repair margin was measured on
the database of ``9e7aac1`` and not again on this one.
