# After the clock tree

source $::env(CNP_FLOW_DIR)/clock_arrivals.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Parasitics for timing the register tree while it is balanced. A flow variant takes them
# from a global route of the whole design (CNP_TREE_GLOBAL_ROUTE): on the folded sources the
# placement estimate put lane 1's trees 0.12 ns after lane 0's at their clock gates, and
# the global route 0.24 ns, because the gate tree's long nets run through the crowded
# channels; the balancing on placement parasitics left a spread of 0.25 ns at the tree
# stage and 0.61 ns at sign-off, while the global route read sign-off within -0.13 to
# +0.08 ns. The macro branch keeps the placement estimate that its lead target is set for.
proc cnp_tree_parasitics {} {
  if {[info exists ::env(CNP_TREE_GLOBAL_ROUTE)] && $::env(CNP_TREE_GLOBAL_ROUTE)} {
    # The tree stage's environment lacks the route stage's settings, so flow/config.mk's
    # layers and global route arguments stand here.
    if {![info exists ::cnp_tree_routing]} {
      foreach {name value} {MIN_ROUTING_LAYER Metal2 MAX_ROUTING_LAYER Metal5} {
        if {![info exists ::env($name)]} {
          set ::env($name) $value
        }
      }
      source $::env(CNP_FLOW_DIR)/fastroute.tcl
      source $::env(CNP_FLOW_DIR)/global_route_layers.tcl
      set ::cnp_tree_routing 1
    }
    global_route -congestion_iterations 20 -allow_congestion
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}
proc cnp_leaf_pad_begin {} {}
proc cnp_leaf_pad_end {} {
  detailed_placement
  cnp_tree_parasitics
}

# A flow variant brings the tree builder's buffers back into their channel first
# (CNP_TREE_CHANNELS, flow/clock_channels.tcl).
if {[info exists ::env(CNP_TREE_CHANNELS)] && $::env(CNP_TREE_CHANNELS)} {
  source $::env(CNP_FLOW_DIR)/clock_channels.tcl
  cnp_tree_buffers_to_channels
}

# Balance the register groups
# The tree builder leaves the listed nets unbalanced against each other. Each entry pin heads
# one group of registers (a clock gate, a channel's ungated registers, the ring registers or
# a gated clock's far channel), and buffers ahead of the early entries bring every group's
# middle arrival to the latest one's.
set ::clock_tree_built 1
read_sdc $::env(CNP_SDC_FILE)
set_propagated_clock [all_clocks]
cnp_tree_parasitics

# A flow variant may bring far sinks back to a nearer leaf first (CNP_LEAF_REACH). It runs
# on the timed tree, because a new leaf's driver is chosen by its latency too.
if {[info exists ::env(CNP_LEAF_REACH)]} {
  source $::env(CNP_FLOW_DIR)/clock_leaves.tcl
  cnp_tree_parasitics
}

# Size up any tree buffer over its load budget ahead of the balancing, which then times the
# final sizes.
source $::env(CNP_FLOW_DIR)/clock_wire.tcl
set resized [cnp_repair_clock_wires]
puts "post cts hooks: $resized tree buffers sized up for their load"
if {$resized > 0} {
  detailed_placement
  cnp_tree_parasitics
}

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
# the rounds close in from below. A flow variant may give its own cells and steps in
# CNP_BALANCE_CELLS.
set delay_cells {sg13g2_dlygate4sd3_1 0.70 sg13g2_buf_4 0.15}
if {[info exists ::env(CNP_BALANCE_CELLS)]} {
  set delay_cells $::env(CNP_BALANCE_CELLS)
}
# CNP_BALANCE_AFTER_GATE = 1 puts a clock gate's cells behind the gate instead of ahead of it.
set ::cnp_balance_after_gate [expr {[info exists ::env(CNP_BALANCE_AFTER_GATE)] && $::env(CNP_BALANCE_AFTER_GATE)}]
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
        set gate_output [[$pin getInst] findITerm GCLK]
        if {$::cnp_balance_after_gate && $gate_output ne "NULL"} {
          # Delay a clock gate's group behind the gate, where the clock switches only while
          # the gate is enabled: the buffer takes every load of the gated net.
          set gated [$gate_output getNet]
          set net [odb::dbNet_create $block clock_balance$padded]
          $net setSigType CLOCK
          set buffer [odb::dbInst_create $block [$db findMaster $master] clock_balance${padded}_buffer]
          foreach load [$gated getITerms] {
            if {![$load isOutputSignal]} {
              $load disconnect
              $load connect $net
            }
          }
          [$buffer findITerm A] connect $gated
          [$buffer findITerm X] connect $net
          lassign [$gate_output getAvgXY] found x y
        } else {
          set buffer [cnp_clock_buffer_ahead $pin $master clock_balance$padded]
        }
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
  cnp_tree_parasitics
}
lassign [cnp_register_arrivals clk] mean low high count
puts [format "post cts hooks: %d balance cells, registers %.3f to %.3f ns, spread %.3f ns" \
  $padded $low $high [expr {$high - $low}]]
