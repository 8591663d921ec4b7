150 MHz grade: placed read
==========================

This record reads the block at 150 MHz (6.667 ns) on a placed trial of the folded RTL,
before any RTL is changed for speed. The trial is the flow variant ``g150``: the release's
scripts and settings with ``CNP_PERIOD_NS`` at 6.667 ns, its own synthesis, its own
unspared placement (``g150_base``), then the spare islands and the sized clock tree, on the
release floorplan (outline, macro rows, lane register slots, power grid), with scan and
clock gates. It went through placement, clock tree and global route. It is not signed off
and is not part of ``make signoff``.

The runs were made in the project's checkout on the commits from ``d30ae79`` (the flow as
used by the baseline run) onward, and they repeat with::

    make grt FLOW_VARIANT=g150
    make grade-read FLOW_VARIANT=g150 READ_STAGE=3_place    # also 4_cts and 5_1_grt
    make grade-power FLOW_VARIANT=g150
    make image-grade FLOW_VARIANT=g150                     # runs/g150.png
    make bench-g150

What the period changes
-----------------------

``CNP_PERIOD_NS`` sets the synthesis clock (``ABC_CLOCK_PERIOD_IN_PS``, checked against
``clock_period.txt``), the SDC's core period, the reset and crossing bounds of one core
period, and the scan port budget of a fifth of the core period (1.333 ns in ``func``; 10 ns
in ``shift``, whose clock stays at 50 ns). The port budgets of the specification are given
in nanoseconds and do not scale: 3.0 ns at the ADC inputs, 3.4 ns at the DAC outputs,
3.75 ns at the stream ports and 20 ns at the ring ports. The 225 ps and 50 ps uncertainties
and the 5% derates stay. The period is hashed into the synthesis and SDC stamps, so the
variant's stages never share a result with the release's.

Size
----

The release synthesizes with ``ABC_AREA = 1``, whose script maps for area and ignores the
delay target. Synthesized for 6.667 ns, the netlist equals the 7.5 ns one apart from its
source paths: 32,858 cells and 843,355 um2 with the macros. Placement and repair do all
the work for speed.

=======================  ==============================  ==============================
Figure                   Release flow at 7.5 ns          ``g150`` at 6.667 ns
=======================  ==============================  ==============================
Synthesized cells        32,858                          32,858
Synthesized area         843,355 um2                     843,355 um2
Placed, unspared         878,537 um2, 57%                883,555 um2, 57%
After the tree           913,894 um2, 59%                918,896 um2, 59%
Global route             925,127 um2, 60%; 34,740 cells  930,512 um2, 60%; 35,391 cells
Global route overflow    0                               0
Hold buffers (tree)      146                             147
=======================  ==============================  ==============================

The release column is the baseline run's own build of the folded tree (see the README).
The grade fits the frozen outline: 0.6% more cell area than the 7.5 ns build, at the same
60% utilization, and the global route has no overflow.

Timing
------

Each stage was read by ``flow/grade_read.tcl`` at the slow corner alone, with the SDC's
OCV derates and uncertainties, in every mode, and grouped by ``scripts/grade_classes.py``.
Placement uses ideal clocks and placement parasitics, the tree stage propagated clocks and
placement parasitics, and global route propagated clocks and a fresh global route's
parasitics. The flow read release 1.2's worst paths 0.32 ns optimistic against sign-off
(correlation record), so each figure is also given "judged", with 0.32 ns taken off.

=======  ==============================  ==============================  =======================
Stage    ``func`` WNS / TNS / failing     Judged WNS / TNS / failing       ``shift`` and ``capture``
=======  ==============================  ==============================  =======================
Place    +0.202 / 0 / 0                  -0.118 / -5.686 / 102           +2.947
Tree     +0.393 / 0 / 0                  +0.073 / 0 / 0                  +2.913
Route    +0.306 / 0 / 0                  -0.014 / -0.014 / 1             +2.712
=======  ==============================  ==============================  =======================

The 102 judged misses after placement are SRAM reads timed with ideal clocks; the tree's
macro lead (0.839 ns at global route) takes them to +0.86 ns. The same read of the
baseline's global route at 7.5 ns gives +0.451 ns (judged +0.131 ns). The flow repairs to
its 0.32 ns setup margin at both periods, so the 7.5 ns figure says little about spare
slack in the release.

