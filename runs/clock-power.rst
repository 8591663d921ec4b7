Clock power
===========

This record splits the clock network's power of release 1.0.1 into its parts, plans a tree
sized for its loads from that measure, and keeps each tree plan that was tried with its
figures.

Measure of release 1.0.1
------------------------

Run: ``make clock-power`` on the release build of a clean checkout of ``687c22d``
(``make signoff NUM_CORES=12 RECORD=1``, whose databases are byte for byte release 1.0's).
``flow/clock_network.tcl`` walks the routed ECO database from the ``clk`` and ``ring_clk``
pins and lists every cell that carries a clock, with its level, its driver and its sinks;
``scripts/clock_power.py`` joins that list with the sign-off power check's per-instance
power (``power/instances.tsv``, typical corner, ``workload``) and groups
(``power/clocks.log``), the typical SPEF's net capacitance and the DEF's routed length. The
1,515 cells of the table are exactly the sign-off command's clock group (9.794 mW of
24.649 mW).

====================  =====  ============================================================  =====  ========  =========  =======  =======
Part                  cells  by size                                                       mW     internal  switching  wire mm  wire pF
====================  =====  ============================================================  =====  ========  =========  =======  =======
planned trunk         8      8 buf_16                                                      0.238  0.155     0.082      1.78     0.27
gated-clock split     1      1 buf_16                                                      0.004  0.004     0.001      0.01     0.00
clock gates           55     54 slgcp_1, 1 mux2_2                                          0.132  0.112     0.019      0.61     0.10
tree builder, upper   468    468 buf_16                                                    4.532  2.772     1.759      69.47    11.39
tree builder, leaves  648    648 buf_16                                                    3.602  2.463     1.139      91.20    14.71
dummy loads           163    119 inv_1, 15 inv_4, 11 buf_16, 9 buf_8, 8 inv_2, 1 buf_1     0.090  0.090     0.000      0.00     0.00
balance cells         155    134 buf_4, 21 dlygate4sd3_1                                   0.841  0.677     0.164      1.60     0.27
leaf fixes            0      -                                                             0.000  0.000     0.000      0.00     0.00
macro branch          17     8 buf_8, 5 buf_16, 2 buf_4, 1 dlygate4sd1_1, 1 dlygate4sd3_1  0.355  0.194     0.161      4.29     0.64
all                   1515   -                                                             9.794  6.467     3.325      168.97   27.38
====================  =====  ============================================================  =====  ========  =========  =======  =======

"Internal" is the cells' own power and "switching" the power of the nets that they drive,
register clock pins included; the register's own clock-pin power is the sequential group's.
The tree builder's buffers by tree, from the same table (power in mW):

=================================  =======  =====  ==========================================
Tree (root net)                    buffers  mW     sinks
=================================  =======  =====  ==========================================
``clock_gates0`` and ``1``         38       1.350  the 54 clock gates and the test clock mux,
                                                   full clock rate
``clock_registers0`` and ``1``     42       1.268  78 ungated registers, full clock rate
12 lane stage clocks (s1 to s6)    716      5.117  2,304 registers, each clock enabled about
                                                   a quarter of the cycles
42 other gated clocks and the      320      0.399  1,046 lane, stream, comb and ring
ring clock                                         registers, rarely enabled
=================================  =======  =====  ==========================================

Why 3,226 core registers took 1,116 buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- **The buffer choice.** ``CTS_ARGS`` gave no buffer list, so the tree builder took the
  strongest buffer, ``sg13g2_buf_16``, as root, tree and sink buffer. Its internal energy is
  0.077 pJ a rising edge against 0.019 for ``sg13g2_buf_4`` (typical Liberty), and its input
  is 17.05 fF against 3.70. Internal power is 5.24 mW of the tree builder's 8.13 mW.
- **The cluster diameter.** The lane registers stand in rows at the macros' data-pin pitch of
  11.24 um, so eight neighbours span 78.7 um; with 60 um a cluster took five or six of them.
  The leaves drive 5.3 registers on average (3,428 register clock pins on 648 leaves), not 8.
- **One tree per gated clock, across the whole channel.** Each lane stage clock reaches
  registers from x = 42 to 1,634 um, and the placer left its gate 300 to 600 um east of their
  middle. Each of the 12 stage clocks gets its own H-tree over the channel, and the tree from
  the channel tap to the gates (``clock_gates0`` and ``1``) crosses the channel too.
