Scan chain ends, order and enable tree
======================================

The first sign-off's chains ended chain 7 on a ring-domain flip-flop, which drove
``scan_out[7]`` and needed a crossing of scheme ``other`` in ``func``. The serpentine of
30 um bands gave 18 hops of 250 um or more against the floorplan check's 16, where a band
held only the strips' registers. ``scan_en`` was untimed in the flow, and the resizer
buffered it into chains up to 25 deep.

Fix
---

``flow/scan_stitch.tcl`` now orders the core registers in 20 um columns through
horizontal bands and tries band heights of 60 to 180 um at 15 um offsets, keeping the
order with the fewest hops of 200 um or more, then the shortest wire. The ring domain's
121 registers go in as one segment at the cheapest point at least two flip-flops inside a
chain, behind one lockup latch, and the stitcher stops if a chain would start or end in
the ring domain or a synchronizer's first stage is not followed by its second stage. The
``other`` crossing is gone from ``signoff/cnp.toml``.

``flow/scan_enable_tree.tcl`` removes the buffers on ``scan_en`` and builds a balanced tree
of fanout 8 at most by splitting the loads by location, level by level, with its nets
marked dont_touch so that the resizer leaves it. ``scripts/scan_enable_report.tcl``
(``make scan-enable-report``) times it at the slow corner against the 50 ns shift period.

Results
-------

On the placed database of ``9e7aac1``, stitched again in a scratch variant:

====================================  ===================  ===================
Figure                                before               after
====================================  ===================  ===================
chain lengths                         404 x 2, 403 x 6     404 x 4, 403 x 4
chains ending in the ring domain      1                    0
lockup latches                        1                    1
hops of 250 um or more (limit 16)     18                   3
longest hop                           832 um               387 um
``scan_en`` buffers, deepest chain    502, up to 25        512, 4 levels
``scan_en`` worst arrival, slew       not timed            2.008 ns, 0.300 ns
====================================  ===================  ===================

::

  check_floorplan: PASS scan_chain_hops: ... 3 hops of at least 250 um (at most 16)
  scan enable: FAIL 3272 pins arrive after 0.1 ns          (SCAN_ENABLE_LIMIT=0.1)
  scan enable: FAIL found 3272 scan enable pins and 0 loads of scan_en   (tree cut)

``scripts/scan_shift.sh`` passed on netlists written from the stitched placed and
clock-tree databases (8 of 8 chains, no mismatch, no unknown).

The way back from the ring domain to the core has no latch. In ``shift`` the ring clock
reached that ring flip-flop at 1.12 ns, before the core flip-flop's clock at 1.43 ns, and
the clock-tree stage's hold repair put a delay cell on the path (hold +0.208 ns at the
fast corner). Its hold rests on the flow's repair and on the sign-off command's ``shift``
mode.

Not checked
-----------

The scratch variant was neither routed nor signed off. The figures of the closure run are
in ``closure.rst``.