# A flow variant may balance the leaves as well (CNP_LEAF_PAD).
if {[info exists ::env(CNP_LEAF_PAD)]} {
  source $::env(CNP_FLOW_DIR)/clock_leaf_balance.tcl
}

# Size up any tree buffer over 90% of its load budget, because the route stage's legalization
# moves the pads on its net: one net at 93% of its budget after the tree stage stood at
# 100.4% at global route.
set resized [cnp_repair_clock_wires 0.9]
puts "post cts hooks: $resized tree buffers sized up to keep their load under 90% of the budget"
if {$resized > 0} {
  detailed_placement
}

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
# A flow variant may hang the branch on a net of the register trunk instead of the clock pin
# (CNP_MACRO_SOURCE), so that the branch shares the trunk with the registers and needs less
# delay for its lead. The root buffer then stands in the gap halfway between the lowest and
# the highest macro row, so that the rows see equal wire from it.
if {[info exists ::env(CNP_MACRO_SOURCE)]} {
  set source_net [$block findNet $::env(CNP_MACRO_SOURCE)]
  [$root_buffer findITerm A] disconnect
  [$root_buffer findITerm A] connect $source_net
  set row_ys [lmap macro $::cnp_macros {lindex [[$macro findITerm A_CLK] getAvgXY] 2}]
  $root_buffer setLocation [expr {round($gap_x * $dbu)}] \
    [expr {round(([tcl::mathfunc::min {*}$row_ys] + [tcl::mathfunc::max {*}$row_ys]) / 2.0)}]
}

set rows {}
foreach macro $::cnp_macros {
  set pin_y [lindex [[$macro findITerm A_CLK] getAvgXY] 2]
  dict lappend rows $pin_y $macro
}

# A flow variant may put a buffer between the root and each pair of rows on one side of it
# (CNP_MACRO_HALVES), at the pair's middle, so that every row sees the same wire.
set half_buffers {}
set half_nets {}
if {[info exists ::env(CNP_MACRO_HALVES)] && $::env(CNP_MACRO_HALVES)} {
  lassign [$root_buffer getLocation] root_x root_y
  foreach side {0 1} {
    set side_rows {}
    foreach pin_y [dict keys $rows] {
      if {($pin_y < $root_y) == $side} {
        lappend side_rows $pin_y
      }
    }
    set half_y [expr {round(([tcl::mathfunc::min {*}$side_rows] + [tcl::mathfunc::max {*}$side_rows]) / 2.0)}]
    set half_net [odb::dbNet_create $block macro_clock_half$side]
    $half_net setSigType CLOCK
    set half_buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] macro_clock_half${side}_buffer]
    [$half_buffer findITerm A] connect $trunk_net
    [$half_buffer findITerm X] connect $half_net
    $half_buffer setLocation [expr {round($gap_x * $dbu)}] $half_y
    $half_buffer setPlacementStatus PLACED
    lappend half_buffers $half_buffer
    dict set half_nets $side $half_net
  }
}

set index 0
set row_buffers {}
set pin_buffers {}
dict for {pin_y macros} $rows {
  set row_net [odb::dbNet_create $block macro_clock_row$index]
  $row_net setSigType CLOCK
  set row_buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] macro_clock_row${index}_buffer]
  if {$half_nets ne {}} {
    [$row_buffer findITerm A] connect [dict get $half_nets [expr {$pin_y < $root_y}]]
  } else {
    [$row_buffer findITerm A] connect $trunk_net
  }
  [$row_buffer findITerm X] connect $row_net
  $row_buffer setLocation [expr {round($gap_x * $dbu)}] $pin_y
  $row_buffer setPlacementStatus PLACED
  lappend row_buffers $row_buffer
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
    lappend pin_buffers $leaf_buffer
    $pin connect $leaf_net
  }
  incr index
}
global_connect
detailed_placement
puts "post cts hooks: macro branch with $index row buffers"

