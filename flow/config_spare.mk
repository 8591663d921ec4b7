# Sistrum-CNP flow settings with spare cell islands (flow variant "spare")
#
# The variant takes release 1.0.1's placement, adds the spare cell islands that
# scripts/spare_plan.py plans from that placement (flow/spares.tcl, run by the Makefile) and
# builds the sized clock tree
# of flow/config_sized.mk, with the changes below.

include $(dir $(lastword $(MAKEFILE_LIST)))config_sized.mk

# clock tree
# Move sinks from 140 um on, so that the later legalizations keep every clock pin within the
# 150 um that the plan allows: the first tree with spares left one at 150.0 um.
export CNP_LEAF_REACH = 140
# Pad the leaves up to 0.20 ns under the latest leaf, with 0.06 ns of tolerance: on the
# folded sources the sized tree left whole gated groups 0.25 ns over the latest group middle,
# and the register spread at 0.37 ns after padding to that middle. The pads are delay cells
# and sg13g2_buf_1, each counted at the top of its delay at the slow corner, because they
# give twice the delay of sg13g2_buf_2 steps for their switching energy (1,178 such steps
# raised the clock power estimate from 6.10 to 7.15 mW).
export CNP_LEAF_WINDOW = 0.20
# Move each leaf that lies more than 0.26 ns over the latest group middle up its tree first:
# in release 1.5 single leaves on the far-sink buffers stood 0.35 ns over it and set the
# window's top. With 0.15 ns, 42 leaves moved and loaded the levels above them, and the
# latest leaf came later than before (2.905 against 2.856 ns).
export CNP_LEAF_TOP = 0.26
export CNP_LEAF_PAD = sg13g2_dlygate4sd3_1 0.62 sg13g2_dlygate4sd1_1 0.25 sg13g2_buf_1 0.14 0.06
# Keep the tree builder's buffers in the channel of their driver and loads
# (flow/clock_channels.tcl).
export CNP_TREE_CHANNELS = 1
# Time the register tree on a global route while it is balanced (flow/post_cts_hooks.tcl):
# on placement parasitics lane 1's trees came 0.22 to 0.26 ns later at global route than
# the tree stage had balanced them, and the spread rose from 0.25 to 0.61 ns at sign-off.
export CNP_TREE_GLOBAL_ROUTE = 1

# Macro branch: the root drives one buffer in the gap at the middle of each lane's two macro
# rows, and each of those drives its two rows, so that every row sees the same wire from the
# root. The sets are {root half row pin}, fastest first, and each keeps every buffer within
# its clock load budget (flow/clock_wire.tcl): the root's 220 um of trunk and the rows' 400 um
# each way take a sg13g2_buf_8 at least (216 and 172 fF on the folded baseline), the halves'
# 150 um a sg13g2_buf_4. The lead is then set with delay cells ahead of the root.
export CNP_MACRO_HALVES = 1
export CNP_MACRO_NDR = 1
export CNP_MACRO_SIZES = {sg13g2_buf_16 sg13g2_buf_16 sg13g2_buf_16 sg13g2_buf_8} \
  {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_8} {sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_4} \
  {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_4} {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_2}
# The ECO owns the lead: it sets the branch on the sign-off parasitics to 0.90 ns before its
# hold repair (flow/macro_balance_eco.tcl). The tree stage builds the branch to the lead that
# will give, 0.154 ns under it: the folded baseline's final branch led by 0.783 ns on
# placement parasitics and by 0.937 ns at sign-off (specification, sizes and margins).
export CNP_MACRO_TREE_LEAD = 0.75
export CNP_MACRO_LEAD_MAX = 0.80
# No stage between the tree and the ECO changes the branch; the route stage only checks the
# clock wires.
export POST_GLOBAL_ROUTE_TCL = $(CNP_FLOW_DIR)/global_route_post.tcl

# repair
# The worst optimistic error of the estimate on the 200 worst endpoints of release 1.1
# (specification, sizes and margins).
export SETUP_SLACK_MARGIN = 0.32