- **The 100 um buffer distance.** Segments longer than 100 um get a buffer every 100 um: the
  upper levels hold one buffer for 148 um of their 69 mm of wire.
- **Balancing buffers** (155) stand ahead of the clock gates and switch at the full clock rate.

The mean register insertion delay at the slow corner is 2.708 ns on the sign-off parasitics
(``make report-tree`` at ``6_final``), the spread 0.369 ns and the macro lead 1.014 ns. The
245 hold buffers take 0.033 mW.

Power estimate before routing
-----------------------------

``make clock-power-estimate`` (``flow/clock_power_estimate.tcl``) applies the sign-off run's
switching activity (``activity/activity.tcl``) to every pin of a database at the tree stage
or at global route that has the same name, lets the timer propagate it to the rest (new
clock buffers), and sums the sign-off command's groups at the typical corner. On the release's
own databases it reads:

=================  ==========  ========  ========
Database           parasitics  clock mW  total mW
=================  ==========  ========  ========
base ``4_cts``     placement   9.916     24.704
base ``5_1_grt``   global      10.190    25.375
sign-off           extracted   9.794     24.649
=================  ==========  ========  ========

so it reads 1% to 4% high, and the plans below are compared with 9.92 mW at the tree stage.

Tree plans
----------

Every plan starts from the released ``3_place`` (``make cts FLOW_VARIANT=sized``, 6 threads)
and keeps the floorplan and the trunk. Figures at the tree stage come from the stage's own
report (``4_cnp_tree_timing.rpt``: placement parasitics, slow corner) and the estimate above.

========================  ==========  =========  =========  =========  ==========
At the tree stage         release     plan 1     plan 2     plan 3     plan 4
========================  ==========  =========  =========  =========  ==========
clock mW (estimate)       9.916       6.256      5.011      5.335      5.305
total mW (estimate)       24.704      20.997     19.751     20.079     20.050
clock cells               1,515       1,516      1,265      1,693      1,692
insertion, mean (ns)      2.630       2.769      2.404      2.410      2.399
register spread (ns)      0.245       0.313      0.329      0.201      0.181
macro lead (ns)           0.940       0.865      0.894      0.731      0.779
delay cells on the        4           3          3          1          0
macro branch
worst clock-pin slew      -           214.8      214.8      134.2      -
(ps, slow)
hold buffers              182         158        157        153        153
setup / hold, slow (ns)   +0.656      +0.645     +0.679     +0.666     +0.666
                          / +0.199    / +0.159   / +0.132   / +0.189   / +0.226
========================  ==========  =========  =========  =========  ==========

Plan 1: buffers sized for their loads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``-buf_list "sg13g2_buf_4 sg13g2_buf_8" -root_buf sg13g2_buf_8 -sink_clustering_buffer
sg13g2_buf_4``, clusters of 8 within 90 um, 100 um buffer distance as released, balance
steps of a delay cell and ``sg13g2_buf_2``. The tree builder took ``sg13g2_buf_8`` for 972
of its buffers, and the clock estimate fell by 37%. It also showed the structure's cost:
the mean insertion delay rose to 2.77 ns, because a lane stage register's clock passes 18
cells, seven ``sg13g2_buf_8`` in a row between the channel tap and the clock gate (an
H-tree over the channel with a buffer every 100 um, to gates 300 to 600 um east of the
middle of their registers) and six more below the gate. One register stood 530 um from
its leaf buffer (``u_lane0.wb_word[38]``, 214.8 ps at the slow corner, 141.1 ps at the
typical one on placement parasitics), because the clustering ran out of room.

Plan 2: gates at the middle of their registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Plan 1 with the 37 clock gates that stood more than 50 um from the middle of their
registers moved there before the tree (``flow/clock_gates_place.tcl``; the lane stage
gates moved 470 to 660 um, to the gap between the macro columns), a buffer every 200 um,
registers more than 100 um from their leaf moved to a nearer leaf of the same tree with
room, and a gate's balance cells behind the gate. The estimate fell to 5.01 mW and the
insertion to 2.40 ns, four ``sg13g2_buf_8`` from tap to gate. The spread stayed at
0.329 ns: 316 registers stood more than 100 um from their leaf buffer and found no nearer
leaf with room, the far register among them, and the tree builder's leaves inside one
gate's tree spread by up to 0.234 ns (``u_lane1.u_gate_s4``). The group balancing steps
by a whole buffer, 0.14 to 0.16 ns at the slow corner for every size (the slow Liberty),
so the group middles stood up to 0.15 ns apart.