# A flow variant may route the branch's long nets at double width and spacing
# (CNP_MACRO_NDR), because coupling on the routed rows spread the macros by 0.29 ns in the
# first tree with spares, where two rows' nets carried 2.6 times the others' capacitance.
if {[info exists ::env(CNP_MACRO_NDR)] && $::env(CNP_MACRO_NDR)} {
  create_ndr -name macro_clock -spacing {Metal2:Metal5 *2} -width {Metal2:Metal5 *2}
  foreach net [$block getNets] {
    if {[regexp {^macro_clock_(trunk|half\d+|row\d+)$} [$net getName]]} {
      assign_ndr -ndr macro_clock -net [$net getName]
    }
  }
}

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
# A flow variant may size the branch for the lead instead: CNP_MACRO_SIZES lists sets of
# {root row pin} buffers, each slower than the one before, and the first set that brings the
# lead under 0.95 ns (or CNP_MACRO_LEAD_MAX) stays. Delay cells follow only if none does.
set lead_max 0.95
if {[info exists ::env(CNP_MACRO_LEAD_MAX)]} {
  set lead_max $::env(CNP_MACRO_LEAD_MAX)
}
if {[info exists ::env(CNP_MACRO_SIZES)]} {
  foreach sizes $::env(CNP_MACRO_SIZES) {
    if {$lead <= $lead_max} {
      break
    }
    if {[llength $sizes] == 4} {
      lassign $sizes root_master half_master row_master pin_master
      foreach buffer $half_buffers {
        $buffer swapMaster [$db findMaster $half_master]
      }
    } else {
      lassign $sizes root_master row_master pin_master
    }
    $root_buffer swapMaster [$db findMaster $root_master]
    foreach buffer $row_buffers {
      $buffer swapMaster [$db findMaster $row_master]
    }
    foreach buffer $pin_buffers {
      $buffer swapMaster [$db findMaster $pin_master]
    }
    detailed_placement
    estimate_parasitics -placement
    lassign [cnp_macro_lead] lead registers macros
    puts [format "post cts hooks: branch %s, lead %.3f ns" $sizes $lead]
  }
}
# The delay cells aim at CNP_MACRO_TREE_LEAD, or 0.05 ns under the most that stays.
set lead_target [expr {$lead_max - 0.05}]
if {[info exists ::env(CNP_MACRO_TREE_LEAD)]} {
  set lead_target $::env(CNP_MACRO_TREE_LEAD)
}
set delays 0
while {$lead > $lead_max && $delays < 8} {
  set excess [expr {$lead - $lead_target}]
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
  # Put the cell beside a root that hangs on the register trunk, and above the clock pin
  # otherwise.
  if {[info exists ::env(CNP_MACRO_SOURCE)]} {
    lassign [$root_buffer getLocation] root_x root_y
    $delay_cell setLocation $root_x [expr {round($root_y - (8.0 + 8.0 * $delays) * $dbu)}]
  } else {
    $delay_cell setLocation [expr {round($gap_x * $dbu)}] [expr {round((20.0 + 8.0 * $delays) * $dbu)}]
  }
  $delay_cell setPlacementStatus PLACED
  incr delays
  global_connect
  detailed_placement
  estimate_parasitics -placement
  lassign [cnp_macro_lead] lead registers macros
  puts [format "post cts hooks: %d delay cells, lead %.3f ns" $delays $lead]
}
set ::cnp_macro_lead $lead

# Stop here if a clock net is over its fanout or load budget, or a clock pin lies beyond its
# reach.
cnp_check_clock_wires "clock tree"
estimate_parasitics -placement
lassign [cnp_macro_lead] lead registers macros
puts [format "post cts hooks: lead %.3f ns before repair" $lead]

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

# Leave no route guides of the tree stage's own global routes in the database: the route
# stage's detailed router stopped on clock buffer outputs that no guide visited (DRT-0222)
# when the tree stage's guides stayed in it.
if {[info exists ::cnp_tree_routing]} {
  foreach net [$block getNets] {
    $net clearGuides
  }
  puts "post cts hooks: route guides of the tree stage cleared"
}
