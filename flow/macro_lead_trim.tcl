# Macro lead at global route
#
# The tree stage sizes the macro branch on placement parasitics, and routing then moves the
# lead by up to 0.09 ns (the sized trees' plans 3 and 4). At global route the estimate read
# the release's lead within 0.01 ns of sign-off, so the branch is sized again here: each set
# of {root row pin} buffers in CNP_MACRO_TRIM_SIZES is put in, with the changed nets routed
# again, and the set whose lead lies nearest CNP_MACRO_LEAD_TARGET from above stays, among the
# sets whose macros' own arrivals lie within 0.10 ns of each other (weak row buffers spread
# them by up to 0.49 ns in plan 4). The search stops at a set within 0.02 ns of the target.
# Dummy loads on the root then take the lead down in finer steps. Sourced as the sized
# variant's POST_GLOBAL_ROUTE_TCL.

source $::env(CNP_FLOW_DIR)/clock_arrivals.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set target $::env(CNP_MACRO_LEAD_TARGET)
set root_buffer [$block findInst macro_clock_root]
set row_buffers {}
set pin_buffers {}
set ::cnp_half_buffers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match macro_clock_half*_buffer $name]} {
    lappend ::cnp_half_buffers $inst
  } elseif {[string match macro_clock_row*_buffer $name]} {
    lappend row_buffers $inst
  } elseif {[string match macro_clock_u_*_buffer $name]} {
    lappend pin_buffers $inst
  }
}
if {$root_buffer eq "NULL" || [llength $row_buffers] != 4 || [llength $pin_buffers] != 8} {
  error "macro lead trim: the branch has [llength $row_buffers] row and [llength $pin_buffers] pin buffers, expected 4 and 8"
}

# Return the lead and the spread of the macros' own arrivals.
proc cnp_branch_lead {} {
  estimate_parasitics -global_routing
  set registers [cnp_register_arrivals clk]
  lassign [cnp_macro_arrivals] mean low high
  return [list [expr {[lindex $registers 0] - $mean}] [expr {$high - $low}]]
}

# The incremental routes keep overflow, as the first global route does; a route through a
# blocked cell stopped the folded netlist's build (GRT-0116). Once the branch has changed, the
# whole design is routed again with the first route's settings, so that the guides that the
# detailed router takes come from a full route.
set ::cnp_rerouted 0
proc cnp_branch_sizes {root_buffer row_buffers pin_buffers sizes} {
  set db [ord::get_db]
  global_route -start_incremental
  if {[llength $sizes] == 4} {
    lassign $sizes root_master half_master row_master pin_master
    foreach buffer $::cnp_half_buffers {
      $buffer swapMaster [$db findMaster $half_master]
    }
  } else {
    lassign $sizes root_master row_master pin_master
  }
  $root_buffer swapMaster [$db findMaster $root_master]
  # one row master for every row, or {outer inner}: one for the two rows farthest from the
  # root and one for the two nearest, so that a stronger buffer makes up the longer wire
  lassign [$root_buffer getLocation] root_x root_y
  foreach buffer $row_buffers {
    lassign [$buffer getLocation] x y
    set index [lsearch -exact [lsort -real -decreasing [lmap other $row_buffers {
      expr {abs([lindex [$other getLocation] 1] - $root_y)}}]] [expr {abs($y - $root_y)}]]
    set master [lindex $row_master [expr {[llength $row_master] == 2 && $index >= 2 ? 1 : 0}]]
    $buffer swapMaster [$db findMaster $master]
  }
  foreach buffer $pin_buffers {
    $buffer swapMaster [$db findMaster $pin_master]
  }
  detailed_placement
  global_route -end_incremental -allow_congestion
  set ::cnp_rerouted 1
}

set current [list [[$root_buffer getMaster] getName] {*}[lmap buffer [lrange $::cnp_half_buffers 0 0] {
  [$buffer getMaster] getName}] [[[lindex $row_buffers 0] getMaster] getName] [[[lindex $pin_buffers 0] getMaster] getName]]