Plan 3: leaves balanced and far registers given leaves of their own
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Plan 2 with a reach of 150 um (86% of the registers stood within 100 um of their leaf
buffer in plan 2, 4% beyond 150, up to 530): 56 far registers moved to a nearer leaf and
142 got 68 new ``sg13g2_buf_4`` leaves driven from their old leaf's driver, at the same
depth (``flow/clock_leaves.tcl``). After the group balancing, every leaf whose mean arrival
lay more than 0.10 ns under the latest group middle got ``sg13g2_buf_2`` steps of 0.15 ns
ahead of its leaf buffer (``flow/clock_leaf_balance.tcl``): 346 of 686 leaves. The macro
branch hangs on the lower channel's tap, which the registers' clock passes too. The spread
fell to 0.201 ns and the worst clock-pin slew to 134.2 ps at the slow corner, for 0.32 mW
more than plan 2. The branch, sized from the release's buffers down to ``sg13g2_buf_4``,
``sg13g2_buf_4`` and ``sg13g2_buf_2``, left a lead of 0.954 ns against the stop at 0.95, and
the one delay cell that followed took it to 0.731 ns, under the window.

At global route (``5_1_grt``, func mode, slow corner, ``flow/report_tree.tcl`` with
``GLOBAL_ROUTE=1``), against the release's own global route:

========================  ==========  =========
At global route           release     plan 3
========================  ==========  =========
clock mW (estimate)       10.190      5.549
total mW (estimate)       25.375      20.676
hold buffers              245         167
insertion, mean (ns)      2.741       2.531
register spread (ns)      0.353       0.236
macro lead (ns)           1.005       0.820
worst clock-pin slew      113.4       151.8
(ps, slow)
setup / hold (ns)         +0.524      +0.314
                          / +0.203    / +0.209
========================  ==========  =========

The release's global-route figures lie within 0.04 ns of its sign-off ones (spread 0.369,
insertion 2.708, lead 1.014), so plan 3 meets the spread with about 0.11 ns to spare. The
worst clock-pin slew at the typical corner was 100.9 ps. The release's estimate at global
route read 4% high in the clock group and 3% in all, which puts plan 3 near 5.3 and
20.1 mW at sign-off.

Plan 4: the macro branch sized down to its lead
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Plan 3 with two more branch sets (root, rows and pins of ``sg13g2_buf_4``,
``sg13g2_buf_2`` and ``sg13g2_buf_2``, and all ``sg13g2_buf_2``) and the stop at 0.92 ns.
The second of them left 0.779 ns at the tree stage with no delay cell. This plan went
through detailed route, the ECO (``make eco``, margin 0.24 ns) and the sign-off command's
extraction. On the sign-off parasitics of the routed database, before the ECO
(``flow/report_tree.tcl`` with the sign-off slow SPEF, func mode):

========================  ==========  =========  =========
Plan 4                    tree stage  global     sign-off
                                      route      SPEF
========================  ==========  =========  =========
insertion, mean (ns)      2.399       2.518      2.472
register spread (ns)      0.181       0.257      0.269
macro lead (ns)           0.779       0.798      0.771
macros' own arrivals      -           0.074      0.490
(max - min, ns)
worst clock-pin slew      -           147.4      145.2
(ps, slow)
setup / hold (ns)         +0.666      +0.325     +0.496
                          / +0.226    / +0.194   / +0.020
========================  ==========  =========  =========

The spread met the target with 0.08 ns to spare, but the lead fell under the window, and the
macros' own arrivals spread by 0.49 ns: each ``sg13g2_buf_2`` row buffer drove 400 um of
wire each way, and the rows stood 150 to 590 um from the root at the lower channel's tap.
The routed wire of those weak nets moved the lead by 0.03 ns from global route. So the
branch needs rows of ``sg13g2_buf_4`` or larger, a root that sees the rows alike, and its
last sizing where the lead can be read close to sign-off.

Plan 5: the branch sized again at global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Plan 4 with three changes (a variant named ``sizedb``, taken from the same placement):

