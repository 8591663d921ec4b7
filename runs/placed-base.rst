First placement of the linted RTL
=================================

The linted RTL (``TABLE_BITS`` 8, Booth multipliers) was taken through detailed placement
with ``make place`` on the core derived from its own synthesis, 1,790.40 x 892.08 um
((442,680 + 403,913) / 0.53 = 1,597,345 um2). The run before it used the estimate of
1,750.08 x 873.18 um on an RTL that changed in two files during the run. It gave a func WNS
of +0.177 ns and is not used further.

Timing
------

Slow corner, placement parasitics, ideal clocks, with scan flip-flops, clock gates, 5%
derates and the specification's uncertainty (``make report-place``). The figures are from
the last run, after the scan port budgets became a fifth of the core period:

=======  ==========  ==========  ==========  ======================================
Mode     setup WNS   setup TNS   hold WNS    worst setup path
=======  ==========  ==========  ==========  ======================================
func     +0.131 ns   0           -0.342 ns   ``m_axis_tready`` to the FIFO entries
shift    +3.441 ns   0           -0.342 ns   ``rst_n`` to reset pins (7.5 ns bound)
capture  +3.441 ns   0           -0.342 ns   ``rst_n`` to reset pins (7.5 ns bound)
=======  ==========  ==========  ==========  ======================================

The stage's target (no worse than -0.375 ns) is met with 0.51 ns to spare. The worst port
path is ``m_axis_tready`` through 12 cells to a FIFO entry, after its 3.75 ns budget. The
worst paths inside the block are the S2 demodulation phase and S6, as the specification's
timing hazards predict::

  Worst register-to-register paths (slack, logic cells, start, end)
     0.804  28  u_lane0.s1_loop_delay[0]$_DFF_PN0_/Q -> u_lane0.u_demod_cosine.s2_index[3]$_DFF_PN0_/D
     0.827  28  u_lane0.s1_loop_delay[0]$_DFF_PN0_/Q -> u_lane0.u_demod_cosine.s2_index[4]$_DFF_PN0_/D

The run before (same RTL and settings, scan budgets of 10 ns) had +0.334 ns at the same
port and +0.771 ns at S6 (``s5_loop_gain`` to ``wb_word[70]``, 31 cells), so the two stages
trade places from one placement to the next. The macro read path to S1 has +1.257 ns before
the clock lead (``A_DOUT[36]`` at 5.486 ns with the late derate). Every hold miss is at the
macros' write pins (``A_DIN``, ``A_BM``), which want about 1 ns of hold against ideal clocks.
The clock lead and delay cells after the tree are meant for them.

Cells and area
--------------

==================  =======
Cells at placement  count
==================  =======
logic               23,977
flip-flops (scan)   3,234
buffers             3,118
tie cells           3,331
macros              8
==================  =======

That is 33,660 cells beside the macros, 30,329 without the ties, before the clock tree and
hold repair. The cells cover 475,204 um2 and the core is 55.0% used.

Congestion
----------

The placer's estimate ended with the top 0.5% of tiles at 1.17. A global route of the placed
database (outside the flow, with its layer adjustments) finished in 12 s without overflow,
with 2.04 m of wire:

=======  ==========  =======
Layer    usage       overflow
=======  ==========  =======
Metal2   41.72%      0
Metal3   38.33%      0
Metal4   8.47%       0
Metal5   10.52%      0
=======  ==========  =======

Runtime
-------

8 threads:

=====================  ========
Step                   time
=====================  ========
synthesis (Yosys)      0:47
floorplan              0:34
global placement       4:54
resize                 1:00
detailed placement     1:29
=====================  ========

A build from an empty variant folder, with the Liberty copies removed as well
(``make place FLOW_VARIANT=cleancheck``), gave a detailed placement with the same checksum
as this run.

Checks
------

The first ``make check-floorplan`` on this run failed one check::

  check_floorplan: FAIL supplies: 6198 supply pins on no net, nets not in one piece: none

Those were the supply pins of the 3,099 buffers that timing-driven placement and the resizer
added after the grid was built. ``flow/detail_place_hooks.tcl`` now runs ``global_connect``
after detailed placement. The rerun gave the same placement and timing, and all 15 checks
passed (outline 1.98:1, 55.0% used, rows A to D in N FS N FS, strips 30.24 / 30.08 / 161.12 um,
no cell in a keep-out, every pin on its edge, 3,234 scan flip-flops on ``scan_en``, signals
to Metal5, grid on Metal1, Metal5 and TopMetal1, supply pins on TopMetal1, every supply pin
connected, 512 lane registers in their slots).

``make early`` failed ``sdc`` with the 12 items of the flow bring-up record, all for entries
that ``signoff/cnp.toml`` did not have then. ``lock``, ``constrained`` (26 items) and
``exceptions`` passed. The trial configuration with those entries passed everything that an
early run judges (SIGNOFF PARTIAL).

Not checked
-----------

No clock tree, so neither the clock lead of the macros nor the port skew is in these
figures. The fast corner was not timed. Nothing was routed in the flow.
