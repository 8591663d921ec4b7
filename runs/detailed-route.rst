Detailed route
==============

The globally routed database was routed in detail with ``make route``, which also repairs
antennas and fills the rows. Fill uses ``sg13g2_fill_1`` and ``sg13g2_fill_2`` only,
because the platform's list also holds decap cells. Both runs, with and without the
buffers beside the macros' clock pins, routed clean within five iterations of the first
pass and took 17 minutes each on 8 threads. The figures below are the second run's.

Routing
-------

The first pass ended without a marker, and antenna repair then added 6 diodes and routed
again to none::

  [INFO DRT-0199]   Number of violations = 6290.
  [INFO DRT-0199]   Number of violations = 1359.
  [INFO DRT-0199]   Number of violations = 1054.
  [INFO DRT-0199]   Number of violations = 10.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO GRT-0015] Inserted 6 diodes.
  [INFO DRT-0199]   Number of violations = 46.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.

=========  ================
Layer      wire length (um)
=========  ================
Metal2     386,461
Metal3     562,046
Metal4     256,739
Metal5     351,773
all        1,557,020
=========  ================

There are 204,544 vias. The routed database holds 32,821 cells beside the macros and fill
(508,829 um2), among them 26 antenna diodes, and 179,141 fill cells.

Timing
------

Parasitics were extracted with the platform's rules in each session, one mode and corner
at a time (``make report-tree TREE_STAGE=5_route``):

=======  =============  ============  ============  ============
Mode     setup slow     hold slow     setup fast    hold fast
=======  =============  ============  ============  ============
func     -1.251 ns      +0.192 ns     +2.171 ns     -0.118 ns
shift    +1.429 ns      +0.142 ns     +5.106 ns     -0.118 ns
capture  +1.429 ns      +0.142 ns     +5.106 ns     -0.118 ns
=======  =============  ============  ============  ============

Setup in func fails at 113 endpoints (TNS -38.3 ns), against +0.06 ns at global route.
The worst paths end in a weak gate that drives a register or a macro pin across the macro
rows, where the wire has to go round the macros. The worst is a ``sg13g2_xnor2_1`` in the
lane 1 channel (y = 374 um) driving a lane 1 register that was placed in the lane 0
channel (y = 529 um)::

     -1.251  u_lane1.u_multiply_nuller_i.product[1]$_DFF_P_/Q -> u_lane1.nuller_term[14]$_DFF_P_/D
     3.397   10.075 ^ _38961_/Y (sg13g2_xnor2_1)
     -1.061  u_config.cfg_channel[2]$_DFF_PN0_/Q -> u_lane1.u_bank0_lo.u_macro/A_ADDR[1]
     -0.658  u_config.cfg_pending$_DFFE_PN0P_/Q -> u_lane0.wb_word[31]$_DFF_P_/D

Hold at the fast corner fails at 34 endpoints (TNS -1.33 ns) inside the lanes and at one
clock gate's enable::

     -0.118  u_lane1.seq_slot[2]$_DFF_PN0_/Q -> u_lane1.rd_slot[2]$_DFF_PN0_/D
     -0.116  u_config.u_request_sync.q$_DFF_PN0_/Q -> u_config.u_control_gate.u_gate/GATE

The extracted tree is slower than the estimate: 2.81 ns of insertion delay at the slow
corner (skew 0.59 ns) and 1.36 ns at the fast one (skew 0.58 ns). The macro branch grew
less, so the lead is now 1.02 ns at the slow corner and 0.67 ns at the fast one. Every
macro pin still meets hold at both corners (``A_DIN`` worst, +0.27 ns slow and +0.26 ns
fast), but the write setup fails at the slow corner (``A_ADDR`` -1.06 ns, ``A_DIN``
-0.48 ns). The read path to S1 has +1.79 ns.

The first run, without the buffers beside the macro pins, had -1.168 ns of setup at 106
endpoints and -0.070 ns of hold at 24.

Not checked
-----------

No repair ran on extracted parasitics, because the flow had no such step at the time. The
ECO stage and the placement that holds each lane in its channel came later
(``first-signoff.rst``, ``lane-boundaries.rst``). Extraction used the one
rules file at both corners, without the minimum and maximum RC that sign-off applies.
The sign-off routing, antenna and GDS checks were not run, nor was the final stage
(``6_final``). The slew misses at the macro mask pins and the net with a fanout of 10
from global route were not checked again.