- the macro branch's root stands in the gap halfway between the lowest and the highest
  macro row, and at the tree stage the branch keeps rows of ``sg13g2_buf_4`` or larger;
- ``flow/macro_lead_trim.tcl`` runs after global route (``POST_GLOBAL_ROUTE_TCL``): it tries
  sets of root, row and pin buffers with the changed nets routed again, and keeps the one
  nearest a lead of 0.87 ns in the flow's mode among those that hold the macros within
  0.1 ns of each other; dummy loads on the root (``sg13g2_inv_4``) take the rest;
- a far register's new leaf never makes its driver's net exceed 8 loads: when that net is
  full, the new leaf hangs on the nearest net of the same tree and depth with room.

The trim read, with the root in the middle: root ``sg13g2_buf_2``, rows ``sg13g2_buf_8``,
pins ``sg13g2_buf_4``: 0.941 to 1.006 ns; rows ``sg13g2_buf_4``, pins ``sg13g2_buf_2``: 0.800
to 0.865 ns; rows of mixed sizes (``sg13g2_buf_8`` on the two outer rows) 0.900 to 0.939 ns,
but with the macros spread by 0.24 ns. It kept rows of ``sg13g2_buf_4`` at 0.865 ns, macros
within 0.049 ns. On the same global-routed database, run alone, the dummy loads took the
lead from 0.874 to 0.781 ns in three steps, with the macros within 0.047 ns.

But the register spread at global route (func, slow) was 0.366 ns (2.437 to 2.803 ns): two
leaves of lane 0's ``s6`` tree under one ``sg13g2_buf_8`` with eight leaves came out
0.15 ns later than the rest, against 0.252 ns at the tree stage. A second balancing at global
route (``clock_leaf_trim.tcl``: each tree buffer whose leaves all lay over the 95th
percentile made one size larger, then every leaf padded up to the latest one) brought the
leaves within 0.149 ns, but with 33 buffers made ``sg13g2_buf_16``, 1,050 pads and the
insertion delay 0.4 ns longer, because the larger buffers loaded their drivers and raised the
latest leaf. It was not kept. With the far registers that found no driver net with room
left on their leaf (17 registers on 2 leaves), the tree stage's spread came back to
0.253 ns, with the latest register at 2.600 ns.

Plan 6: far registers kept on their leaf, the lead aimed at 0.90 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Plan 5 with two changes, the plan of release 1.1 (commit ``28dba67``):

- A far register's new leaf hangs on its old leaf's driver net while that net has fewer
  than 8 loads, else on the nearest net of the same tree and depth within 150 um that has;
  else the register stays on its leaf, and that leaf's buffer becomes ``sg13g2_buf_8``
  (17 registers on 2 leaves). Hanging such a leaf one level higher instead read 0.281 ns at
  the tree stage, leaving the registers on weak leaves 0.253 ns, and this rule 0.188 ns.
- The global-route trim aims at 0.90 ns: in the trial of this plan its reading (0.876 ns
  with two dummy loads) lay 0.04 ns over a func-mode report on a fresh global route.

Figures of the release run (a clean checkout of ``28dba67``, ``make signoff``): at the tree
stage the stage's own report; at global route ``flow/report_tree.tcl`` with
``GLOBAL_ROUTE=1`` (a fresh global route, func mode), and the trim's own log.

========================  ==========  =========
Plan 6 (release 1.1)      tree stage  global
                                      route
========================  ==========  =========
clock mW (estimate)       5.347       -
total mW (estimate)       20.091      -
clock cells               1,657       -
insertion, mean (ns)      2.400       2.516
register spread (ns)      0.204       0.281
macro lead (ns)           0.829       0.912
macros' own arrivals      0.007       0.020
(max - min, ns)
worst clock-pin slew      -           152.1 (slow),
(ps)                                  105.6 (typ)
hold buffers              153         -
setup / hold (ns)         +0.666      +0.321
                          / +0.248    / +0.205
========================  ==========  =========

