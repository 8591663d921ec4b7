Baseline of the folded sources at 133.3 MHz
===========================================

The tree now carries release 1.3's clip term in its RTL, model, testbench and cases, and
builds only those sources. This record is the one baseline run of the folded tree at
7.5 ns: base, spares, sized tree, ECO and every own check, on a clean clone of
``16924be`` with an empty build folder::

    make signoff NUM_CORES=12 RECORD=1

It ran in 62 minutes and ended ``SIGNOFF FAIL cnp: 26 passed; failed: clocks, electrical``, with own checks 8 passed and 3 failed (``tree_spread``, ``clock_reach``, ``spares``). The
run is therefore not release 1.4. Its misses stand in ``signoff/pending`` with their figures
and causes, and were not chased in this job.

Build stops met on the way
--------------------------

Three earlier runs stopped before sign-off. Each stop was in a script that had run only on
release 1.2's netlist, and each fix is its own commit:

=========================  ==========================================  =====================================
Stage                      Stop                                        Fix
=========================  ==========================================  =====================================
Spare islands              the west island's flip-flop legalized       cells within 12 um of an island's
                           70.2 um from its point (at most 40 um),      point may move aside (``ceb555d``);
                           with the frame unit's registers filling      every spare within 17.6 um
                           the west strip's rows
Global route, lead trim    GRT-0116 after the trim's first              incremental routes keep overflow and
                           incremental route, though the first route    a full route follows any change of
                           had no overflow                              the branch (``d30ae79``)
ECO                        EST-0104 in ``repair_design`` after the      the rows are sized ahead of the
                           macro balance swapped the rows to            estimate (``16924be``, after two
                           ``sg13g2_buf_8`` (release 1.2 kept them)     fixes that did not hold)
=========================  ==========================================  =====================================

Results
-------

The run's final database is the same byte for byte as that of an earlier run of the same
commit (``6_final.odb`` sha256 ``b785c76c…``, global route ``c3a05051…``).

==================================  ===============================  ==============================
Figure                              Release 1.3 (b8f173b)            Folded baseline (16924be)
==================================  ===============================  ==============================
Synthesized cells                   32,557 (release 1.2 netlist)     32,850
Placed cells, utilization           35,058, 59.5%                    35,366, 59.7%
Setup / hold, worst                 +0.526 / +0.025 ns               +0.586 / +0.023 ns
Power / clock network (typical)     20.95 / 5.80 mW                  21.17 / 5.99 mW
Register clock spread (slow)        0.284 ns                         0.503 ns
Macro lead                          0.892 to 0.927 ns                0.929 to 0.950 ns, within 0.021
Clock reach                         139.7 um                         152.2 um
Clock-pin slew at typical           95.7 ps                          187.4 ps
Pins over slew, load or fanout      none                             2
Spare reach                         (140.1 um after the change)      101.5 um, 1 register over 100
Static IR drop, VDD / VSS           0.052% / 0.085%                  0.106% / 0.177%
Signal wire                         1.8624 m                         1.8788 m
DRC (main rules), LVS, antennas     pass                             pass
Gate-level bench                    24 of 24                         24 of 24
Scan shift, slots, outline          pass                             pass
==================================  ===============================  ==============================

The record of the main figures, ``runs/signoff.csv``, now holds the baseline's rows
(``RECORD=1``); release 1.3's rows are in the tree of ``b8f173b``. The picture of the
baseline's routed layout is ``runs/fold-baseline.png`` (``make image-routed`` in the run's
clone).

Misses
------

Each miss has a row in ``signoff/pending``. With the rows in place, the command's verdict
on ``clocks`` and ``electrical`` reads open (``signoff run --only clocks,electrical`` on the
same database).

* **Clock-pin slew at typical**, 187.4 ps at ``u_lane0.wb_word[33]`` (7 of 3,490 pins over
  150 ps). The leaf ``clkbuf_leaf_7_u_lane0.s6_clk``, a ``sg13g2_buf_4`` at (604, 682) um,
  drives seven ``wb_word`` registers and ``clock_reach111_buffer`` 600 um to the east, 166 fF
  of wire.
* **Register clock spread**, 0.503 ns at the slow corner (at most 0.35). The latest
  register, ``u_lane0.wb_word[94]`` at 3.030 ns, hangs on that same reach buffer.
* **Clock reach**, 152.2 um from ``clock_reach55_buffer`` to ``spare_c1s13_flop_0``.
* **Macro read enable slew**, 1.608 ns at ``u_lane1.u_bank0_lo.u_macro/A_REN`` (at most
  0.595 ns). ``repair_design`` split the fanout of ``place17019`` with a ``sg13g2_buf_1``
  beside the driver, which then drives 179 fF over about 1.1 mm to the macro.
* **Fanout of the macro clock root**, 12 (at most 8): its two half buffers and 10 dummy
  loads of the lead trim. The trim read the lead on incremental routes at 1.114 ns with
  ``sg13g2_buf_4`` rows and added loads down to 0.860 ns; the full route that now follows
  read 0.789 ns, and the ECO then sized the rows up to ``sg13g2_buf_8`` (0.940 ns). The
  trim allows 12 loads and does not count the root's other loads against the limit of 8.
* **Spare reach**, ``u_stream.m_axis_tdata[25]`` 101.5 um from island ``c0s13``, the only
  register of 3,428 over 100 um.

Release 1.2's scripts met each of these limits on release 1.2's netlist. The folded
netlist synthesizes to 293 more cells and 6,240 um2 more than release 1.2's and places
differently, and the limits that fail are those that depend on where cells land.

Function
--------

The bench ran its 12 runs on the folded RTL and passed 16 of 16 items, with samples every
32.0 cycles, beats every 7.784 cycles, and a latency of 42 cycles with no spread. The
``saturation +next=clip`` run prints the worse case's figures, now 81.016 cycles per
sample and 20.169 per beat from the ``clip`` case, whose frames pause for ring loads.
Coverage is 100% of lines and branches. The command drew 30 mutants over all modules and
20 in control logic: all 30 of the first were caught (1 more proved equivalent, 1 set
aside by rule), and 19 of the 20 (3 more equivalent). The survivor is number 112, as at
release 1.3. By file, the draw falls on ``cnp_lane.sv`` (7 and 9), ``cnp_ring.sv`` (8 and
4), ``cnp_multiplier.sv`` (4), ``cnp_stream.sv`` (2 and 3), ``cnp_frame.sv`` (1 and 3),
``cnp_config.sv`` (1 and 2) and one each elsewhere. No mutant lands in the clip term
(``null_clip``, ``clip_i``, ``clip_q`` and ``beat_overflow`` in ``rtl/cnp_lane.sv``). The
nearest, number 16, inverts bit 15 of ``sat16``'s saturated value in the same nulling
update, and the ``handshake`` run catches it. The figures come from
``signoff run signoff/cnp.toml --only lock,design,bench,coverage,mutants`` in the project's
checkout on the folded sources; the baseline's own function checks gave the same.
