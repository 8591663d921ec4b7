# Before global routing

source $::env(CNP_FLOW_DIR)/repair_design.tcl

source $::env(CNP_FLOW_DIR)/global_route_layers.tcl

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
