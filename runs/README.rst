Runs
====

Each run that decided something has a record beside this table. Up to placement, timing is
the func mode at the slow corner with placement parasitics and ideal clocks
(``make report-place``), and hold is read against ideal clocks, so it shows what the clock
lead and repair must still mend. From the clock tree on, clocks are propagated and each
mode and corner is timed in a session of its own (``make report-tree``): setup is func at
the slow corner and hold func at the fast corner. Area is the cell area of the stage,
macros aside. Overflow is that of a global route where one was made, and DRC is the
detailed router's own count.

===========================  =============  ===========  =========  =========  =========  ========  =====  ============
Run                          RTL            Stage        WNS (ns)   TNS (ns)   hold (ns)  overflow  DRC    area (um2)
===========================  =============  ===========  =========  =========  =========  ========  =====  ============
flow-bringup                 stub           placement    (stub)     (stub)     (stub)     -         -      223,086
placement-trials, area ABC   early copy     placement    -0.419     -5.99      -0.387     -         -      -
placement-trials, incr.      early copy     placement    -0.476     -8.97      -0.379     -         -      -
placement-trials, second GP  early copy     placement    -0.370     -8.00      -0.286     -         -      512,274
placement-trials, speed ABC  early copy     placement    -1.150     -43.42     -0.315     -         -      560,198
placed-base, 1750 x 873 um   changing       placement    +0.177     0          -0.346     -         -      -
placed-base, 10 ns scan      linted, TB 8   placement    +0.334     0          -0.334     0         -      474,937
placed-base                  linted, TB 8   placement    +0.131     0          -0.342     0         -      475,204
table-bits, TB 7             linted, TB 7   placement    +0.335     0          -0.341     -         -      455,899
ring-region                  linted, TB 8   (DPL-0033)   -          -          -          -         -      -
placed-table-bits-7          e5b015d, TB 7  placement    +0.107     0          -0.334     -         -      455,382
clock-tree                   e5b015d, TB 7  clock tree   -0.003     -0.004     +0.050     -         -      508,295
global-route                 e5b015d, TB 7  grt (5_1)    +0.062     0          +0.054     0         -      508,796
detailed-route               e5b015d, TB 7  route        -1.251     -38.31     -0.118     0         0      508,829
unit-areas, units held       e5b015d, TB 7  placement    -0.517     -2.96      -0.350     -         -      -
unit-areas, chains misorder  e5b015d, TB 7  grt          -          -          -          1,533     -      -
unit-areas, head register    6ef491b, TB 7  clock tree   +0.792     0          +0.051     801       -      -
unit-areas, door buffers     6ef491b, TB 7  grt          +0.131     0          +0.050     3,884     -      -
first-signoff, routed        6ef491b, TB 7  route        -2.972     -148.03    -0.209     0         0      -
first-signoff, ECO           6ef491b, TB 7  sign-off     -0.925     -1.71      +0.029     0         0      514,337
correlation, fitted RC       6ef491b, TB 7  route        -2.933     -          -          -         -      -
lane-boundaries, east held   6d75302, TB 7  grt          -          -          -          461       -      -
lane-boundaries, east free   6d75302, TB 7  grt          -          -          -          92        -      -
lane-boundaries, rebuffered  f26db99, TB 7  grt          +0.221     0          -          0         -      -
closure, before the ECO      f26db99, TB 7  sign-off     +0.593     0          +0.027     0         0      -
closure, ECO                 80a0902, TB 7  sign-off     +0.588     0          +0.029     0         0      534,749
release                      10685cb, TB 7  sign-off     +0.588     0          +0.029     0         0      534,749
release 1.0.1                687c22d, TB 7  sign-off     +0.588     0          +0.029     0         0      534,749
clock-power, plan 6          28dba67, TB 7  clock tree   +0.666     0          +0.050     -         -      -
clock-power, plan 6          28dba67, TB 7  grt (5_1)    +0.321     0          -          0         -      -
release 1.1                  28dba67, TB 7  sign-off     +0.496     0          +0.047     0         0      504,548
spares, tree 3               7067139, TB 7  clock tree   +0.768     0          +0.045     -         -      -
spares, tree 3               7067139, TB 7  sign-off     +0.613     0          +0.025     0         0      519,227
release 1.2                  7067139, TB 7  sign-off     +0.613     0          +0.025     0         0      519,227
clip, first route            1.2 + patch    sign-off     +0.520     0          +0.025     -         -      519,227
clip, first sign-off         1.2 + patch    sign-off     +0.525     0          +0.025     0         3      519,227
clip, second sign-off        1.2 + patch    sign-off     +0.526     0          +0.025     0         0      519,227
release 1.3                  1.2 + patch    sign-off     +0.526     0          +0.025     0         0      519,227
g150, placed                 fold, 6.667    placement    +0.202     0          -          -         -      479,642
g150, clock tree             fold, 6.667    clock tree   +0.393     0          -          -         -      514,983
g150, global route           fold, 6.667    grt (5_1)    +0.306     0          -          0         -      526,599
fold-baseline                16924be        sign-off     +0.586     0          +0.023     0         0      522,270
release-1.4                  a68644b        sign-off     +0.509     0          +0.047     0         0      540,063
g150, routed trial           fold, 6.667    sign-off     +0.437     0          +0.030     0         0      -
release-1.5, run 1           1e97927        sign-off     +0.581     0          +0.038     0         0      539,009
release-1.5                  0443e4e        sign-off     +0.475     0          +0.031     0         0      538,040
release-1.6                  eb3650d        sign-off     +0.532     0          +0.035     0         0      536,228
===========================  =============  ===========  =========  =========  =========  ========  =====  ============

