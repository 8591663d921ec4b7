Placement at TABLE_BITS 7
=========================

``TABLE_BITS`` was set to 7 from the placed cell counts (``table-bits.rst`` and
``placed-base.rst``), and the flow was run again from synthesis with ``make place``,
``make report-place`` and ``make check-floorplan`` on commit ``e5b015d``. Core and settings
are those of the base run (1,790.40 x 892.08 um), so the core is now a little less used.

Timing
------

Slow corner, placement parasitics, ideal clocks, scan flip-flops, clock gates, 5% derates
and the specification's uncertainty:

=======  ==========  ==========  ==========
Mode     setup WNS   setup TNS   hold WNS
=======  ==========  ==========  ==========
func     +0.107 ns   0           -0.334 ns
shift    +3.200 ns   0           -0.334 ns
capture  +3.200 ns   0           -0.334 ns
=======  ==========  ==========  ==========

The stage's target (WNS no worse than -0.375 ns) is met. The worst path is again the
``m_axis_tready`` input through 12 cells into the FIFO entries after its 3.75 ns budget::

     0.107  12  m_axis_tready -> u_stream.g_entry[5].stored[32]$_DFF_PN0_/D

Inside the block S6 is worst, with 0.6 ns more margin::

     0.711  32  u_lane0.s5_loop_gain[0]$_DFF_PN0_/Q -> u_lane0.wb_word[124]$_DFF_P_/D
     0.729   7  u_lane1.term_valid$_DFF_PN0_/Q -> u_lane1.u_bank0_lo.u_macro/A_DIN[12]

Hold still misses only at the macros' write pins against ideal clocks, as in the base run.

Cells and area
--------------

==================  =======  =======
Cells at placement  TB 8     TB 7
==================  =======  =======
all, macros aside   33,660   31,355
tie cells           3,331    3,331
buffers             3,118    2,945
flip-flops (scan)   3,234    3,226
cell area (um2)     475,204  455,382
utilization         55.0%    53.8%
==================  =======  =======

The floorplan check passed all 15 checks (strips 30.2, 30.1 and 161.1 um; every flip-flop a
scan flip-flop; nothing on TopMetal2).

Not checked
-----------

No clock tree, no fast corner and no route. Congestion was not measured again. The base
run's global route had no overflow at 55% utilization.
