# Leaf balancing again on the global route's parasitics
#
# The tree stage pads its leaves on placement parasitics, which cannot see how the trunk
# routes: on the folded sources lane 1's trees came 0.22 to 0.26 ns later at global route
# than at the tree stage while the others moved by 0.0 to 0.1 ns, and the register spread
# went from 0.25 ns at the tree stage to 0.50 ns at global route and 0.61 ns at sign-off.
# The global route read the sign-off arrivals within -0.13 to +0.08 ns. So, after the route
# stage's repair, each leaf is moved into a window under the latest leaf that cannot come
# earlier: a late leaf loses its pads from the tree stage, as far as they keep it in the
# window, and an early leaf gets more (flow/clock_leaf_balance.tcl). The removals are routed
# in full, the pads incrementally, and a full global route follows. Sourced by flow/global_route_post.tcl with
# the global route's parasitics estimated; CNP_LEAF_WINDOW and CNP_LEAF_PAD as at the tree
# stage.

set block [ord::get_db_block]
set db [ord::get_db]
set pad_tolerance [lindex $::env(CNP_LEAF_PAD) end]
set window $::env(CNP_LEAF_WINDOW)

# Leaves: nets whose driver is a buffer and whose loads hold register clock pins. Returns
# {net driver mean pads padded_delay} for each, where pads are the tree stage's pad buffers
# in series ahead of the driver, nearest first, and padded_delay their delay.
proc cnp_route_leaves {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver NULL
    set times {}
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
        continue
      }
      set inst [$pin getInst]
      if {[[$pin getMTerm] getName] ne "CLK" || [$inst findITerm GCLK] ne "NULL" || [[$inst getMaster] isBlock]} {
        continue
      }
      set arrival [get_property [sta::find_pin "[$inst getName]/CLK"] arrival_max_rise]
      if {$arrival ne "" && $arrival < 1e9} {
        lappend times $arrival
      }
    }
    if {$driver eq "NULL" || $times eq {}
        || [[$driver getMaster] getName] ni {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}} {
      continue
    }
    set mean [expr {[::tcl::mathop::+ 0.0 {*}$times] / [llength $times]}]
    set pads {}
    set input [$driver findITerm A]
    while {1} {
      set above NULL
      foreach pin [[$input getNet] getITerms] {
        if {[$pin isOutputSignal]} {
          set above [$pin getInst]
        }
      }
      if {$above eq "NULL" || ![string match clock_leafpad*_buffer [$above getName]]
          || [llength [[$input getNet] getITerms]] != 2} {
        break
      }
      lappend pads $above
      set input [$above findITerm A]
    }
    set padded_delay 0.0
    if {$pads ne {}} {
      set top [get_property [sta::find_pin "[[lindex $pads end] getName]/A"] arrival_max_rise]
      set bottom [get_property [sta::find_pin "[$driver getName]/A"] arrival_max_rise]
      set padded_delay [expr {$bottom - $top}]
    }
    lappend leaves [list $net $driver $mean $pads $padded_delay]
  }
  return $leaves
}

# Take one pad out of its chain: its load moves to its input net, and it and its output net go.
proc cnp_remove_pad {pad} {
  set input_net [[$pad findITerm A] getNet]
  set output_net [[$pad findITerm X] getNet]
  foreach pin [$output_net getITerms] {
    if {![$pin isOutputSignal]} {
      $pin disconnect
      $pin connect $input_net
    }
  }
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output_net
}

# Pads are routed as they change, and the stage repeats its timing on the routed estimate.
proc cnp_leaf_pad_begin {} {
  global_route -start_incremental
}
proc cnp_leaf_pad_end {} {
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
}

lassign [cnp_register_arrivals clk] mean low high count
puts [format "leaf route: before, registers %.3f to %.3f ns, spread %.3f ns" $low $high [expr {$high - $low}]]

# The latest leaf that no pad removal brings earlier sets the window's top.
set leaves [cnp_route_leaves]
set top 0.0
foreach leaf $leaves {
  lassign $leaf net driver mean pads padded_delay
  set top [expr {max($top, $mean - $padded_delay)}]
}
# Remove pads from the leaves over the window's top, nearest the leaf first, while the leaf
# stays above the top less half the window. Each pad's delay is taken as the chain's mean.
set removed 0
foreach leaf $leaves {
  lassign $leaf net driver mean pads padded_delay
  if {$pads eq {} || $mean <= $top + $pad_tolerance} {
    continue
  }
  set step [expr {$padded_delay / [llength $pads]}]
  foreach pad $pads {
    if {$mean - $step < $top - $window / 2.0} {
      break
    }
    cnp_remove_pad $pad
    set mean [expr {$mean - $step}]
    incr removed
  }
}
# A removed net leaves the incremental route, so the whole design is routed again.
if {$removed > 0} {
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)
  estimate_parasitics -global_routing
}
puts [format "leaf route: window top %.3f ns, %d pads removed from late leaves" $top $removed]

# Pad the early leaves up to the window under that top.
set ::cnp_leaf_top $top
set ::cnp_leaf_pad_prefix clock_routepad
set target 0.0
source $::env(CNP_FLOW_DIR)/clock_leaf_balance.tcl
unset ::cnp_leaf_top ::cnp_leaf_pad_prefix

# Route the whole design again, since incremental routes keep what they found.
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
lassign [cnp_register_arrivals clk] mean low high count
puts [format "leaf route: after a full route, %d pads removed, %d added, registers %.3f to %.3f ns, spread %.3f ns" \
  $removed $pads $low $high [expr {$high - $low}]]
