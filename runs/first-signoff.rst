First full sign-off
===================

The frozen RTL with the stream FIFO's head register (``6ef491b``) was taken through the
whole flow, with the flow files of ``5d2b641`` and the sign-off configuration and testbench
of ``9e7aac1``, on the frozen outline, without unit areas (``CNP_UNIT_AREAS`` = 0): scan
stitching, clock tree with the macros' branch, global and detailed route, fill, GDS, and
the ECO stage on the routed database. ``make signoff RECORD=1`` then ran ``signoff run
signoff/cnp.toml`` on the ECO's layout in the modes ``func``, ``shift`` and ``capture`` at
the slow, typical and fast corners, and the project's own checks. The second of two such
runs ended::

  SIGNOFF OPEN cnp (not signed off): 26 passed; open: slack, clocks, electrical

Flow
----

The global route ended without overflow (2,163,024 um) and the detailed route with no
marker after antenna repair. On the sign-off command's own extraction the routed database
missed setup by 2.972 ns and hold by 0.209 ns. The ECO stage (``flow/eco.tcl``) read those
parasitics, resized 55 cells, added 11 buffers for slew and 31 hold buffers, and routed
the 248 changed nets again with no marker and no antenna violation::

  eco: before repair
  worst slack max -2.972
  worst slack min -0.209
  [INFO RSZ-0032] Inserted 31 hold buffers.
  eco: 33014 cells, 248 nets to route again

The resizer has no wire model for the nets that it changes while it reads extracted
parasitics, so it can size but not buffer them (EST-0027). The remaining misses lie on
nets between the two channels: the placer put lane 1's nuller term registers in lane 0's
channel, and their inputs run through a way across the middle macro rows::

  setup/func/slow_1p08V_125C: -0.92537 ns, u_lane1.u_multiply_nuller_i.product[1]$_DFF_P_/Q
    to u_lane1.nuller_term[15]$_DFF_P_/D; 2 of 7579 endpoints miss, by 1.708 ns in all

Sign-off by check
-----------------

=============  ======  ==============================================================
Check          Result  Figure or note
=============  ======  ==============================================================
bench          pass    16 of 16 items; 32 cycles a sample, 7.784 a beat, latency 42,
                       spread 0
coverage       pass    100% of lines and branches
mutants        pass    default draw
gatesim        pass    24 of 24, synthesized and final netlist
equiv, rtl     pass    scan listed under ``[[inserted]]``
structure      pass    the lockup latch listed under ``[[allow]]``
crossings      pass    11 of 11
slack          open    setup -0.925 ns in ``func`` at the slow corner (2 endpoints);
                       hold +0.029 ns worst, every mode and corner met
clocks         open    one register clock pin at 322.74 ps at the typical corner
                       (150 ps allowed)
electrical     open    15 pins over slew (worst 4.885 ns) and 23 over capacitance
                       (worst 381 fF) at the slow corner
sdc            pass    30 of 30
power          pass    23.56 mW on the ``workload`` run
ir             pass    0.12% on VDD and 0.11% on VSS, fed at the 284 and 293 points
                       where the chip's TopMetal2 straps cross the TopMetal1 pins
placement,     pass
routing,
antenna, grid
drc            pass    main rules; the kit's extra rules are left out
lvs            pass    the macros as black boxes
=============  ======  ==============================================================

The first run failed on checks that the configuration and the testbench had wrong:
a ring-domain flip-flop that ends chain 7 drives ``scan_out[7]`` (a crossing now
listed), the scan ports had no budgets in the configuration, and the testbench held
``scan_out`` low as the RTL does, which failed every gate-level run and with it power
and IR. The testbench now only requires ``scan_out`` to be known, and the interface says
that it carries no data in operation. The figures above are the second run's.

Own checks
----------

=======================  ======  ======================================================
Check                    Result  Figure
=======================  ======  ======================================================
scan shift simulation    pass    8 chains of 403 and 404 flip-flops, 425 and 426 bits
                                 each, no mismatch, final netlist
four-state reset         pass
register slots           pass    every one of 512 at 0.000 um of its slot, final
                                 database (after repair and the ECO)
floorplan and scan       open    18 chain hops of 250 um or more against 16; every
                                 other check passes (59.2% used, fill aside)
TopMetal2                pass    no shape in the GDS
clock tree report        pass    insertion 2.574 ns slow and 1.242 ns fast, register
                                 spread 0.684 and 0.569 ns, macro lead 1.031 and
                                 0.618 ns
=======================  ======  ======================================================

The clock figures come from ``make report-tree`` on the ECO's database, one corner a
session, with the platform's nominal extraction; its worst setup there reads -0.460 ns,
against the sign-off command's -0.925 ns with its maximum RC.

Not checked
-----------

The kit's extra DRC rules were not run (over an hour on the trial GDS). The shift
simulation checks connections and order, not shift timing, which rests on the command's
``shift`` mode. The register tree is the tree builder's, not a trunk up the gap.
