Lane boundaries and lane areas
==============================

The first sign-off missed setup on logic that crossed the two middle macro rows (B and C),
which block Metal1 to Metal4 across all but the west strip, the gap and the east strip.
The comb pre-added both lanes' terms, the pending configuration write drove both lanes'
write muxes and macro address pins through logic, and the frame unit's ``start`` and
``clear`` reached both lanes through gates. With each lane's cells held in its channel
(variant ``lanes`` of ``unit-areas.rst``) the worst sign-off path before any ECO ran from
``u_frame.clear`` to a macro pin at -2.827 ns.

RTL
---

The RTL change of ``6d75302`` registers every path between a lane and the rest of the core
(specification, sections on the comb and the lane boundary). Each lane sums its own terms
(``cnp_lane_sum``), the comb registers both lanes' sums at e41 and adds and saturates into
the DAC registers at e42, each lane has its own frame unit copy behind its own
``adc_strobe`` register, and each lane keeps a registered copy of the pending write and
returns ``cfg_taken`` from a register. The latency stays 42 and the words bit-exact (bench
12 of 12 on the RTL before the review's fixes). The review's findings are R16 to R19 in the
design review.

Nets with pins on both sides of rows B and C (``scripts/cross_nets.tcl``), by where their
pins lie:

============================================  ========  ===============  ===========
Placed database                               channels  channel, strip   strips only
============================================  ========  ===============  ===========
``9e7aac1``, units free                       150       32               72
``6d75302``, lanes and east units held        83        82               128
``f26db99``, lanes held, east units free      125       27               100
============================================  ========  ===============  ===========

Of the 125 on ``f26db99``, 40 carry the configuration registers and 9 the ADC sample to
the lanes' copy registers, and 37 carry lane 1's full sums to the comb's SUM registers,
which the placer put in lane 0's channel. Each of these leaves a register and ends at one.
The 74 nets of flat logic between the channels on ``9e7aac1`` are down to 27.

Placement
---------

Only named cells could be held before, because flat synthesis leaves gates without their
module's name. ``flow/place_regions.tcl`` now gives each unnamed gate the unit of the
named cells nearest to it in the netlist (every unit's registers at once, one net at a
time, nets of more than 16 pins and scan enable left out) and holds the lanes' gates with
their registers: 19,810 gates from 6,791 named cells.

=========================================================  ========  ==========  ==========
Placement (RTL of ``6d75302``, fitted RC, 0.46 ns margin)  overflow  wire (m)    setup (ns)
=========================================================  ========  ==========  ==========
lanes held, east units held in the east strip              461       2.97        -
lanes held, east units free                                92        2.75        -
the same, the first placement's buffers taken out          0         2.45        +0.221
=========================================================  ========  ==========  ==========

Setup is the global-route estimate in the flow's mode before the stage's repair. The two
runs with overflow were stopped in their repair, because the incremental routes after
each repair took over 15 minutes. Held in the 132 um east strip, the east units overflowed
its horizontal routing (capacity 21, usage 35 a tile) and the ways over rows B and C. Left
free, the remaining overflow lay at the gap and over the macros' ends beside it, on
reset and configuration buffers that the first timing-driven placement had clustered for
cells that the areas then moved::

  net10661: u_lane1.write_value[20]/RESET_B (729,351) ... u_lane0.write_value[21]/RESET_B (732,532)  place10662/X (732,525)

The hook therefore takes out the first placement's buffers (2,739) before the areas are
applied, and the second placement and the resizer buffer those nets again. The
half-perimeter of the nets with a reset pin went from 25 mm (``9e7aac1``) to 134 mm, and
to 109 mm with the buffers taken out. Most of what is left are the tie cells of the slot
registers, which stay up to 1,058 um from the registers that the slot script moved.

Not checked
-----------

The two runs with overflow were not timed after their repair. The east units' placement
is the placer's; the comb landed in lane 0's channel, so lane 1's sums cross the rows.