At global route, in ``func`` (levels are the cells between the registers; the wire column
is the share of the data delay spent in interconnect RC, while wire load shows in the
cell delays; for a port, data counts from the clock edge and includes the budget and the
registers' mean clock latency):

.. list-table::
   :header-rows: 1
   :widths: 14 7 7 6 6 6 34 20

   * - Class
     - WNS
     - Judged
     - Levels
     - Wire
     - Skew
     - Worst path
     - Fix it needs
   * - Nulling update
     - +0.306
     - -0.014
     - 32
     - 0.6%
     - +0.05
     - ``u_lane0.u_multiply_i.product`` to ``u_lane0.beat[39]`` (S5 to S6)
     - sizing and placement
   * - Stream port
     - +0.348
     - +0.028
     - 3
     - 0.2%
     - -
     - ``m_axis_tready`` to the head clock gate
     - clock (gate's latency)
   * - Multiplier stages
     - +0.439
     - +0.119
     - 23
     - 1.3%
     - -0.01
     - carrier multiplier, carry-save to product (S5)
     - sizing
   * - Comb accumulator
     - +0.439
     - +0.119
     - 26
     - 0.5%
     - -0.00
     - ``u_lane1.u_sum.carrier_sum`` loop (WB)
     - sizing; RTL for margin
   * - Quarter-wave tables
     - +0.482
     - +0.162
     - 28
     - 0.8%
     - -0.01
     - ``s1_word`` to the table index (S1 to S2)
     - sizing
   * - Other
     - +0.717
     - +0.397
     - 27
     - 0.7%
     - +0.05
     - ``s1_word`` to ``s2_phase`` (S2)
     - none
   * - SRAM read
     - +0.858
     - +0.538
     - 1
     - 0.1%
     - +0.83
     - macro to ``s1_word``, with the lead
     - clock lead, as built
   * - Write-back merge
     - +0.963
     - +0.643
     - 7
     - 2.0%
     - -0.84
     - ``s3_valid`` to the macro write pins
     - none
   * - ADC port
     - +1.417
     - +1.097
     - 2
     - 2.1%
     - -
     - ``adc_strobe`` to ``u_lane0.strobe_in``
     - none
   * - Reset
     - +2.308
     - +1.988
     - 7
     - 3.3%
     - +0.01
     - reset synchronizer to the stream outputs
     - none
   * - DAC port
     - +2.474
     - +2.154
     - 1
     - 0.2%
     - -
     - ``u_comb.dac_carrier`` to ``dac_carrier``
     - none
   * - Scan ports
     - +3.106
     - +2.786
     - 1
     - 4.9%
     - -
     - stream store to ``scan_out``
     - none
   * - Ring crossing
     - +3.994
     - +3.674
     - 5
     - 0.7%
     - +1.15
     - ``u_ring.request_address`` to ``u_config``        n
     - one

In ``shift`` and ``capture`` every path has over 2.7 ns, the worst being the reset paths,
which keep the one-period bound of 6.667 ns.

The tool's lines for the two worst classes (``build/g150/paths.rpt``):

* Nulling update, 0.306 ns: the path leaves ``product[16]`` at 2.933 ns through a
  ``sg13g2_buf_1`` at fanout 4 and 0.59 ns slew (0.625 ns), runs the integrator's
  ripple-carry add (nand2 and nand3 stages, 2.9 ns), and ends in the clip and overflow
  gates ahead of ``beat[39]`` (1.2 ns, with two placement buffers). The scan flip-flop's
  setup is 0.382 ns. The write-back endpoints (``wb_word``) from ``s5_loop_gain`` and the
  products follow within 0.03 ns.
* Stream port, 0.348 ns: ``m_axis_tready`` arrives at 6.293 ns, its 3.75 ns budget counted
  from the registers' mean clock arrival (2.543 ns); three cells bring it to the head clock
  gate's enable at 6.953 ns, while that gate, near the root of the tree, is clocked at
  7.735 ns and needs 0.209 ns of setup.
* Comb accumulator, 0.439 ns: ``carrier_sum[1]`` has 1.176 ns of clock to output under its
  load, and the 21-bit add ripples through nand3 stages.

Power
-----

The power check of the sign-off command simulated the trial's own netlist on the grade's
``workload`` run at 6.667 ns (``+test=workload +period_ns=6.667 +cases=tests/cases_g150``,
``BENCH PASS``) and wrote its switching activity, then stopped for want of routed wires, as
it must on a global route. ``flow/clock_power_estimate.tcl`` read that activity on the
global route at the typical corner (113,644 pins annotated).

The same estimate of the baseline's global route at 7.5 ns, on the baseline's own sign-off
activity, reads 21.944 mW in all and 6.423 mW of clock network, against 21.17 and 5.99 mW
that the sign-off power check gave on the baseline's final layout: the estimate reads 3.7%
high in all and 7.2% high on the clock. The grade's figures are scaled by those ratios. The
estimate groups a cell as clock when a clock reaches one of its outputs, which is close to
the command's grouping but not the same, so the scaled figures are estimates.

===========================  ===========  ===========  ==============  ===================
Figure                       Estimate     Scaled       Per cycle       Goal at 150 MHz
===========================  ===========  ===========  ==============  ===================
Total, typical, workload     23.172 mW    22.35 mW     149.0 pJ        24.75 mW (165 pJ)
Clock network                7.027 mW     6.56 mW      43.7 pJ         7.31 mW (48.75 pJ)
Sequential                   11.583 mW    -            -               -
Other logic                  4.563 mW     -            -               -
===========================  ===========  ===========  ==============  ===================

At 7.5 ns the baseline used 158.8 pJ a cycle in all and 45.0 pJ on the clock, so the
grade's estimate is 6% below the 7.5 ns build's energy per cycle, in all and on the clock,
and both stay under the release goals' energy per cycle. The grade's ``workload`` case is
not the 7.5 ns one (its ring writes fall elsewhere), which accounts for part of the
difference; this was not separated. The tree has 1,969 clock cells against 1,843 in the
baseline's global route.

Bench at 6.667 ns
-----------------

The model and both generators take the period, 7.5 ns by default, and no file of
``tests/cases`` changes at the default. The grade's cases, generated at 6.667 ns into
``tests/cases_g150``, ran in the twelve runs on the folded RTL with ``+period_ns=6.667``:
``signoff run signoff/cnp-g150-bench.toml --only design,bench`` gave design 14 of 14 and
bench 16 of 16, every run ``BENCH PASS`` with a latency of 42 cycles and no spread
(samples every 32.0 cycles and beats every 7.784 cycles in ``workload``). The ``handshake``
run keeps its 100 ns clock and ``capture`` its 40 ns clock. The release cases fail at
6.667 ns by construction (``workload``: a write pending at cycle 17969 meets the strobe).

At 150 MHz the 25 MHz ring clock is six core cycles, but the testbench's clock is 6,667 ps,
so six periods are 40.002 ns and the ring phase drifts 2 ps each ring period. The
``workload``, ``resets``, ``transfer`` and ``config`` runs cover every phase of the core
clock; the other runs cover 1.05 to 6.60 ns of it, and ``handshake`` and ``capture`` fixed
phases. ``tests/cases_g150/README.rst`` gives the table. A locked phase, as on a chip with
one clock source, is not simulated. In a scratch copy of the testbench that set the
starting ring phase by a plusarg, the ``resets`` run failed at 6.667 ns at some phases
(1,250, 1,500, 6,500 and 6,600 to 6,668 ps: ``ring_out is 1 at ring edge 2911 outside any
frame``), and passed at all 30 phases tried at 7.5 ns. The cause, found later, was in the
bench, not the block: its ring step runs 1 ns after each ``ring_clk`` edge, and when
``ring_rst_n`` was released inside that gap the step saw the pin low and disarmed the ring
node model that the release had just armed, so the model stopped counting idle nibbles. A
sweep of phases then failed at 7.5 ns too (8.0, 11.5 to 12.0 and 26.5 to 27.0 ns). Since
``28b62c0`` only the ring reset disarms the model and ``+ring_phase_ps=`` sets the phase:
``resets`` passes at 6.667 ns at 1,250, 6,600 and 14,900 ps and at 7.5 ns at 8,000, 11,500
and 26,500 ps, and the twelve runs pass 16 of 16 at both periods.

Routed trial
------------

The trial was taken through detailed route and the ECO with the scripts of release 1.4
(``make eco FLOW_VARIANT=g150`` in the project's checkout at ``a68644b``, beside the
release run, at 6 threads for the flow and 12 for the ECO), and read on its own extracted
parasitics with the command's timing and routing checks
(``CNP_PERIOD_NS=6.667 signoff run signoff/cnp.toml -D variant=g150_eco --only
timing,routing --out build/g150_read``) and the project's own tree and spare checks
(``make report-tree FLOW_VARIANT=g150_eco TREE_STAGE=6_final`` with that report,
``scripts/check_tree.py`` and ``scripts/check_spares.tcl`` on the trial's plan). It is
not signed off and stays out of ``make signoff``. Beside it, the 7.5 ns release run
(``runs/release-1.4.rst``):

==========================  ==============================  ==============================
Figure (limit)              150 MHz trial, 6.667 ns         Release run, 7.5 ns
==========================  ==============================  ==============================
Setup, slow corner          +0.437 ns                       +0.509 ns
Hold, fast corner           +0.030 ns (+0.194 ns slow)      +0.047 ns (+0.187 ns slow)
Clock-pin slew, typical     83.9 ps, 0 pins over            93.6 ps, 0 pins over
Slew, load, fanout          0 pins over; worst macro pin    0 pins over; worst macro pin
                            0.587 ns (``A_DIN[47]``,        0.591 ns (``A_DIN[33]``);
                            at most 0.595); fanout 8        fanout 8
Register spread (0.35 ns)   0.488 ns, fails                 0.533 ns, fails
Macro lead (0.8 to 1.0 ns)  0.908 to 0.926 ns, within       0.883 to 0.895 ns, within
                            0.017 ns                        0.012 ns
Clock reach (150 um)        139.9 um                        139.8 um
Spare reach (100 um)        87.1 um, 76 islands             83.4 um, 72 islands
Routing, parasitics         pass                            pass
SDC                         fails: the scan ports' budget   pass
                            follows the period, 1.333 ns,
                            under the specification's
                            1.5 ns
==========================  ==============================  ==============================

Hold at the macro write pins at the fast corner is +0.109 ns on ``A_DIN``. The routed
trial reads setup far better than the judged figure at global route (-0.014 ns): the ECO
repairs on the sign-off parasitics to its margin of 0.42 ns. Two items stop the grade as
it stands, besides the spread that release 1.4 also misses: the SDC's scan port budget,
which must stay at 1.5 ns in nanoseconds rather than follow the period, and the trial's
macro clock row, which the first routed trial left open (before ``a68644b``). Power was
not read on the routed trial.

Plan
----

The read supports 150 MHz with no RTL change, at no margin: the judged WNS at global route
is -0.014 ns at one endpoint, and the release flow's post-route ECO repairs on sign-off
parasitics with a 0.32 ns margin. What the paths call for, in order:

1. **Sizing and placement** (nulling update, multipliers, tables, comb). The worst paths
   carry weak drivers at high fanout (``sg13g2_buf_1`` at fanout 4, a register with 1.18 ns
   clock to output); the repair stops at its margin at every period.
2. **Clock** (stream port). Clock the stream's head gate from a later leaf, or move the
   ``m_axis_tready`` decode next to the port; the budget counts from the registers' mean
   arrival, and the gate sits 1.47 ns earlier on the tree.
3. **RTL, for margin, inside the fixed latency** (none written). The latency is 42 of at
   most 43 cycles, and a stage between S1 and WB comes in pairs, so no stage can be added
   on the ADC-to-DAC path. Two changes keep the latency:

   * Register the beat's overflow and clip flags one stage after S6, in the stream path,
     which is off the ADC-to-DAC path. The beat would enter the FIFO one cycle later (the
     specification's e10 + k becomes e11 + k), and the S6 path then ends at the integrator
     and write-back registers. The write-back path from ``s5_loop_gain`` and the products
     keeps its length.
   * Write the integrators' and the lane sums' adds as carry-select or prefix adders in the
     RTL, since the area script maps them as ripple carry (2.9 ns of the nulling path).

If the post-route ECO does not close the last 0.014 ns, the read supports a period of at
least 6.681 ns on the same scripts, where every judged path at global route has no
negative slack: a grade at 6.7 ns (149 MHz).

Open points
-----------

* The judged figures at global route take the optimism measured at release 1.2
  (0.32 ns); the folded tree's own, measured later, is at most +0.191 ns at global route
  and +0.414 ns on the routed database (correlation record).
* The wire column counts interconnect RC only; wire capacitance shows in the cell delays
  and was not split out.
* Hold was read on the routed trial only (above); the tree stage inserted 147 hold
  buffers at global route (146 at 7.5 ns).
* The ring phase failure of the ``resets`` run was the bench's, fixed in ``28b62c0``
  (above); the sign-off runs still use one phase each, and only the phases named above
  were run after the fix.
* The port budgets stay in nanoseconds; at 150 MHz the stream's 3.75 ns is 56% of the
  period.
