# Lane register placement on a floorplanned database

read_db $::env(PLACE_ODB)
source $::env(CNP_FLOW_DIR)/place_lane_registers.tcl
if {[info exists ::env(PLACED_ODB)]} {
  write_db $::env(PLACED_ODB)
  puts "lane registers: wrote $::env(PLACED_ODB)"
}
