Sistrum-CNP integration notes
=============================

Sistrum-CNP (top module ``cnp``) is the carrier and nulling processor of the
bolometer readout chip. It is a flat digital block in IHP SG13G2 with eight
64x64 single-port SRAM macros, and it runs at 133.3 MHz on ``clk`` with its
configuration ring on ``ring_clk``. The die is 1,771.20 x 895.86 um around a
core of 1,761.60 x 880.74 um. Signals route on Metal1 to Metal5, the supply
pins are vertical TopMetal1 straps, and TopMetal2 is left to the chip. The
block is signed off as **release 1.6** (commit ``eb3650d``, ``SIGNOFF PASS`` and every
project check, ``runs/release-1.6.rst``): the folded sources with the ring node's copy of
the control register mended, on a layout of its own, and these notes describe that release
unless they name another release or run. Release 1.3 (commit ``b8f173b``) is signed off
too; releases 1.4 (``a68644b``) and 1.5 (``0443e4e``) were not, for their register clock
spread. Releases 1.3 and 1.4 read the old CONTROL value back after a ring reset during a
CONTROL write that the core took, until the next CONTROL write or core reset; releases 1.5
and 1.6 return the value that the core runs on. What the sign-off does not cover is listed
under open items below. The function, the registers and the ring protocol are in the
specification and the interface description.

Views
-----

``make handoff`` builds the views from the ECO's final database into
``build/handoff/``. It runs after ``make signoff`` and stops when there is no
sign-off report of that database. The folder is not committed, so you receive it
from a named run. The views of releases 1.2 and 1.3 are rebuilt at commit ``b8f173b``
(see Release 1.3 change).

Release 1.6 views: ``make signoff`` and then ``make handoff`` at ``eb3650d`` on an empty
build folder give the same files, from release 1.6's own layout. Its pins, outline and
supply straps are those of the frozen floorplan; its cells, spare islands (73, planned
from its placement; names in the build's ``spare_plan.tsv``), wires, Liberty and SPEF are
its own. ``make handoff`` on the release run's database (a clean clone at ``eb3650d``) wrote
them; its summary agreed with that run's sign-off report on every figure (``func`` slow
setup 0.532 ns, fast hold 0.035 ns), and the view check passed 39 of 39. The views of
releases 1.4 and 1.5 are built the same way at ``a68644b`` and ``0443e4e``.

======================================  ==============================================================
File                                    Content
======================================  ==============================================================
``cnp.gds``                             layout with filler cells, without metal fill
``cnp.def``                             DEF of the same database
``lef/cnp.lef``                         abstract, ``CLASS BLOCK``, ``SIZE 1771.2 BY 895.86``
``lib/cnp_func_<corner>.lib``           timing model of the ``func`` mode at each corner
``lib/cnp_shift_<corner>.lib``          the same for ``shift``
``lib/cnp_capture_<corner>.lib``        the same for ``capture``
``netlist/cnp.v``                       routed netlist without physical cells and without supplies
``netlist/cnp.pg.v``                    the same with ``VDD`` and ``VSS``
``netlist/cnp.physical.pg.v``           every cell, fill and antenna diodes included, with supplies,
                                        for LVS at chip level
``spef/cnp_<corner>.spef``              parasitics of each corner (see below)
``sdc/cnp_func.sdc``                    constraints of the ``func`` mode, written by OpenSTA
``sdc/cnp_shift.sdc``                   the same for ``shift``
``sdc/cnp_capture.sdc``                 the same for ``capture``
``reports/timing_<mode>_<corner>.rpt``  timing of every mode at the slow and fast corners
``reports/summary.rpt``                 those figures against the sign-off command's, 5 ps tolerance
``scan/scan_chains.txt``                chain, position, instance and cell of every scan flip-flop
``placement/``                          the lane register placement scripts and their list
======================================  ==============================================================

The parasitics are extracted with OpenRCX from the kit's ``IHP_rcx_patterns.rules``
and the cut resistances of the technology LEF. The slow SPEF scales C by 1.12 and
the fast SPEF by 0.88 in its ``C_UNIT``, as the sign-off command's parasitics do,
so read each SPEF with its own corner.

The SDC files are written by ``write_sdc`` from ``constraints/cnp.sdc`` in each
mode, with the routed clock tree in place.

The Liberty files cover ``func``, ``shift`` and ``capture``, each at the corners
``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``, and the library in
each file is named as the file (for example ``cnp_shift_slow_1p08V_125C``). Each
file is written by ``write_timing_model`` in a session of its own, from its mode's
constraints with ``set_driving_cell`` removed, because the model would otherwise
count that driver into every arc. Each clock pin carries its period in that mode as
``min_period``, so your STA reports a faster clock as a minimum period violation.

