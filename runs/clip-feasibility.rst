Clip report change: feasibility
===============================

Release 1.3 reports a clipped nulling update in bit 39 of the beat, in metal alone on release
1.2's final database. Before the specification, the patches or the gate table were written,
the nets that carry each clip were found in the release netlist, and the slack at every
endpoint behind them and at ``beat[39]`` was read on release 1.2's sign-off parasitics. The
patch was then estimated on the same parasitics and judged against the measured estimate
error. Everything below was read on release 1.2's final database (``spare_eco/6_final.odb``,
sha256 ``cfe424aa…``) and the sign-off command's extraction of it (``build/signoff/cnp``).

The clip nets
-------------

No net of the netlist equals a lane's whole clip, because synthesis split the update's
saturation select into a positive and a negative select and merged them into the result
bits. ``scripts/eco_taps.py`` simulates the netlist on 4,096 vectors drawn near the clip
limits, with the update's registers (``s5_nuller_i``, ``s5_nuller_q``, the integrator sums
``u_multiply_i.product`` and ``u_multiply_q.product``, ``s5_loop_gain``) set and every other
register random, and lists each net equal to a reference clip computed from those registers,
or to its complement. It first checks its own simulation against the beat's saturated
integrator bits.

::

    match clip_positive_i true net _14624_ driver sg13g2_nor2_2 _30290_/Y loads 1
    match clip_negative_i inverted net _14652_ driver sg13g2_nand2_2 _30318_/Y loads 8
    match clip_positive_q true net _15104_ driver sg13g2_nor2_2 _30786_/Y loads 1
    match clip_negative_q inverted net _15108_ driver sg13g2_nand2_2 _30790_/Y loads 5

Lane 1 has the same nets for three of the four selects (``_15675_``, ``_15643_``,
``_16131_`` and their buffered copies). Its positive Q select exists as no net. The search
for nets that equal the raw sum's sign where the two terms have the same sign found
``_16126_`` (inverted), and the terms' signs are ``_15809_`` (inverted nuller sign) and
``_06319_`` (inverted integrator sign), so the positive Q clip is rebuilt from those three.
The old term of the flag is the net on ``beat[39]``'s D: ``_23413_`` in lane 0 and
``_23601_`` in lane 1.

Slack before the change
-----------------------

``make clip-slack CLIP_SLACK_FROM=build/signoff/cnp`` reads, one session a mode and corner,
the worst setup and hold slack of each endpoint behind each tap (336 endpoints) and at the
two flag registers. The worst figures:

===============  ===================  ======================  ======================
Mode, corner     Tap endpoints,       ``beat[39]`` lane 0,    ``beat[39]`` lane 1,
                 setup / hold (ns)    setup / hold (ns)       setup / hold (ns)
===============  ===================  ======================  ======================
func, slow       0.613 / 0.362        3.025 / 1.040           3.172 / 0.846
func, typical    3.196 / 0.216        4.731 / 0.591           4.835 / 0.487
func, fast       4.629 / 0.125        5.697 / 0.349           5.758 / 0.293
shift, slow      43.113 / 0.362       45.525 / 1.040          45.672 / 0.846
capture, slow    43.113 / 0.362       45.525 / 1.040          45.672 / 0.846
===============  ===================  ======================  ======================

Shift and capture at the typical and fast corners follow the functional figures plus the
longer period. The binding figures are the tap endpoints at 0.613 ns (the nuller write-back
``wb_word`` bits behind ``_16126_``) and the flag registers' 3.0 ns of setup. The select
nets sit at x = 1,100 to 1,170 um in lane 0 and 1,126 to 1,312 um in lane 1, and the flag
registers 380 um and 260 um further east, at the stream end of the channel.

Choice of islands and taps
--------------------------

Each lane joins its selects in the island nearest the selects (``c0s09`` at 1,169 um,
``c1n09`` at 1,232 um) and adds the old term in the island beside the flag register
(``c0s12``, ``c1n11``). The long net between them is driven by the first island's
``sg13g2_buf_8``. Where a select has a buffered copy, the tap takes the copy with the most
slack, so that the select's own driver carries only a short branch: ``net15997`` (lane 0
negative Q, 0.799 ns), ``net15992`` (lane 1 negative I, 1.243 ns) and ``net15978`` (lane 1
negative Q, 0.716 ns). The positive selects drive one load each and are tapped directly.

Lane 0's negative I select ``_14652_`` and its copy ``net15998`` both drive 8 loads, the
kit's fanout limit. The first routed trial tapped ``net15998`` and failed the sign-off
command's fanout check (``place15999/X 9 (at most 8)`` in every mode and corner), so the
island rebuilds that select from its two inputs ``_14622_`` and ``_14651_``, which drive two
loads each.

Estimate
--------

``make clip-slack CLIP_ESTIMATE=1`` makes the change in the timing session on the same
parasitics (``flow/eco_estimate.tcl``), gives each new net the wire of its pins' half
perimeter at 0.2 fF/um (381 um and 76 fF for lane 0's long net, 271 um and 54 fF for lane
1's) and reads the same tables. The tap branches are counted only by the spare pin.

================  ==================  ==================  ===========================
Mode, corner      ``beat[39]`` lane   ``beat[39]`` lane   Tap endpoints, worst change
                  0 (ns)              1 (ns)              of setup / hold (ns)
================  ==================  ==================  ===========================
func, slow        0.808 / 0.807       0.635 / 0.701       -0.023 / -0.022
func, typical     3.267 / 0.485       3.166 / 0.417       -0.015 / -0.015
func, fast        4.674 / 0.306       4.606 / 0.250       -0.010 / -0.010
shift, capture    43.1 and over       43.1 and over       -0.023 / -0.022
================  ==================  ==================  ===========================

The worst change at the tap endpoints is on the old flag term's other loads
(``overflow_flags``), whose net loses the flag register's D and gains an inverter. Hold at
the flag registers falls because the nulling enable now reaches them through three gates.

The estimate error measured on release 1.2's database (correlation record, "Release 1.2
database") is +0.169 ns optimistic at worst. The estimated 0.635 ns at lane 1's flag
therefore stands for at least 0.466 ns, and the tap endpoints keep 0.59 ns, so the change
went ahead. The first routed trial, with lane 0's tap on ``net15998``, gave 0.520 ns at lane
1's flag on sign-off parasitics, 0.115 ns below its estimate and inside the error.

What was not done
-----------------

No other choice of islands was estimated, because the first one met the slack with the
error margin. The estimate does not include the tap branches' wire; the routed change is
judged on its own sign-off run (``runs/clip.rst``).
