# After the clock tree

source $::env(CNP_FLOW_DIR)/clock_arrivals.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Hang the macros on a branch from the clock port: a buffer at the pin, one buffer per macro
# row in the gap between the macro columns, and one beside each A_CLK pin. The pins lie
# 400 um either side of the gap, and a row buffer that drove them itself left 151 ps of
# slew at the typical corner.
set root_net [$block findNet $::cnp_macro_clock_net]
set gap_x 834.0
set trunk_net [odb::dbNet_create $block macro_clock_trunk]
$trunk_net setSigType CLOCK
set root_buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] macro_clock_root]
[$root_buffer findITerm A] connect $root_net
[$root_buffer findITerm X] connect $trunk_net
$root_buffer setLocation [expr {round($gap_x * $dbu)}] [expr {round(12.0 * $dbu)}]
$root_buffer setPlacementStatus PLACED

set rows {}
foreach macro $::cnp_macros {
  set pin_y [lindex [[$macro findITerm A_CLK] getAvgXY] 2]
  dict lappend rows $pin_y $macro
}
set index 0
dict for {pin_y macros} $rows {
  set row_net [odb::dbNet_create $block macro_clock_row$index]
  $row_net setSigType CLOCK
  set row_buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] macro_clock_row${index}_buffer]
  [$row_buffer findITerm A] connect $trunk_net
  [$row_buffer findITerm X] connect $row_net
  $row_buffer setLocation [expr {round($gap_x * $dbu)}] $pin_y
  $row_buffer setPlacementStatus PLACED
  foreach macro $macros {
    set pin [$macro findITerm A_CLK]
    lassign [$pin getAvgXY] found pin_x
    set name [string map {. _} [$macro getName]]
    set leaf_net [odb::dbNet_create $block macro_clock_$name]
    $leaf_net setSigType CLOCK
    set leaf_buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] macro_clock_${name}_buffer]
    [$leaf_buffer findITerm A] connect $row_net
    [$leaf_buffer findITerm X] connect $leaf_net
    $leaf_buffer setLocation $pin_x $pin_y
    $leaf_buffer setPlacementStatus PLACED
    $pin connect $leaf_net
  }
  incr index
}
global_connect
detailed_placement
puts "post cts hooks: macro branch with $index row buffers"

# Time the built tree with the port budgets against the registers' mean arrival.
set ::clock_tree_built 1
read_sdc $::env(CNP_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay the whole branch while the lead is over 0.95 ns, one delay cell at a time ahead of
# the root buffer, to keep the write setup at the macros.
proc cnp_macro_lead {} {
  set registers [cnp_register_arrivals clk]
  set macros [cnp_macro_arrivals]
  return [list [expr {[lindex $registers 0] - [lindex $macros 0]}] $registers $macros]
}
lassign [cnp_macro_lead] lead registers macros
puts [format "post cts hooks: registers %.3f ns mean (%.3f to %.3f, %d), macros %.3f ns, lead %.3f ns" \
  {*}$registers [lindex $macros 0] $lead]
set delays 0
while {$lead > 0.95 && $delays < 4} {
  set delay_net [odb::dbNet_create $block macro_clock_delay$delays]
  $delay_net setSigType CLOCK
  set delay_cell [odb::dbInst_create $block [$db findMaster sg13g2_dlygate4sd1_1] macro_clock_delay${delays}_cell]
  set input [$root_buffer findITerm A]
  set upstream [$input getNet]
  $input disconnect
  [$delay_cell findITerm A] connect $upstream
  [$delay_cell findITerm X] connect $delay_net
  $input connect $delay_net
  $delay_cell setLocation [expr {round($gap_x * $dbu)}] [expr {round((20.0 + 8.0 * $delays) * $dbu)}]
  $delay_cell setPlacementStatus PLACED
  incr delays
  global_connect
  detailed_placement
  estimate_parasitics -placement
  lassign [cnp_macro_lead] lead registers macros
  puts [format "post cts hooks: %d delay cells, lead %.3f ns" $delays $lead]
}
set ::cnp_macro_lead $lead

# Repair setup and hold at both corners with the tree in place.
report_worst_slack -max
report_worst_slack -min
repair_timing_helper
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement

# Report what the repair left.
set ::cnp_report_file $::env(REPORTS_DIR)/4_cnp_tree_timing.rpt
set ::cnp_report_corners {slow fast}
source $::env(CNP_FLOW_DIR)/report_tree_timing.tcl