A Liberty file cannot hold a case analysis. Each view was written with ``test_mode``
and ``scan_en`` held at the values in the table of test modes below, so neither pin
has an arc, and the library ``comment`` names the values. Use the view of the mode
that you time, and hold the same pins with ``set_case_analysis`` in your SDC. In
``shift`` and ``capture``, ``ring_clk`` is no clock and the ring ports are timed
against ``clk``.

``make handoff`` ends with ``scripts/check_views.py``. It compares the ports of the
LEF, the netlists and the nine Liberty files, the supplies of the netlists and the
Liberty files, and the Liberty area with the LEF size. For each mode it checks the
clocks, their periods and the held pins in the written SDC and in the three Liberty
files against the table of test modes.

The LEF abstract obstructs Metal1 to Metal5 over the whole die except each signal
pin and its spacing, and TopMetal1 except the supply pins and their spacing. It
has nothing on TopMetal2.

Pins
----

Every signal pin is one rectangle at the die edge, 0.72 um deep. The pins on the
east and west edges are Metal3, 0.20 um wide, at a pitch of 0.84 um or more. The
pins on the south edge are Metal2, 0.20 um wide, at a pitch of 0.96 um or more.
There is no pin on the north edge. Positions are pin centres in um from the die
origin, y on the east and west edges and x on the south edge. They come from the
LEF of the hand-off run recorded in ``runs/handoff.rst``, and the LEF that you
receive is the reference. The placer chose the order within each edge, so a bus is
not in bit order.

West edge (region y 387.93 to 507.93 in ``flow/pins.tcl``, midway between the lanes):

===================  =====  =========  ======  ==================
Port                 Width  Direction  Layer   Position y (um)
===================  =====  =========  ======  ==================
``adc_strobe``       1      in         Metal3  496.02
``adc_data``         14     in         Metal3  496.86 to 507.78
===================  =====  =========  ======  ==================

From south to north the order is ``adc_strobe`` and then ``adc_data`` bits 0, 11,
10, 7, 4, 1, 6, 9, 13, 5, 3, 8, 12, 2.

East edge (region y 165.86 to 730.01, beside the comb and the stream FIFO):

===================  =====  =========  ======  ==================
Port                 Width  Direction  Layer   Position y (um)
===================  =====  =========  ======  ==================
``dac_carrier``      16     out        Metal3  526.26 to 563.22
``dac_nuller``       16     out        Metal3  527.10 to 562.38
``dac_strobe``       1      out        Metal3  527.94
``m_axis_tdata``     40     out        Metal3  284.34 to 573.30
``m_axis_tvalid``    1      out        Metal3  564.90
``m_axis_tready``    1      in         Metal3  565.74
===================  =====  =========  ======  ==================

The DAC pins and 10 of the stream data pins share y 526.26 to 573.30. The other
30 stream data bits lie between 284.34 and 455.70.

South edge, under the gap between the macro columns (region x 819.52 to 849.60)
and under the east strip (region x 1644.08 to 1756.40):

===================  =====  =========  ======  ====================
Port                 Width  Direction  Layer   Position x (um)
===================  =====  =========  ======  ====================
``scan_out``         8      out        Metal2  820.32 to 827.04
``clk``              1      in         Metal2  828.00
``scan_en``          1      in         Metal2  828.96
``scan_in``          8      in         Metal2  829.92 to 836.64
``ring_clk``         1      in         Metal2  846.24
``test_mode``        1      in         Metal2  847.20
``rst_n``            1      in         Metal2  848.16
``ring_rst_n``       1      in         Metal2  849.12
``ring_out``         4      out        Metal2  1,644.96 to 1,650.72
``ring_in``          4      in         Metal2  1,645.92 to 1,651.68
===================  =====  =========  ======  ====================

From west to east, ``scan_out`` runs in bit order 3, 7, 4, 6, 2, 5, 1, 0, and
``scan_in`` in bit order 0 to 7. The ring pins alternate as ``ring_out[2]``,
``ring_in[3]``, ``ring_in[1]``, ``ring_out[3]``, ``ring_in[2]``, ``ring_out[0]``,
``ring_out[1]``, ``ring_in[0]``.

The supply pins are described under power.

Port timing
-----------

