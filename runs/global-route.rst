Global route after the tree
===========================

The clock tree database was routed globally with ``make grt``: signals on Metal2 to Metal5,
tracks on the cell grid (0.48 um in x and 0.42 um in y), and the flow's repair of slew,
setup and hold on global-route parasitics, followed by antenna repair. The pre-route hook
derates Metal2 by 0.65, Metal3 by 0.5 and Metal4 and Metal5 by 0.15, harder on the lower
layers than the floorplan's 0.5, 0.4 and 0.2, to leave the detailed router room beside
the cell pins. The placer keeps the floorplan's values. The figures are those of the
second run, on the tree with buffers beside the macros' clock pins. The first run, on the
tree without them, came out within a few picoseconds and the same overflow.

Congestion
----------

The route needed extra iterations on the derated resources and then ended without
overflow::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2          111385         50584           45.41%             0 /  0 /  0
  Metal3          190014         79338           41.75%             0 /  0 /  0
  Metal4          273618         36737           13.43%             0 /  0 /  0
  Metal5          322678         49428           15.32%             0 /  0 /  0
  Total           897695        216087           24.07%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 2101248 um

Metal2 and Metal3 carry most of the demand, and Metal4 and Metal5, where the macro grid's
straps run, stay below a sixth. Antenna repair found 27 violations, mended 17 nets with
jumpers and the rest with 20 diodes in three rounds, and ended clean::

  [INFO GRT-0012] Found 27 antenna violations.
  [INFO GRT-0302] Inserted 20 jumpers for 17 nets.
  [INFO GRT-0012] Found 11 antenna violations.
  [INFO GRT-0015] Inserted 17 diodes.
  [INFO ANT-0002] Found 0 net violations.

Timing
------

Global-route parasitics cost 2.3 ns at first, at a macro's ``A_MEN``. Repair resized 12
cells and added 2 buffers for setup and 4 hold buffers, and repair_design 18 buffers for
slew::

  [INFO RSZ-0094] Found 150 endpoints with setup violations.
  [INFO RSZ-0051] Resized 12 instances: 12 up, 0 up match, 0 down, 0 VT
  [INFO RSZ-0046] Found 3 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 4 hold buffers.

The flow's session (mode flow, both corners) ended at a worst setup slack of +0.03 ns and
a worst hold slack of +0.05 ns. Timed again one mode and corner at a time on a fresh
global route of the same database (``make report-tree TREE_STAGE=5_1_grt``):

=======  =============  ============  ============  ============
Mode     setup slow     hold slow     setup fast    hold fast
=======  =============  ============  ============  ============
func     +0.062 ns      +0.205 ns     +2.103 ns     +0.054 ns
shift    +1.975 ns      +0.222 ns     +5.473 ns     +0.023 ns
capture  +1.975 ns      +0.222 ns     +5.473 ns     +0.023 ns
=======  =============  ============  ============  ============

The worst func path is now the write data into a macro::

     0.062  u_lane0.term_valid$_DFF_PN0_/Q -> u_lane0.u_bank0_lo.u_macro/A_DIN[19]

The lead is 0.78 ns at the slow corner and 0.48 ns at the fast one, with register skew of
0.52 and 0.36 ns and insertion delays of 2.48 and 1.20 ns. Every macro pin meets hold at
both corners (``A_DIN`` worst, +0.26 ns slow and +0.15 ns fast).

The flow's report lists four slew misses at macro pins of ``u_lane0.u_bank1_hi``, where a
``sg13g2_nand2_1`` drives the write mask of four macro pins (0.74 ns against the pins'
0.60 ns). The platform's ``MATCH_CELL_FOOTPRINT`` keeps the resizer from choosing a larger
cell there. It also lists one net with a fanout of 10, four of them antenna diodes, which the
specification's fanout limit leaves aside::

  u_lane0.u_bank1_hi.u_macro/A_BM[34]     0.60    0.74   -0.14 (VIOLATED)
  _39449_/Y                                 8     10     -2 (VIOLATED)

Cells
-----

32,815 cells beside the macros (32,771 after the tree), 508,796 um2 of cell area.

Not checked
-----------

The slew misses at the macro pins are left for an ECO. The fresh route in the report
sessions is not the flow's route, so its figures are estimates only: in the first run the
two disagreed by 0.25 ns on one net.