lassign [cnp_branch_lead] lead spread
puts [format "macro lead trim: branch %s, lead %.3f ns, macros within %.3f ns at global route" $current $lead $spread]
# A set is better when its macros lie within 0.10 ns of each other and the other's do not,
# then when its lead lies within 0.02 ns of the target and the other's does not, then when its
# lead lies at or above the target, where dummy loads can take it down, and then when its
# lead lies nearer the target.
proc cnp_better {lead spread best_lead best_spread target} {
  if {($spread <= 0.10) != ($best_spread <= 0.10)} {
    return [expr {$spread <= 0.10}]
  }
  if {(abs($lead - $target) <= 0.02) != (abs($best_lead - $target) <= 0.02)} {
    return [expr {abs($lead - $target) <= 0.02}]
  }
  if {($lead >= $target) != ($best_lead >= $target)} {
    return [expr {$lead >= $target}]
  }
  return [expr {abs($lead - $target) < abs($best_lead - $target)}]
}

set best $current
set best_lead $lead
set best_spread $spread
set sizes $current
if {abs($lead - $target) > 0.02 || $spread > 0.10} {
  foreach sizes $::env(CNP_MACRO_TRIM_SIZES) {
    cnp_branch_sizes $root_buffer $row_buffers $pin_buffers $sizes
    lassign [cnp_branch_lead] lead spread
    puts [format "macro lead trim: branch %s, lead %.3f ns, macros within %.3f ns" $sizes $lead $spread]
    if {[cnp_better $lead $spread $best_lead $best_spread $target]} {
      set best $sizes
      set best_lead $lead
      set best_spread $spread
    }
    if {abs($lead - $target) <= 0.02 && $spread <= 0.10} {
      break
    }
  }
  if {$best ne $sizes} {
    cnp_branch_sizes $root_buffer $row_buffers $pin_buffers $best
    lassign [cnp_branch_lead] best_lead best_spread
  }
}
puts [format "macro lead trim: branch %s, lead %.3f ns (target %.2f), macros within %.3f ns" \
  $best $best_lead $target $best_spread]

# The sizes step the lead by 0.15 to 0.19 ns. Dummy loads on the root's output, each an
# sg13g2_inv_4 (11.2 fF) with its output open beside the root, as the tree builder's own
# balancing loads, slow the whole branch in steps of about 0.03 ns until the lead is at most
# 0.02 ns over the target. Every row sees the same root, so the macros stay together.
set trunk_net [[$root_buffer findITerm X] getNet]
lassign [$root_buffer getLocation] root_x root_y
set loads 0
# Every load of the root counts against the fanout limit of 8, its own buffers too.
while {$best_lead > $target + 0.02 && [llength [$trunk_net getITerms]] - 1 < 8} {
  global_route -start_incremental
  set load [odb::dbInst_create $block [$db findMaster sg13g2_inv_4] macro_clock_load$loads]
  [$load findITerm A] connect $trunk_net
  $load setLocation $root_x [expr {$root_y + round(4.0 * [$block getDbUnitsPerMicron])}]
  $load setPlacementStatus PLACED
  global_connect
  detailed_placement
  global_route -end_incremental -allow_congestion
  set ::cnp_rerouted 1
  incr loads
  lassign [cnp_branch_lead] best_lead best_spread
  puts [format "macro lead trim: %d dummy loads, lead %.3f ns, macros within %.3f ns" $loads $best_lead $best_spread]
}
puts [format "macro lead trim: branch %s with %d dummy loads stays, lead %.3f ns (target %.2f), macros within %.3f ns" \
  $best $loads $best_lead $target $best_spread]

# full route of the changed design
if {$::cnp_rerouted} {
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)
  lassign [cnp_branch_lead] lead spread
  puts [format "macro lead trim: routed again, lead %.3f ns, macros within %.3f ns" $lead $spread]
}
