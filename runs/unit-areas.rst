Unit areas and scan stitching
=============================

The trial route missed setup by 1.25 ns on nets between the two lane channels, which have
to go round the macro rows because the macros block Metal1 to Metal4. The placer had put
30 lane 1 registers in lane 0's channel, half the comb in lane 0's channel and the ring
node and the configuration unit in lane 1's. These runs, on the frozen outline of
1,761.60 x 880.74 um, tried to keep each unit's cells in its own area, and add the scan
chains.

Regions
-------

Inclusive regions over the two channels and the east strip stopped the global placer
at once, because it counts the area of every region as blocked for the cells outside
it::

  [INFO GPL-0017] Fixed instances area:       1582156.800 um^2
  [ERROR GPL-0301] Utilization 1746.372 % exceeds 100%.

The post-placement hook therefore moves each unit's named cells into its area after the
first global placement (``flow/place_regions.tcl``): a lane's cells outside its channel
go to the nearest edge, and the east units' cells are pressed into the east strip in their
west-to-east order. The rest of the logic is then placed again around them. Only named
cells can be moved, because flat synthesis leaves the gates without their module's name.

Three tries of the second placement:

===============================================  ==============================================
Hook                                             Outcome
===============================================  ==============================================
moved cells held, not legalized                  ``GPL-0305``: the placer diverged, with the
                                                 east units stacked where they were pressed
moved cells held, legalized first                placed, but 897 unheld unit cells drifted out
                                                 of their areas again and were moved back
                                                 after the placement; func setup -0.332 ns
every named unit cell held, legalized first      placed; 55 cells moved back afterwards
===============================================  ==============================================

The last is kept. At placement, with ideal clocks, the only failing paths are the
stream FIFO's entries behind ``m_axis_tready``, whose transfer selects the shift of all
eight 40-bit entries::

  placed timing func: setup WNS -0.517 ns, TNS -2.959 ns, hold WNS -0.350 ns
     -0.517  11  m_axis_tready -> u_stream.g_entry[5].stored[39]$_DFF_PN0_/D

Scan chain order
----------------

The first stitched run overflowed the global route over the two middle macro rows across
the whole width (5,470 overflowed tiles after ten extra iterations, all vertical and at
y 400 to 500 um). The nets in those tiles ran from a flip-flop of one lane to the scan
input of a flip-flop of the other::

  u_lane0.wb_word\[74\]: u_lane0.wb_word[74] Q at y 672.84 -> u_lane1.wb_word[74] SCD at y 230.58

The stitcher's sort put the x order first and the band second, so the chains ran north
to south at every step instead of through the bands. With the sort mended, the floorplan
check gained a limit on hops of 250 um or more between successive flip-flops of a chain,
at most two a chain. The mended chains have 11, where a band holds only the strips'
registers and where the last chain enters the ring domain::

  check_floorplan: PASS scan_chain_hops: longest hop 859.5 um, 11 hops of at least 250 um (at most 16)
  check_floorplan: FAIL scan_chain_hops: longest hop 882.7 um, 1312 hops of at least 250 um (at most 16)

The second line is the misordered database.

Global route
------------

With the unit areas, the stream FIFO's new head register (``6ef491b``) and rows B and C
7.56 um apart, the placed and clock-tree timing met its targets (func setup +0.953 ns
placed, +0.792 ns after the tree), but no global route of such a placement ended
without overflow. The overflow lay over the middle macro rows, which block Metal1 to
Metal4, and at the east strip. 239 nets had pins on both sides of rows B and C, and the
three ways across (west strip, gap, east strip, about 190 um of the width in all) hold
about 5 to 15 vertical tracks a tile::

  Vertical capacity:0 usage:5 overflow:5 (496.8, 446.4) - (504.0, 453.6)
      net:lane1_carrier_term[7] net:u_lane0.product_carrier[7] ...

=================================================  ============  ================
Placement                                          overflow      wire (um)
=================================================  ============  ================
trial, no unit areas, no chains, rows B and C      0             2,101,248
abutted, core 1,790 x 892 um
unit areas in the east strip only, chains, rows    1,533         2,695,629
abutted
lanes' outputs at the east end of the channels,    801           2,811,434
frame unit in the gap, rows B and C apart
the same, the ways across derated less             rising after  -
                                                   20 rounds,
                                                   stopped
the same, with a buffer at a way across for each   3,884         3,307,960
of the 187 nets between the channels
no unit areas, chains, rows B and C apart          0             2,163,024
=================================================  ============  ================

The unit areas lengthen the wires by a third, because the lanes' outputs and the east
units are pulled away from the logic that feeds them, and the nets that remain between
the channels still outnumber the tracks of the ways across. Without them the placer
keeps most nets inside one channel. The flow therefore left them off
(``CNP_UNIT_AREAS`` = 0) until the lane boundary change. From then on it holds each lane's
cells in its channel and leaves the east units free (``lane-boundaries.rst``).

Not checked
-----------

The drift of unit cells out of their areas is corrected after the fact, and the
corrected cells are legalized by the detailed placer, not placed again. The door buffers
were tried on one placement only, and the derating of the ways across was stopped before
its route ended.