The tree stage kept the branch at root ``sg13g2_buf_2``, rows ``sg13g2_buf_8`` and pins
``sg13g2_buf_4`` (0.828 ns in the flow's mode); the global-route trim read it at 0.947 ns,
tried the other four sets, came back to it and added one dummy load: 0.912 ns, the macros
within 0.024 ns of each other.

At sign-off (the release run's ``make signoff``, on the ECO's database):

========================  ==========
Plan 6 (release 1.1)      sign-off
========================  ==========
clock mW                  4.762
total mW                  19.548
insertion, mean (ns)      2.468
register spread (ns)      0.252 (every mode)
macro lead (ns)           0.822 (every mode)
macros' own arrivals      0.165
(max - min, ns)
worst clock-pin slew      171.2 (slow),
(ps)                      112.1 (typ)
hold buffers              166
setup / hold (ns)         +0.496 / +0.047
========================  ==========

From global route to sign-off the spread moved by -0.03 ns, as the release's did (+0.016),
but the lead fell from 0.912 to 0.822 ns and the macros spread from 0.020 to 0.165 ns: the
branch's root is a ``sg13g2_buf_2`` that drives the trunk to four rows, and its routed wire
slowed the farther rows. The lead stays in the window on the mean, with 0.022 ns to spare;
the latest macro leads by 0.750 ns. A stronger root with the dummy loads as the fine step
would have kept the rows together; it was not tried, because the release run had already
started.

Measure of release 1.1
----------------------

``make clock-power`` on the release run's build (commit ``28dba67``), against the table of
release 1.0.1 above:

====================  =====  ==============================================  =====  ========  =========  =======  =======
Part                  cells  by size                                         mW     internal  switching  wire mm  wire pF
====================  =====  ==============================================  =====  ========  =========  =======  =======
planned trunk         8      8 buf_16                                        0.253  0.156     0.097      2.31     0.38
gated-clock split     1      1 buf_16                                        0.004  0.004     0.000      0.00     0.00
clock gates           55     54 slgcp_1, 1 mux2_2                            0.114  0.109     0.005      0.44     0.08
tree builder, upper   248    248 buf_8                                       1.672  0.719     0.954      68.07    10.91
tree builder, leaves  621    484 buf_8, 137 buf_4                            1.919  1.009     0.910      75.41    12.33
dummy loads           154    121 inv_1, 10 buf_4, 9 inv_4, 8 inv_2, 6 buf_8  0.043  0.043     0.000      0.00     0.00
balance cells         178    156 buf_2, 22 dlygate4sd3_1                     0.106  0.074     0.032      2.04     0.35
leaf fixes            379    318 buf_2, 61 buf_4                             0.408  0.253     0.156      3.78     0.59
macro branch          14     8 buf_4, 4 buf_8, 1 inv_4, 1 buf_2              0.242  0.084     0.158      4.14     0.71
all                   1658   -                                               4.762  2.450     2.311      156.19   25.35
====================  =====  ==============================================  =====  ========  =========  =======  =======

The clock network's own power fell from 9.79 to 4.76 mW, nearly all of it the buffers'
internal power (6.47 to 2.45 mW): the tree builder's buffers are ``sg13g2_buf_8`` and
``sg13g2_buf_4`` (internal energy 0.038 and 0.019 pJ a rising edge against 0.077), there are
869 of them instead of 1,116, and the balance cells switch behind the gates (0.84 to
0.11 mW). The clock wire fell only from 169 to 156 mm: each lane stage clock still has a
tree of its own across the channel. The tree builder drove most leaves with
``sg13g2_buf_8`` although the sink buffer was given as ``sg13g2_buf_4``. The leaf fixes
(balancing pads and the far registers' leaves) cost 0.41 mW. The hold buffers fell from
245 to 166.

Registers clocked with their enable low
---------------------------------------

From the same power check of release 1.1, the registers that hold their value through an
enable on a free-running clock (Yosys's ``$_DFFE_`` registers, outside any clock gate) are
78 and take 0.14 mW of the registers' 6.67 mW: the two lanes' ``overflow_flags`` (32 each,
0.045 mW each bank), the stream FIFO's indices (3 each, 0.016 mW) and single control bits.
Gating the largest bank would save a few hundredths of a milliwatt, so the RTL was not
changed.

Summary
-------

================================  ==============  ==============  ==============
Target                            release 1.0.1   release 1.1     limit
================================  ==============  ==============  ==============
clock network power (mW)          9.79            4.76            at most 6.5
power (mW)                        24.65           19.55           at most 22.0
register spread, slow (ns)        0.369           0.252           at most 0.35
macro lead, slow (ns)             1.014           0.822           0.8 to 1.0
clock-pin slew, typical (ps)      89.2            112.1           at most 150
================================  ==============  ==============  ==============
