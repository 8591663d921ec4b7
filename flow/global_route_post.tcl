# After global route and its repair

# Check the clock wires again, since the route stage's repair and legalization can move a
# clock cell or a register.
source $::env(CNP_FLOW_DIR)/clock_wire.tcl
cnp_check_clock_wires "global route"
