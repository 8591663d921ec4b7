# Tree buffers back into their channel
#
# The tree builder sets its branch points by the geometry of its sinks, and the legalizer
# then moves a point that falls in the macro rows to the nearest free row, which can lie in
# the other channel. On the folded sources clkbuf_1_0_1_clock_gates0 of lane 1's clock gate
# tree came to stand at y = 522 um in lane 0's channel, so that its input and output wires
# crossed the middle macro rows through the gap: on placement parasitics that cost nothing,
# at global route 0.27 to 0.57 ns, varying from route to route with the gap's congestion,
# and lane 1's trees arrived 0.22 to 0.50 ns after lane 0's. Each tree builder's buffer that
# stands inside the macro columns, in another channel than the one that holds the centre of
# its driver and loads, moves to that channel's nearest edge and is legalized there. So does
# each of the tree builder's dummy loads (clkload*), whose input alone is connected, since
# the router takes the wire to a dummy load in the other channel round the macro rows.
# Sourced by flow/post_cts_hooks.tcl after the tree builder, with flow/clock_tree.tcl's
# channels and columns (::cnp_channels, ::cnp_columns).

proc cnp_tree_buffers_to_channels {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]]} {
      set pins [list [$inst findITerm A] [$inst findITerm X]]
    } elseif {[string match clkload* [$inst getName]]} {
      set pins [list [$inst findITerm A]]
    } else {
      continue
    }
    lassign [[lindex $pins end] getAvgXY] found x y
    lassign $::cnp_columns columns_west columns_east gap_west gap_east
    if {$x < $columns_west || $x > $columns_east || ($x > $gap_west && $x < $gap_east)} {
      continue
    }
    set own [cnp_channel_inside $x $y $columns_west $columns_east $gap_west $gap_east]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach net [lmap pin $pins {$pin getNet}] {
      foreach pin [$net getITerms] {
        if {[$pin getInst] eq $inst} {
          continue
        }
        lassign [$pin getAvgXY] found px py
        set sum_x [expr {$sum_x + $px}]
        set sum_y [expr {$sum_y + $py}]
        incr count
      }
    }
    if {$count == 0} {
      continue
    }
    set home [cnp_channel_of [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    if {$own == $home} {
      continue
    }
    lassign [lindex $::cnp_channels $home] low high
    set margin [expr {round(4.0 * $dbu)}]
    set new_y [expr {min(max($y, $low + $margin), $high - $margin)}]
    lassign [$inst getLocation] location_x location_y
    $inst setLocation $location_x [expr {$location_y + round($new_y - $y)}]
    puts [format "clock channels: %s from %.1f to %.1f um, in channel %d with its driver and loads" \
      [$inst getName] [expr {$y / double($dbu)}] [expr {$new_y / double($dbu)}] $home]
    incr moved
  }
  if {$moved > 0} {
    detailed_placement
  }
  puts "clock channels: $moved tree buffers and dummy loads moved into their channel"
  return $moved
}
