# Sistrum-CNP flow settings of the sized clock tree (flow variant "sized")
#
# The variant takes release 1.0.1's placement (make copies the base variant's 3_place) and
# builds the tree to the plan in the specification's clock section ("Clock, power and
# layers"). Everything else is flow/config.mk's.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Leaves: clusters of at most 8 sinks (the kit's fanout limit) and 90 um across, so that
# eight neighbouring slots of a lane register row (11.24 um apart, 78.7 um for eight) share
# one leaf, each driven by a sg13g2_buf_4 (about 24 fF of clock pins and 15 fF of wire).
# Tree levels and the tree roots behind the clock gates: sg13g2_buf_4 and sg13g2_buf_8.
# Tree segments: a sg13g2_buf_8 every 200 um, where 200 um of wire (about 32 fF) and the next
# buffer's input (8.6 fF) leave it near 50 ps of slew; 100 um stacked seven buffers between a
# channel tap and a clock gate in the first sized tree.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 90 \
  -distance_between_buffers 200 -repair_clock_nets -apply_ndr none \
  -buf_list "sg13g2_buf_4 sg13g2_buf_8" -root_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_4
export PRE_CTS_TCL = $(CNP_FLOW_DIR)/cts_hooks_sized.tcl
# A register more than 150 um from its leaf buffer moves to a nearer leaf of its tree: in the
# second sized tree 86% of the registers stood within 100 um and 4% beyond 150 um, up to 530.
export CNP_LEAF_REACH = 150

# Group balancing after the tree: delay cells for the coarse steps and sg13g2_buf_2 for the
# fine ones, each counted at the top of its delay at the slow corner.
# A gate's cells stand behind the gate, where they switch only while it is enabled.
export CNP_BALANCE_CELLS = sg13g2_dlygate4sd3_1 0.70 sg13g2_buf_2 0.15
export CNP_BALANCE_AFTER_GATE = 1

# Leaves more than 0.10 ns under the latest group middle get sg13g2_buf_2 steps of 0.15 ns
# ahead of their leaf buffer (flow/clock_leaf_balance.tcl).
export CNP_LEAF_PAD = sg13g2_buf_2 0.15 0.10

# Macro branch: hung on the lower channel's tap, which the registers' path passes too, with
# its root in the gap halfway between the lowest and highest macro row, and sized for the
# lead, fastest first, before any delay cell. The row buffers stay sg13g2_buf_4 or larger:
# sg13g2_buf_2 rows spread the macros' arrivals by 0.49 ns at sign-off (plan 4). The lead
# stops at 0.92 ns on placement parasitics, because in release 1.0.1 routing added 0.074 ns
# to it (0.940 at the tree stage, 1.014 at sign-off).
export CNP_MACRO_SOURCE = clock_channel0
export CNP_MACRO_SIZES = {sg13g2_buf_16 sg13g2_buf_16 sg13g2_buf_8} {sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_4} \
  {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_4} {sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_4} {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4}
export CNP_MACRO_LEAD_MAX = 0.92
# At global route the branch is sized again, because routing moved the lead by up to 0.09 ns
# from the tree stage. The release's lead rose 0.01 ns from global route to sign-off, and in
# plan 6 the trim's own reading (the flow's mode, on the stage's routes) lay 0.04 ns over a
# func-mode report on a fresh global route, so 0.90 here aims at 0.86 to 0.90 at sign-off. The sets below are tried in turn; they step the
# lead by 0.15 to 0.19 ns (from 0.800 ns with rows of sg13g2_buf_4 to 0.941 with rows of
# sg13g2_buf_8, root sg13g2_buf_2, in plan 5), and rows of mixed sizes spread the macros by
# 0.24 ns, so dummy loads on the root take the lead the rest of the way down
# (flow/macro_lead_trim.tcl).
export POST_GLOBAL_ROUTE_TCL = $(CNP_FLOW_DIR)/global_route_post_sized.tcl
export CNP_MACRO_LEAD_TARGET = 0.90
export CNP_MACRO_TRIM_SIZES = {sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_4} {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_2} \
  {sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_4} {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_4} {sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_4}

# Repair margin for this layout change: the worst optimistic error of the estimate on the 200
# worst endpoints of release 1.0 (specification, sizes and margins).
export SETUP_SLACK_MARGIN = 0.24
