# After global route and its repair

source $::env(CNP_FLOW_DIR)/clock_wire.tcl
source $::env(CNP_FLOW_DIR)/clock_arrivals.tcl

# A flow variant balances the leaves again on the global route's parasitics
# (CNP_LEAF_ROUTE, flow/clock_leaf_route.tcl).
if {[info exists ::env(CNP_LEAF_ROUTE)] && $::env(CNP_LEAF_ROUTE)} {
  source $::env(CNP_FLOW_DIR)/clock_leaf_route.tcl
}

# Check the clock wires again, since the route stage's repair and legalization can move a
# clock cell or a register.
cnp_check_clock_wires "global route"
