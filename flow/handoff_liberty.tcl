# Hand-off timing view, one mode and corner

# Each mode and corner is written in a session of its own, because with several corners
# loaded the fast view gets the slow corner's clock-to-output.
source $::env(CNP_FLOW_DIR)/corner_libraries.tcl
set corner $::env(CORNER)
cnp_read_corner $corner
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# Read the mode's constraints without drivers, which the model would count into every arc.
set ::MODE $::env(MODE)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# Write them as read, for the clock periods and the held pins of the view.
write_sdc -digits 4 $::env(HANDOFF_MODE_SDC)

write_timing_model -library_name $::env(LIBRARY_NAME) -cell_name cnp $::env(HANDOFF_LIB)
puts "handoff: wrote $::env(HANDOFF_LIB), mode $::env(MODE), corner $corner"