Every port budget counts from the mean clock arrival at the block's own
registers. ``constraints/cnp.sdc`` takes that arrival from the installed sign-off
procedure ``at_mean_arrival``, which names the register whose clock arrival lies
nearest the mean in every corner. The written SDC therefore carries
``-reference_pin`` on every port delay, and the budget's zero moves with the
clock arrival at that pin in whichever corner you time. An input budget is the
time that the chip takes from that clock edge to the block's pin, and an output
budget is the time that the chip takes from the block's pin to its own capture,
setup included. A minimum of 0 means that an input must not change before that
edge, and that the outputs were timed to change no earlier than it. The Liberty
files give the clock insertion delay of each clock of their mode as
``min_clock_tree_path`` and ``max_clock_tree_path``.

The ``func`` budgets are the specification's limits (``signoff/cnp.limits.toml``).
``signoff/cnp.toml`` adds the same budgets for ``shift`` and ``capture``, and the
budgets of the scan ports, which are a fifth of the core period.

===================================  =======  ==================  ========  ========  ===========================
Ports                                Kind     Clock               Max (ns)  Min (ns)  Modes
===================================  =======  ==================  ========  ========  ===========================
``adc_data``, ``adc_strobe``         input    ``clk``             3.0       0.0       every mode
``m_axis_tready``                    input    ``clk``             3.75      0.0       every mode
``dac_*`` (words and strobe)         output   ``clk``             3.4       0.0       every mode
``m_axis_tdata``, ``m_axis_tvalid``  output   ``clk``             3.75      0.0       every mode
``ring_in``                          input    ``ring_clk``        20.0      0.0       every mode (``clk`` in
                                                                                      ``shift`` and ``capture``)
``ring_out``                         output   ``ring_clk``        20.0      0.0       every mode (``clk`` in
                                                                                      ``shift`` and ``capture``)
``scan_in``                          input    ``clk``             1.5       0.0       ``func``
``scan_out``                         output   ``clk``             1.5       0.0       ``func``
``scan_in``                          input    ``clk``             10.0      0.0       ``shift``, ``capture``
``scan_out``                         output   ``clk``             10.0      0.0       ``shift``, ``capture``
===================================  =======  ==================  ========  ========  ===========================

With 0.225 ns of setup uncertainty on ``clk``, the ADC inputs leave 4.3 ns of the
7.5 ns cycle inside the block and the DAC outputs 3.9 ns, as the specification
derives them.

The resets are timed from their pins with ``set_max_delay 7.5 -ignore_clock_latency``
and no hold, because they are released through synchronizers (bypassed to the pin
in test mode). ``scan_en`` and ``test_mode`` are held constant in each mode by
``set_case_analysis``. The two clocks are asynchronous. Every path between them is
bounded to 7.5 ns without clock latency and has no hold check, and you should keep
these exceptions when you merge the SDC into the chip's constraints.

