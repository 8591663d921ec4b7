# After global route, in the sized variant: the macro branch is sized for its lead on the
# global-route parasitics.

source $::env(CNP_FLOW_DIR)/macro_lead_trim.tcl
