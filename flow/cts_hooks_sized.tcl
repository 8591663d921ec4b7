# Before the clock tree, in the sized variant: the clock gates move to the middle of their
# registers, then the released hooks take the macros off the clock and build the trunk.

source $::env(CNP_FLOW_DIR)/clock_gates_place.tcl
source $::env(CNP_FLOW_DIR)/cts_hooks.tcl