Records:

- ``flow-bringup.rst``: the stub top, the macro's load limit, the register names, and what
  the early sign-off run asks of the configuration
- ``placement-trials.rst``: ABC script and the second placement pass after the slots
- ``table-bits.rst``: cell counts at ``TABLE_BITS`` 7, 8 and 9
- ``placed-base.rst``: the first placement of the linted RTL
- ``placed-table-bits-7.rst``: the placement at the chosen table size
- ``check-floorplan-fault.rst``: the floorplan check on a broken database
- ``ring-region.rst``: a region for the ring node, tried and dropped
- ``clock-tree.rst``: the clock tree, the macros' own branch for the lead, and repair
- ``global-route.rst``: global route with the lower layers derated, and its timing
- ``detailed-route.rst``: detailed route, antenna repair and fill, and the timing on
  extracted parasitics
- ``unit-areas.rst``: holding units in their areas, the scan chain order, and the
  global-route overflow over the middle macro rows
- ``first-signoff.rst``: the first full flow to GDS with the ECO, and the first full
  sign-off run, by check
- ``correlation.rst``: the flow's estimates against the sign-off parasitics, and the
  fitted layer RC (global route of the routed database of ``9e7aac1``), with the same
  views on the release database and the repair margin derived again
- ``lane-boundaries.rst``: the RTL change at the lane boundaries, the lanes' gates held
  in their channels, and the global routes of three placements
- ``scan-chains.rst``: chains that end in the core domain, the scan enable tree and the
  long hops
- ``closure.rst``: the closure run, its ECO and clock tree, by check
- ``release.rst``: the release run on a clean checkout, which repeats the closure
  database exactly, and the release bars
- ``handoff.rst``: the hand-off views of the release build, their timing against
  sign-off, the view check and the register placement script on a bad list
- ``drc-full.rst``: the kit's main and extra DRC rules on the release GDS, with every
  rule's marker count in ``drc-full-rules.txt``
- ``release-1.0.1.rst``: the release 1.0.1 runs on a clean checkout, what changed since
  release 1.0, and the spread on the sign-off parasitics
- ``clock-power.rst``: the clock network's power of release 1.0.1 by part, the six tree
  plans of the sized clock tree with their figures at the tree stage, global route and
  sign-off, and the measure of release 1.1
- ``release-1.1.rst``: the release 1.1 runs on a clean checkout, and its figures against
  release 1.0.1's
- ``spares.rst``: the spare cell island plan, its insertion and check, and the three trees
  that fixed the macro lead, the clock reach and the repair margin
- ``release-1.2.rst``: the release 1.2 runs on a clean checkout, and its figures against
  release 1.1's
- ``rehearsal.rst``: the metal-only change rehearsed on a copy of the release 1.2
  database, and its frozen sign-off
- ``clip-feasibility.rst``: the clip nets of release 1.3's change found in the netlist,
  their slack on release 1.2's sign-off parasitics, and the estimate of the change
- ``clip.rst``: the change's trials (a fanout limit, three shorts from wires put back) and
  its sign-off, with the slack at the flags and the tapped endpoints and the changed layers
- ``release-1.3.rst``: the release 1.3 runs on a clean checkout
- ``eco-estimate.rst``: the metal ECO estimate with the tap branches and pin loads, against
  release 1.3's sign-off at every tapped endpoint and flag (``eco-estimate-func.tsv``)
- ``fold-baseline.rst``: the one baseline run of the folded sources at 7.5 ns, its build
  stops and the misses left open
- ``g150-feasibility.rst``: the 150 MHz trial read through global route, by path class,
  with its power, bench and plan, and read again routed and after the ECO with release
  1.4's scripts
- ``release-1.6.rst``: release 1.5's spread read leaf by leaf, the leaf balancing mended
  in the tree stage and added to the ECO, the trials, the release run and the spread from
  stage to stage; ``release-1.6.png`` is its routed layout (``flow/layout_image.py``)
- ``release-1.5.rst``: the ring node's CONTROL copy mended and laid out anew: the failing
  sweep, the first layout run's clock-pin slew miss and its dummy load, the release run,
  and where the spread's extremes lie; ``release-1.5.png`` is its routed layout
  (``make image-routed``)
- ``release-1.4.rst``: the release 1.4 run, one row for each of the fold baseline's
  misses, the spread's three attempts, and the testbench's time stamps and rates;
  ``release-1.4.png`` is its routed layout (``make image-routed``)

From ``first-signoff`` on, timing is the sign-off command's, with its maximum and minimum
RC. The g150 rows are read by ``make grade-read`` at 6.667 ns, with global-route
parasitics from a fresh route at ``grt``, and hold was not read there; the routed trial's
row is the command's timing check at 6.667 ns on its own extracted parasitics. The clip rows are release 1.2's RTL with the release 1.3 change in metal; the DRC column
counts the shorts that the sign-off command's routing check found. ``clip.png`` shows release
1.3's layout with the change's cells and new nets marked (``make image-clip``).
``routed.png`` shows the ECO's routed database of the release 1.2 run
(``make image-routed``), and ``spares.png`` the same with the spare cells marked
(``make image-spares``). ``placed.png`` shows the placed run at ``TABLE_BITS`` 7: cell outlines over the Metal5 straps of the macro
grid and the TopMetal1 straps.
