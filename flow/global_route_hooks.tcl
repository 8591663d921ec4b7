# Before global routing

source $::env(CNP_FLOW_DIR)/repair_design.tcl

# Derate Metal2 and Metal3 harder than the floorplan's settings, to leave the detailed router
# room beside the cell pins. The placer keeps the floorplan's values.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Release the scan enable tree, which was held only from the placement repair, so that the
# antenna repair after the route can put diodes on its nets (ODB-0373).
set released 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch] && ([string match scan_enable_* [$net getName]] || [$net getName] eq "scan_en")} {
    $net setDoNotTouch 0
    incr released
  }
}
puts "global route hooks: $released scan enable nets released"