Clock arrival and results of the hand-off run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures below are from the hand-off run of release 1.2 (``runs/release-1.2.rst``), read
from ``reports/timing_<mode>_<corner>.rpt`` (sections "Clock latency at each clock
port" and "Clock arrival at register clock pins"). The mean register arrival is the
clock latency that your tree must account for at each clock port. The spread is that of the late arrival at the
register clock pins, clock gates and macros aside.

.. list-table::
   :header-rows: 1
   :widths: 10 10 40 10 10 10 10

   * - Clock
     - Mode
     - Reference pin in the written SDC
     - Mean arrival, slow (ns)
     - Mean arrival, fast (ns)
     - Spread, slow (ns)
     - Spread, fast (ns)
   * - ``clk``
     - ``func``
     - ``u_comb.dac_nuller[9]$_DFF_PN0_/CLK``
     - 2.351
     - 0.982
     - 0.283
     - 0.117
   * - ``ring_clk``
     - ``func``
     - ``u_ring.request_data[7]$_DFF_P_/CLK``
     - 1.367
     - 0.556
     - 0.165
     - 0.065
   * - ``clk``
     - ``shift``
     - ``u_lane1.wb_word[18]$_DFF_P_/CLK``
     - 2.351
     - 0.982
     - 0.283
     - 0.117
   * - ``clk``
     - ``capture``
     - ``u_lane1.wb_word[18]$_DFF_P_/CLK``
     - 2.351
     - 0.982
     - 0.283
     - 0.117

Worst slack of the same run, per mode and corner, and per port group in ``func``:

===========  ======  ==========  =========
Mode         Corner  Setup (ns)  Hold (ns)
===========  ======  ==========  =========
``func``     slow    0.613       0.182
``func``     fast    2.541       0.025
``shift``    slow    2.618       0.182
``shift``    fast    5.641       0.045
``capture``  slow    2.618       0.182
``capture``  fast    5.641       0.045
===========  ======  ==========  =========

==============  ==========  =========  ==========  =========
``func`` group  Setup,      Hold,      Setup,      Hold,
                slow (ns)   slow (ns)  fast (ns)   fast (ns)
==============  ==========  =========  ==========  =========
``adc_in``      2.369       0.449      3.490       0.112
``stream_in``   0.946       0.383      2.541       0.110
``ring_in``     15.616      0.704      17.623      0.059
``scan_in``     3.957       0.344      5.072       0.064
``reset_in``    6.961       none       7.293       none
``dac_out``     3.148       0.399      3.588       0.134
``stream_out``  2.863       0.352      3.257       0.129
``ring_out``    17.733      0.507      18.406      0.025
``scan_out``    4.078       0.817      5.089       0.275
==============  ==========  =========  ==========  =========

Drivers and loads
-----------------

The block was timed and checked with the drivers and loads below, from
``constraints/cnp.sdc`` and the ``[[timing.port]]`` entries of ``signoff/cnp.toml``.
With another driver or load, time the ports again at chip level with the netlist
and the SPEF.

==================================  =================================================
Ports                               Assumed
==================================  =================================================
every input, the clocks included    driven by ``sg13g2_buf_4`` (pin ``X``)
every output except ``ring_out``    10 fF
``ring_out``                        20 fF
==================================  =================================================

The largest input pin capacitances in the slow ``func`` Liberty of the release 1.2
hand-off run are ``scan_en`` 205 fF (the root of its buffer tree), ``ring_clk`` 65 fF,
``clk`` 23 fF, ``rst_n`` and ``ring_rst_n`` 22 fF each and ``test_mode`` 22 fF. Every
other input is at most 16 fF.

Clocks, resets and test
-----------------------

Clocks
~~~~~~

==============  ==========================  =================================================
Clock           Period                      Use
==============  ==========================  =================================================
``clk``         7.5 ns (133.3 MHz)          core, in ``func``
``clk``         50 ns                       scan shift and capture
``ring_clk``    40 ns or longer             ring node, in ``func`` only
==============  ==========================  =================================================

``clk`` and ``ring_clk`` are asynchronous to each other. ``clk`` has 0.225 ns of
setup and 0.05 ns of hold uncertainty, and ``ring_clk`` 1.2 ns and 0.267 ns. Both are
propagated in the written SDC.

In test mode (``test_mode`` = 1) the test clock mux passes ``clk`` to the ring
domain, so ``ring_clk`` times nothing in ``shift`` and ``capture`` and is not defined
in their SDC.

Resets
~~~~~~

``rst_n`` resets the core and ``ring_rst_n`` the ring node. Both are active low,
asserted asynchronously and released through a two-stage synchronizer of their own
clock. Either reset also clears both sides of the write handshake between the
domains.

- Hold either reset low for at least 8 ``ring_clk`` periods (320 ns). This covers
  the release in the other domain's synchronizer, which takes two ``ring_clk`` edges
  or four ``clk`` edges.
- The specification sets no order between the two resets. A ring write that arrives
  while the core is in reset or clearing is refused and sets ``write_refused``.
- After ``rst_n`` rises, the core clears the channel words of all eight macros and
  accepts no ADC strobe and no configuration write until this ends, at most 24
  ``clk`` cycles later. Until then the DAC words, ``dac_strobe`` and
  ``m_axis_tvalid`` are 0.
- While ``ring_rst_n`` is low, ``ring_out`` is 0 and the core keeps running on its
  last configuration. After its release the node holds ``ring_out`` at idle until it
  has seen 14 idle nibbles in a row at ``ring_in``, counted from the third rising edge
  of ``ring_clk`` after the release, so keep ``ring_in`` idle for the first 16 rising
  edges of ``ring_clk`` after the release.

In ``shift`` and ``capture`` every reset synchronizer is bypassed to its pin, so a
reset acts at once. Hold both resets high during shift.

Test modes
~~~~~~~~~~

===========  ===============  ==============  ============  ===========================
Mode         ``test_mode``    ``scan_en``     ``clk``       Ring domain clock
===========  ===============  ==============  ============  ===========================
``func``     0                0               7.5 ns        ``ring_clk``
``shift``    1                1               50 ns         ``clk`` through the mux
``capture``  1                0               50 ns         ``clk`` through the mux
===========  ===============  ==============  ============  ===========================

``scan_en`` and ``test_mode`` must be 0 in functional operation. In ``shift`` every
clock gate is opened by ``scan_en``. In ``capture`` both domains run on ``clk``, so
the paths from the ring domain's held address and data into the core are timed in
that mode, setup and hold.

Scan
~~~~

Every flip-flop is a scan flip-flop (``sg13g2_sdfrbpq_1``). The flow stitches them
by location into eight chains from ``scan_in[i]`` to ``scan_out[i]``, each port
buffered at its pin. The 61 spare flip-flops are on no chain; their scan enable and
scan data are tied low.

==================================  ===================================================
Item                                Value
==================================  ===================================================
chains                              8
flip-flops per chain                428 or 429 (four chains of each in the hand-off
                                    run's database)
shift                               ``clk`` at 50 ns (20 MHz), ``test_mode`` and
                                    ``scan_en`` high, both resets high
shift latency                       a chain's output follows its input by its number
                                    of flip-flops, in cycles, uninverted
chain ends                          every chain starts and ends on a core register
ring domain                         its 121 flip-flops form one segment inside one
                                    chain
lockup latch                        one ``sg13g2_dllrq_1`` (``scan_lockup_*``), open
                                    while ``clk`` is low, where that chain enters the
                                    ring domain (``scan_lockup_4_240`` in the hand-off
                                    run's database)
``scan_en``                         balanced buffer tree, fanout 8 at most, 513
                                    buffers, worst arrival 2.684 ns and slew 0.476 ns
                                    at the slow corner (release 1.2 run)
==================================  ===================================================

The way back from the ring domain into the core has no lockup latch. Its hold rests
on the flow's hold repair and on the sign-off command's ``shift`` mode, which passed.
The chain lengths and the ``scan_en`` figures are those of the release run (status
table of ``README.md``), in which ``scripts/scan_shift.sh`` passed every chain on the
final netlist. The stitch itself is described in ``runs/scan-chains.rst``.

The stitcher writes the chain order to ``scan_chains.txt``, which the views carry as
``scan/scan_chains.txt``: one line for each flip-flop with its chain, its position from
``scan_in`` and its instance. The ECO adds buffers but changes no chain.

ADC to DAC
----------

Drive ``adc_strobe`` high for one ``clk`` cycle per sample, with the sample on
``adc_data`` in the same cycle. A strobe is accepted when it comes exactly 32 cycles
after the previous accepted one, or 39 cycles or more after it. Any other strobe is
ignored and sets ``strobe_error``.

``dac_carrier`` and ``dac_nuller`` change 42 ``clk`` cycles after the edge at which
an accepted ``adc_strobe`` is sampled, and ``dac_strobe`` is high in exactly that
cycle. The words then hold until the next frame's words. The latency is the same in
every frame, one cycle under the specification's limit of 43, and it measured 42
with a spread of 0 in all 12 bench runs of the release run. Words and strobe leave
flip-flops on ``clk`` with the same 3.4 ns output budget, so capture them together
at the next rising edge of ``clk``.

Power
-----

The supply pins are vertical TopMetal1 straps, 2.20 um wide, built by
``flow/pdn.tcl`` at a pitch of 75.60 um for each supply.

==========  ======================================  ==================  ================
Supply      Full-height straps, x centres (um)      y (um)              Count
==========  ======================================  ==================  ================
``VSS``     18.40 + 75.60 k, k = 0 to 23            7.34 to 888.52      24
``VDD``     56.20 + 75.60 k, k = 0 to 22            7.34 to 888.52      23
==========  ======================================  ==================  ================

A few straps reach 0.41 um further (``VSS`` down to 6.93, ``VDD`` up to 888.93).
Three shorter columns of pin pieces stand at the heights of the macro rows, ``VDD``
at x 10.58 and 838.22 and ``VSS`` at x 833.66. Each has three pieces, at rows D (y
about 7 to 84), B and C (about 370 to 526) and A (about 812 to 889).

TopMetal2 straps
~~~~~~~~~~~~~~~~

The chip must supply the block from TopMetal2 straps that run east-west over it
(``scripts/power_sources.tcl``):

==========  ============  =================================  ==========================
Supply      Pitch (um)    Strap centres y (um)               Feed points
==========  ============  =================================  ==========================
``VDD``     75.60         18.90 + 75.60 n, 18.90 to 850.50   284
``VSS``     75.60         56.70 + 75.60 n, 56.70 to 888.30   293
==========  ============  =================================  ==========================

A feed point is where such a strap crosses a TopMetal1 supply pin, 12 on each
full-height pin and the rest on the pieces. The counts are those of
``signoff/cnp.power.toml``. The static IR figure assumed a source at
every feed point and nothing about the strap itself, so no strap width is assumed.
Two rules bound the width you choose:

- VDD and VSS straps stand 37.80 um apart, centre to centre. The kit's rule TM2.bR
  asks for 5 um between TopMetal2 lines where one is wider than 5 um and they run
  side by side for more than 50 um. Straps of equal width therefore stay at 32.8 um
  or less.
- The ``VSS`` strap at y 888.30 crosses the ``VSS`` pins 0.22 um below their north
  end (888.52), and the one at y 812.70 crosses the ``VSS`` piece at x 833.66
  0.22 um above its south end (812.48). A TopVia2 is 0.9 um with 0.5 um of
  TopMetal1 enclosure (TV2.a, TV2.c), so there its centre must move 0.73 um into
  the pin. With 0.5 um of TopMetal2 enclosure (TV2.d) those two straps then need to
  be at least 3.36 um wide there. The IR figure counted these 26 feed points.

Drop and current
~~~~~~~~~~~~~~~~

Figures of the release 1.2 run, from the sign-off command's IR and power checks at the
typical corner with the bench run ``workload``:

=======================  ===============================================
Figure                   Value
=======================  ===============================================
power                    20.95 mW at 1.2 V, about 17.5 mA
static IR drop, VDD      0.052% (0.63 mV)
static IR drop, VSS      0.085% (1.02 mV)
limit, each rail         2%
=======================  ===============================================

Of the 2% on each rail, the block uses the share above, from the feed points to its
cells. The chip's own grid gets the rest up to the feed points, 1.948% on VDD and
1.915% on VSS.

TopMetal2
---------

The block draws nothing on TopMetal2. ``scripts/check_top_metal2.py`` found no
shape on it in the GDS of the release run, and the LEF has no obstruction on it, so
you can route TopMetal2 anywhere over the block. Its density (TM2.c, TM2.d) is
judged at chip level, because the block adds none.

Fill and density
----------------

The GDS holds filler cells in every free row site, but no metal or active fill. The
kit's density rules are therefore the chip's, and you fill the block with the rest
of the die. The sign-off timing, IR drop and the hand-off SPEF were made without
fill, so fill adds coupling capacitance that none of them counts. The worst setup
slack at the slow corner is +0.613 ns and the worst hold slack +0.025 ns, so time
the chip with its fill extracted, or keep fill at the spacing that your fill rules
give for timing-critical blocks.

Spare cells and metal fixes
---------------------------

From release 1.2 the block carries 61 islands of spare cells, so that a change of
function after the base layers are on masks can be made in metal and vias alone. The
specification's spare cell section gives the plan: every island holds one scan
flip-flop with reset (``sg13g2_sdfrbpq_1``), two ``sg13g2_nand2_1``, two
``sg13g2_nor2_1``, two ``sg13g2_inv_2``, an ``sg13g2_xnor2_1``, an ``sg13g2_mux2_1``,
an ``sg13g2_a21oi_1``, an ``sg13g2_o21ai_1`` and an ``sg13g2_buf_8``, with four
``sg13g2_tielo`` and one ``sg13g2_tiehi``. Every register lies within 100 um of a
complete island. Cells are named ``spare_<island>_<kind>_<n>``, so a change can name
its pins directly (``spare_c0s03_inv_1/A``). ``flow/spare_plan.tsv`` lists each
island's point, and ``scripts/check_spares.tcl`` lists where each island's cells
stand in a database.

To make a fix in metal:

1. Choose cells from the islands nearest to the logic that changes, in both lanes if
   the change is in a lane stage. Island ``c0`` serves lane 0's channel and ``c1``
   lane 1's.
2. Write the change as connections to the spares' pins and a list of the existing pins
   that move to new nets, in the format of ``flow/rehearsal_change.tsv``.
3. Run the metal-only stage on the released routed database, as the rehearsal variant
   does (``make rehearsal``, ``flow/metal_eco.tcl``). It frees each named input from its
   tie net, connects it, routes only the touched nets again and writes the GDS. It
   stops if a cell would be added, moved or resized.
4. Sign it off with a configuration of its own whose ``[frozen]`` section starts from
   the released database and keeps the base layers, the pins and the outline
   (``signoff/cnp-rehearsal.toml``), and time the chip again with the new views.

Release 1.3's change is a worked example of the whole path, from the feasibility record
to the released views (``eco/clip`` and the change's run records). Its make stage
(``flow/clip.mk``) and sign-off configuration (``signoff/cnp-clip.toml``) are in the tree
of commit ``b8f173b``.

A spare flip-flop is already clocked by the core clock's tree, so a fix adds no load
to a clock net. For a load enable, put the island's mux in front of ``D`` with ``Q``
fed back. For a reset, free ``RESET_B`` from its tie and wire it to a net of the core
reset's buffer tree with fewer than 8 loads. The spares are on no scan chain, so a
fix's new logic is not tested by scan and must be covered by a functional test.

Release 1.3 change
------------------

Release 1.3 changed one function in metal and vias alone. Bit 39 of a stream beat, which
reported only integrator saturation, also reports that the dump's nulling update clipped
nuller I or Q (specification, stream and release 1.3 change). This is the block's
function from release 1.3 on, and the RTL, model and testbench now carry it. A downstream
consumer that treated bit 39 as integrator overflow alone must read it as either cause.
The bit still belongs to its own beat, and the sticky integrator flags and the frame bit
are unchanged.

The change uses 17 spare cells in four islands and adds, removes, resizes or moves no
cell. It changes Metal1 to Metal5 and Via1 to Via4. A per-layer comparison of the release
1.2 and release 1.3 GDS files (``scripts/gds_layer_diff.py``) gives the shapes of each
mask that changes:

===============  ==============  ================
Layer            Shapes added    Shapes removed
===============  ==============  ================
Metal1           25              11
Via1             25              11
Metal2           356             267
Via2             127             80
Metal3           274             156
Via3             22              2
Metal4           43              6
Via4             6               2
Metal5           13              3
===============  ==============  ================

The Metal1 and Via1 shapes are pin access and local shapes, which the router draws on
Metal1 although Metal2 is its lowest routing layer. Every base layer (Activ, GatPoly,
Cont, NWell, pSD and the others), every pin and text layer, and TopVia1 to TopMetal2 are
unchanged.

Releases 1.2 and 1.3 are rebuilt at their release commit, as releases 1.1 and 1.0.1 are.
Check out commit ``b8f173b`` and run ``make signoff``, which rebuilds release 1.2 byte for
byte, applies the change and signs off both. At that commit ``make handoff`` then writes
release 1.2's views and ``make handoff-clip`` release 1.3's into ``build/handoff-clip``.
Release 1.3's LEF is equal to release 1.2's, so the chip's floorplan and pin access need
no change. Take the release 1.3 Liberty files, netlist, SPEF and GDS in place of release
1.2's, and time the chip again: the flag registers' setup slack falls from +3.0 to
+0.53 ns and the worst setup slack of the block from +0.613 to +0.526 ns, while hold and
power are unchanged.

Open items
----------

The sign-off passed, and every project check. The items below lie outside them, were
measured apart from them, or passed with little margin.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Item
     - Figure
     - Source
   * - Macro lead
     - 0.892 to 0.927 ns for the eight macros at the slow corner, within 0.035 ns of
       each other, against 0.8 to 1.0 ns. Every macro pin meets setup and hold at
       sign-off.
     - release 1.2 run, ``make report-tree``
   * - Hold
     - +0.025 ns worst at the fast corner (``func``).
     - release 1.2 run
   * - Spare cells
     - The 61 spare flip-flops are on no scan chain, and the project's scan shift check
       is open for that reason. A fix's new logic is not tested by scan.
     - ``runs/spares.rst``
   * - Density and fill
     - The kit's main and extra DRC rules (862 rules) found no marker on the release 1.2
       GDS, but the density rules were not run, because the GDS has no metal fill.
       The chip fills the block and meets density.
     - ``runs/drc-full.rst``
   * - Surviving mutants
     - 112 (a stuck bit of lane 0's slot count) of the default draw, 30 of 30 and 19
       of 20 killed, and 12, 107 and 110 of the ``--seed 2`` draw, 29 of 30 and 18 of
       20 killed. Each is argued unobservable at the ports, with no proof run.
     - test plan
   * - Scan return from the ring domain
     - no lockup latch. Its hold rests on the flow's repair and on the sign-off's
       ``shift`` mode.
     - release run
   * - Liberty modes
     - One view per mode and corner. ``test_mode`` and ``scan_en`` are held only by
       the choice of view and your own case analysis, because Liberty has no place
       for a case analysis. No chip-level run has used the ``shift`` or ``capture`` views.
     - hand-off views
   * - Liberty hold at the inputs
     - The Liberty counts hold from the edge at the ``clk`` port. At the slow corner
       it asks ``adc_data`` to hold 1.33 to 1.39 ns, ``adc_strobe`` 1.49 to 1.55 ns,
       ``m_axis_tready`` 1.54 to 1.64 ns and ``scan_in`` 0.86 to 1.66 ns after that
       edge (0.41 to 0.75 ns at the fast corner), in the release 1.2 views. A chip tree that balances its
       launching registers with the block's registers should meet this, as the
       block's SDC assumes, but the case was not timed at chip level.
     - hand-off run's Liberty
   * - Liberty form
     - Setup and hold are scalar, written without a driving cell, so they do not
       follow the input slew.
     - hand-off run's Liberty
   * - Output loads
     - Slew and load at the ports were checked with 10 fF (20 fF on ``ring_out``)
       only.
     - ``signoff/cnp.toml``
   * - Repair margin
     - The flow's estimates read some long coupled nets of an earlier database up to
       0.46 ns optimistic against sign-off, the 200 worst endpoints of release 1.1 up to
       0.32 ns and those of release 1.2 up to 0.17 ns. Release 1.2 was built with
       0.32 ns.
     - ``runs/correlation.rst``
   * - Nets between the lane channels
     - 125 nets join the two lane channels on the placed database of f26db99, most of them
       register to register.
     - ``runs/lane-boundaries.rst``
   * - Port and test budgets
     - The locked limits give no driver or load and no budgets for the scan ports
       or the test modes. ``signoff/cnp.toml`` adds them from the specification.
     - ``signoff/cnp.toml``

Lane register placement
-----------------------

The S1 read word and the write-back word registers of each lane (512 in all, 2
lanes x 2 stages x 128 bits) are placed by script under the data pins of their
macros. If you synthesize the block again, for example to insert your own test
logic, regenerate their list and run the script on the new netlist. ``placement/``
holds ``flow/place_lane_registers.tcl``, ``flow/place_lane_registers_alone.tcl``,
``flow/floorplan_plan.tcl``, ``flow/list_lane_registers.tcl`` and the list
``flow/lane_registers.txt``.

Making the list
~~~~~~~~~~~~~~~

``make lane-registers`` runs ``flow/list_lane_registers.tcl`` on the synthesized
database (``SYNTH_ODB``) and writes ``flow/lane_registers.txt``, or the file that
``LANE_REGISTERS`` names. It takes every sequential instance named
``u_lane<L>.s1_word[<n>]`` or ``u_lane<L>.wb_word[<n>]``. Bits 0 to 63 go under the
low macro half and bits 64 to 127 under the high half, at pin bit n modulo 64, the
S1 word under ``A_DOUT`` and the write-back word under ``A_DIN``. Each line reads::

    lane stage half pin register
    0 s1 lo A_DOUT[0] u_lane0.s1_word\[0\]$_DFF_P_

Lines that begin with ``#`` and blank lines are skipped. The script prints the count
of each lane and stage and stops only when nothing matched, so check that each of
the four counts is 128.

Placing the registers
~~~~~~~~~~~~~~~~~~~~~

``flow/place_lane_registers.tcl`` runs in an OpenROAD session on a database that
holds the netlist's instances, the eight macros placed and the rows made. In the
flow it is the first step after global placement. To run it alone on a floorplan
database, use ``flow/place_lane_registers_alone.tcl`` with ``PLACE_ODB`` (and
``PLACED_ODB`` to write the result), or ``make place-lane-registers``.

=====================  ===================================================================
Input                  Use
=====================  ===================================================================
``CNP_FLOW_DIR``       folder that holds ``floorplan_plan.tcl``, which derives the macro
                       rows and the lane centre lines from the core box
``LANE_REGISTERS``     the list above
database               macros ``u_lane<L>.u_bank<B>_<lo|hi>.u_macro`` placed, rows made
=====================  ===================================================================

Each stage takes two rows at its lane's centre line, S1 nearest it and the
write-back word in the next pair. Even bits go in the first row of a pair and odd
bits in the second. Each register goes to the site that centres it under its macro
pin, takes the row's orientation and is marked ``FIRM``, so the legalizer leaves it.
The script ends with the number placed and the largest move.

The script stops with an error, and places nothing more, in these cases:

==========  ====================================================================
Message     Cause
==========  ====================================================================
FLW-0920    not exactly eight channel word macros found
FLW-0921    listed registers are not in the database (the first 20 are printed)
FLW-0922    the list is empty
FLW-0923    a macro has no pin of the listed name
FLW-0924    the two banks of a half disagree on the x of a pin
FLW-0925    no row holds a register's slot
FLW-0926    two registers share a slot
==========  ====================================================================

FLW-0921 is the usual sign of a list made from another netlist, because synthesis
names the registers. Run ``make lane-registers`` on the new netlist and place again.
After placement, ``scripts/check_slots.tcl`` checks that every listed register sits
within 2 um of its slot.
