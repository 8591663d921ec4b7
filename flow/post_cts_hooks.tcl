# After the clock tree

source $::env(CNP_FLOW_DIR)/clock_arrivals.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Balance the register groups
# The tree builder leaves the listed nets unbalanced against each other. Each entry pin heads
# one group of registers (a clock gate, a channel's ungated registers, the ring registers or
# a gated clock's far channel), and buffers ahead of the early entries bring every group's
# middle arrival to the latest one's.
set ::clock_tree_built 1
read_sdc $::env(CNP_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc cnp_group_arrivals {} {
  set entries [dict create]
  foreach entry $::cnp_clock_entries {
    dict set entries $entry 1
  }
  set group_of [dict create]
  set groups [dict create]
  foreach pin [all_registers -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match *slgcp* $cell] || [string match RM_IHPSG13* $cell]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival > 1e9} {
      continue
    }
    set input [sta::sta_to_db_pin $pin]
    set visited {}
    set group ""
    while {$group eq ""} {
      set net [$input getNet]
      set driver NULL
      if {$net ne "NULL"} {
        foreach load [$net getITerms] {
          if {[$load isOutputSignal]} {
            set driver [$load getInst]
          }
        }
      }
      if {$driver eq "NULL"} {
        break
      }
      set name [$driver getName]
      if {[dict exists $group_of $name]} {
        set group [dict get $group_of $name]
        break
      }
      lappend visited $name
      foreach pin_name {A CLK A1} {
        if {[dict exists $entries $name/$pin_name]} {
          set group $name/$pin_name
        }
      }
      if {$group ne ""} {
        break
      }
      set input [$driver findITerm A]
      if {$input eq "NULL"} {
        set input [$driver findITerm CLK]
      }
      if {$input eq "NULL"} {
        set input [$driver findITerm A1]
      }
      if {$input eq "NULL"} {
        break
      }
    }
    foreach name $visited {
      dict set group_of $name $group
    }
    if {$group ne ""} {
      dict lappend groups $group $arrival
    }
  }
  return $groups
}

# Count each delay cell at the top of its range, so that no group passes the latest one and
# the rounds close in from below.
set delay_cells {sg13g2_dlygate4sd3_1 0.70 sg13g2_buf_4 0.15}
set padded 0
for {set round 0} {$round < 5} {incr round} {
  set groups [cnp_group_arrivals]
  set centers [dict create]
  dict for {entry times} $groups {
    dict set centers $entry [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
  }
  set target [tcl::mathfunc::max {*}[dict values $centers]]
  set inserted 0
  dict for {entry center} $centers {
    lassign [split $entry /] inst_name pin_name
    set pin [[$block findInst $inst_name] findITerm $pin_name]
    lassign [$pin getAvgXY] found x y
    set deficit [expr {$target - $center}]
    foreach {master step} $delay_cells {
      set count [expr {int($deficit / $step)}]
      set deficit [expr {$deficit - $count * $step}]
      for {set index 0} {$index < $count} {incr index} {
        set upstream [$pin getNet]
        $pin disconnect
        set net [odb::dbNet_create $block clock_balance$padded]
        $net setSigType CLOCK
        set buffer [odb::dbInst_create $block [$db findMaster $master] clock_balance${padded}_buffer]
        [$buffer findITerm A] connect $upstream
        [$buffer findITerm X] connect $net
        $pin connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr padded
        incr inserted
      }
    }
  }
  puts [format "post cts hooks: round %d, %d groups, latest middle %.3f ns, %d balance cells added" \
    $round [dict size $centers] $target $inserted]
  if {$inserted == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
lassign [cnp_register_arrivals clk] mean low high count
puts [format "post cts hooks: %d balance cells, registers %.3f to %.3f ns, spread %.3f ns" \
  $padded $low $high [expr {$high - $low}]]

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

# Delay the whole branch while the lead is over 0.95 ns, one cell at a time ahead of the root
# buffer, to keep the write setup at the macros. The cell shrinks as the lead nears 0.9 ns,
# because a single delay cell steps by more than the 0.8 to 1.0 ns window.
proc cnp_macro_lead {} {
  set registers [cnp_register_arrivals clk]
  set macros [cnp_macro_arrivals]
  return [list [expr {[lindex $registers 0] - [lindex $macros 0]}] $registers $macros]
}
lassign [cnp_macro_lead] lead registers macros
puts [format "post cts hooks: registers %.3f ns mean (%.3f to %.3f, %d), macros %.3f ns, lead %.3f ns" \
  {*}$registers [lindex $macros 0] $lead]
set delays 0
while {$lead > 0.95 && $delays < 8} {
  set excess [expr {$lead - 0.9}]
  set master [expr {$excess > 0.75 ? "sg13g2_dlygate4sd3_1" : $excess > 0.35 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_4"}]
  set delay_net [odb::dbNet_create $block macro_clock_delay$delays]
  $delay_net setSigType CLOCK
  set delay_cell [odb::dbInst_create $block [$db findMaster $master] macro_clock_delay${delays}_cell]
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
