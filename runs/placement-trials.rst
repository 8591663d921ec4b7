Placement trials on an early RTL
================================

Three settings were judged at detailed placement on a copy of the RTL taken before it
linted (``TABLE_BITS`` 8, the multipliers still without Booth recoding). Timing is the func
mode at the slow corner with placement parasitics and ideal clocks, from
``make report-place``.

ABC script
----------

With ``ABC_AREA = 1`` the worst paths ran from the S5 products through S6 into the
write-back word, 45 to 55 cells deep::

  -0.419  47  u_lane0.u_multiply_i.product[1]$_DFF_P_/Q -> u_lane0.wb_word[64]$_DFF_P_/D
  -0.406  52  u_lane0.u_multiply_q.product[0]$_DFF_P_/Q -> u_lane0.wb_word[126]$_DFF_P_/D

Both adds of S6 came out as ripple chains of ``nand3`` and ``nand2b`` cells, about 0.28 ns a
bit. ABC's delay target (``ABC_CLOCK_PERIOD_IN_PS``) does not reach either of the flow's ABC
scripts, since neither uses it: a run at 5,500 ps gave the same netlist, cell for cell. The
speed script (``ABC_AREA = 0``) was tried on the same RTL:

=============  ===========  ============  ==========  ===========  ==========
ABC script     logic cells  synth. area   setup WNS   setup TNS    hold WNS
=============  ===========  ============  ==========  ===========  ==========
area           31,526       479,401 um2   -0.370 ns   -8.00 ns     -0.286 ns
speed          32,405       546,003 um2   -1.150 ns   -43.42 ns    -0.315 ns
=============  ===========  ============  ==========  ===========  ==========

The speed script lost 0.78 ns and added 14% of area, so the flow keeps ``ABC_AREA = 1``.

Placement after the slots
-------------------------

The lane registers are put in their slots after global placement, which moves some of them
by up to 643 um from where the placer had them. The cells that feed them stay behind, so the
last net of each S6 path crossed a few hundred microns (0.04 pF, 0.45 ns for a ``nand2_1``).
``global_placement -incremental`` after the slots did nothing (``GPL-0156``: all instances
placed). A second timing- and routability-driven pass from the current positions
(``-skip_initial_place``), with the slotted registers held, was tried next:

==========================  ==========  ===========  ==========  ==================
After the slots             setup WNS   setup TNS    hold WNS    global placement
==========================  ==========  ===========  ==========  ==================
nothing                     -0.419 ns   -5.99 ns     -0.387 ns   4 min 18 s
incremental (did nothing)   -0.476 ns   -8.97 ns     -0.379 ns   5 min 0 s
second placement pass       -0.370 ns   -8.00 ns     -0.286 ns   5 min 30 s
==========================  ==========  ===========  ==========  ==================

The second pass brought the write-back paths inside the stage's target and costs about a
minute, so the flow keeps it (``flow/global_place_hooks.tcl``). The two runs without it
differ by 57 ps. The second one carried the incremental call that did nothing, and the flow
otherwise repeats a placement exactly (the linted RTL placed twice gave the same figures).
The remaining misses were S6 paths and the S2 demodulation phase (``s1_loop_delay`` to the
tables' ``s2_index``, 35 cells), both in the RTL.

Not checked
-----------

Routing congestion was read only from the placer's estimate (top 0.5% of tiles at 1.23).
No trial was routed.
