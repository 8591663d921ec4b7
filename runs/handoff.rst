Hand-off views
==============

``make handoff`` ran after ``make signoff`` in the release run's clean checkout of
``10685cb`` (``release.rst``). It rebuilt ``build/handoff`` from the ECO's database in
1.4 minutes (86 s) at up to 8 sessions side by side. The database is byte for byte that of the
closure run, so every figure below also holds for it.

Views
-----

======================================  ============  ======================================================
File                                    Size          Made by
======================================  ============  ======================================================
``cnp.gds``                             43.5 MB       copy of the ECO's GDS, as sign-off judged it
``cnp.def``                             44.3 MB       ``flow/handoff_views.tcl``
``lef/cnp.lef``                         29.6 kB       ``write_abstract_lef``, obstructions from
                                                      ``flow/abstract_lef.py``
``lib/cnp_<corner>.lib``                109 kB        ``write_timing_model``, one corner a session,
                                                      supplies and area from ``flow/liberty_supplies.py``
``netlist/cnp.v``                       4.1 MB        ``write_verilog``, physical cells removed
``netlist/cnp.pg.v``                    5.1 MB        the same with supplies
``netlist/cnp.physical.pg.v``           14.3 MB       every cell, with supplies
``spef/cnp_<corner>.spef``              34.2 MB       OpenRCX, the kit's rules, C scaled by 1.12, 1 and 0.88
``sdc/cnp_<mode>.sdc``                  87 to 90 kB   ``write_sdc`` in each mode's slow session
``reports/timing_<mode>_<corner>.rpt``  95 to 108 kB  ``flow/handoff_timing.tcl``
``scan/scan_chains.txt``                211 kB        the stitcher's chain order
``placement/``                          33 kB         the lane register scripts and list
======================================  ============  ======================================================

The nominal extraction is byte for byte the sign-off command's typical SPEF apart from its
date line, which was checked with ``diff`` on the closure database. The physical cells are
``sg13g2_fill_1``, ``sg13g2_fill_2`` and ``sg13g2_antennanp``.

``write_abstract_lef`` alone gave one obstruction box per layer that covered the pins and
stopped at y = 888.93 um, 6.93 um short of the die. ``flow/abstract_lef.py`` replaces it
with the die minus each pin and its spacing on that pin's layer: 1 box on Metal1, Metal4
and Metal5, 32 on Metal2, 93 on Metal3 and 71 on TopMetal1, and none on TopMetal2. OpenROAD
reads the LEF after the technology LEF with no warning.

``write_timing_model`` gave the supplies as plain input pins with no capacitance, and an
area line without its semicolon (1,492,795.75 um2). ``flow/liberty_supplies.py`` turns the
supplies into ``pg_pin`` groups with a ``voltage_map``, as in the kit's macro views, and
sets the area to the die's 1,586,747.232 um2. OpenROAD and Yosys read the three files with
no warning.

Timing against sign-off
-----------------------

``flow/handoff_summary.py`` checks that the sign-off report lists the same database
(sha256) and compares the figures of each mode at the slow and fast corners:

::

    mode     corner check             hand-off  sign-off
    func     slow   setup                0.588     0.588  agrees
    func     slow   clk arrival          2.579     2.579  agrees
    func     fast   hold                 0.029     0.029  agrees
    func     fast   ring_clk arrival     0.613     0.613  agrees
    shift    slow   setup                2.787     2.787  agrees
    capture  fast   hold                 0.029     0.029  agrees
    handoff summary: PASS 0 disagreements or missing figures

All 20 figures agree to the printed picosecond, against a tolerance of 5 ps. On the closure
build, run with the sign-off report of the first ECO's database, the summary stopped with
"judged another database", and with one hold slack of a copied report changed to 0.045 ns
it failed that figure.

The reports give the slack of each port group as well. In ``func`` at the slow corner:

==============  ==========  =========
Group           Setup (ns)  Hold (ns)
==============  ==========  =========
``clk``         0.588       0.196
``ring_clk``    33.713      0.520
``adc_in``      2.743       0.505
``stream_in``   1.207       0.325
``ring_in``     15.259      1.179
``scan_in``     3.879       0.364
``reset_in``    6.965       none
``dac_out``     3.203       0.407
``stream_out``  2.827       0.400
``ring_out``    17.457      0.540
``scan_out``    4.193       0.711
==============  ==========  =========

On the sign-off parasitics the late arrivals of ``clk`` at its 3,308 registers in ``func``
spread by 0.369 ns at the slow corner (2.565 to 2.934 ns) and 0.206 ns at the fast corner.
``scripts/check_tree.py`` reads 0.343 ns at the slow corner from ``make report-tree``,
which extracts with the flow's rules and no C scaling. The 0.35 ns target is defined on
that report, so it passes there and would miss by 19 ps on the sign-off parasitics.

View check
----------

``scripts/check_views.py`` passed 17 of 17 checks on the views. ``make
check-views-fault`` built five bad copies, and the check failed each:

==================================  ==================================================
Bad copy                            Failing checks (of 17)
==================================  ==================================================
LEF pin ``test_mode`` removed       1: test_mode missing from the LEF
``scan_en`` an output in the        2: scan_en is output in the typical Liberty,
typical Liberty                     input in the netlist
``adc_data`` [12:0] in the netlist  5: adc_data is [13:0] in the LEF, [12:0] in the
                                    netlist (and in each Liberty and cnp.pg.v)
LEF ``SIZE`` 0.48 um wider          2: SIZE width 1771.68 um, DIEAREA width 1771.2 um,
                                    and 75 pins off the die edge
``VDD`` a plain pin in the slow     4: pin(VDD) has no direction, so the file is
Liberty                             unreadable and the checks that need it fail
==================================  ==================================================

Register placement
------------------

``make place-lane-registers`` placed the 512 listed registers on the floorplan database of
the release build (``lane registers: 512 placed in their slots and held``). The largest move
read 2,299 um, because the registers of an unplaced database stand at the origin. ``make
lane-registers-unknown`` renamed the first S1 register of lane 0 in a copy of the list, and
the script stopped:

::

    lane registers: 511 listed registers found
    lane registers: not in the database: u_lane0.s1_wrod\[0\]$_DFF_P_
    [ERROR FLW-0921] 1 listed lane registers are not in the database

Not run
-------

No chip-level timing run used the Liberty views, so the hold that they ask at the inputs
(counted from the ``clk`` port) was not tried against a chip's tree. The Liberty views
cover ``func`` only. The LVS netlist was not compared with the GDS by this project's own
run, only by the sign-off command's LVS of the same database.
