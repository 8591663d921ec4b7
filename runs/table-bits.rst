Table size from the first synthesis
===================================

``TABLE_BITS`` was set from the first synthesis of the linted RTL so that the block
comes nearest 32,000 placed cells. Each size was synthesized with the flow's settings on a
copy of the RTL in the build folder (``make table-bits TABLE_BITS=N``), so
``rtl/cnp_pkg.sv`` was not touched. Buffers and ties are left out of the logic count, since
the floorplan removes the synthesis buffers and the resizer adds its own. The estimate adds
15 to 20% for scan, the clock tree and repair.

==========  ======  ========  ===========  ===========  ==============  ============
TABLE_BITS  cells   buffers   flip-flops   logic cells  placed, est.    cell area
==========  ======  ========  ===========  ===========  ==============  ============
7           31,814  6,725     3,226        25,079       28,841-30,095   418,534 um2
8           34,450  7,229     3,234        27,211       31,293-32,653   442,680 um2
9           37,939  8,024     3,242        29,905       34,391-35,886   474,171 um2
==========  ======  ========  ===========  ===========  ==============  ============

By that estimate only 8 brackets 32,000. Sizes 7 and 8 were then placed on the same core
(1,790.40 x 892.08 um) to check it:

==========  ======  ==========  ========  ======  ========  ==========  =========
TABLE_BITS  logic   flip-flops  buffers   ties    total     no ties     func WNS
==========  ======  ==========  ========  ======  ========  ==========  =========
7           21,853  3,226       2,980     3,331   31,390    28,059      +0.335 ns
8           23,977  3,234       3,118     3,331   33,660    30,329      +0.131 ns
==========  ======  ==========  ========  ======  ========  ==========  =========

The estimate leaves out the tie cells. Every flip-flop of the kit has a reset pin, so each
register without a reset gets its own tie-high at the floorplan, and each tied macro input
(``A_BIST_*``, ``A_DLY``, the upper address bits) its own tie-low: 3,331 cells at either size.
The clock tree and hold repair had not run yet. About 500 tree buffers (3,234 sinks at a
fanout of 8) and some hundreds of delay cells at the macros' write pins were expected, so
1,000 to 2,000 cells more.

==========  ===========================  ===========================
TABLE_BITS  expected after the tree,     the same without ties
            ties counted
==========  ===========================  ===========================
7           32,400-33,400                29,100-30,100
8           34,700-35,700                31,300-32,300
==========  ===========================  ===========================

Counted as sign-off counts placed cells (ties included), 7 lands within about 1,000 cells
of the 32,000 and 8 about 3,000 over. If tie cells are left out of the count, or shared
between up to eight loads (which would remove about 2,900 of them), 8 is the nearest. Both
sizes meet the placement target. Their func WNS differ at the ``m_axis_tready`` port path,
which moves from one placement to the next. ``TABLE_BITS`` was set to 7 in ``e5b015d``
(``placed-table-bits-7.rst``).
