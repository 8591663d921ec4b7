# Register clock tree

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Read the macro rows and columns
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set column_spans [lsort -integer -index 0 -unique [lmap box $macro_boxes {list [lindex $box 0] [lindex $box 2]}]]
set columns_west [lindex $column_spans 0 0]
set columns_east [lindex $column_spans end 1]
set gap_west $columns_east
set gap_east $columns_east
foreach west_span [lrange $column_spans 0 end-1] east_span [lrange $column_spans 1 end] {
  if {[lindex $east_span 0] - [lindex $west_span 1] > $gap_east - $gap_west} {
    set gap_west [lindex $west_span 1]
    set gap_east [lindex $east_span 0]
  }
}
set gap_x [expr {($gap_west + $gap_east) / 2}]
# for the later stages: the macro columns' west and east edges and the gap's (dbu)
set ::cnp_columns [list $columns_west $columns_east $gap_west $gap_east]

# Find the channels between the macro rows
# Rows closer than 50 um (the middle rows B and C) hold no channel between them.
set row_spans [lsort -integer -index 0 -unique [lmap box $macro_boxes {list [lindex $box 1] [lindex $box 3]}]]
set edges [list [$core yMin]]
foreach span $row_spans {
  lappend edges {*}$span
}
lappend edges [$core yMax]
set ::cnp_channels {}
foreach {low high} $edges {
  if {$high - $low > 50 * $dbu} {
    lappend ::cnp_channels [list $low $high]
  }
}
puts "clock tree: gap at [expr {$gap_x / double($dbu)}] um, [llength $::cnp_channels] channels"

# Return the channel a point belongs to, the nearest one for the strips and the gap.
proc cnp_channel_of {x y} {
  set best 0
  set distance inf
  set index 0
  foreach channel $::cnp_channels {
    lassign $channel low high
    if {$y >= $low && $y <= $high} {
      return $index
    }
    set far [expr {min(abs($y - $low), abs($y - $high))}]
    if {$far < $distance} {
      set distance $far
      set best $index
    }
    incr index
  }
  return $best
}

# Return the channel of a point inside the macro columns, or -1 in a strip or the gap.
proc cnp_channel_inside {x y west east gap_west gap_east} {
  if {$x < $west || $x > $east || ($x > $gap_west && $x < $gap_east)} {
    return -1
  }
  foreach channel $::cnp_channels index [lsearch -all $::cnp_channels *] {
    lassign $channel low high
    if {$y >= $low && $y <= $high} {
      return $index
    }
  }
  return -1
}

proc cnp_clock_buffer {name master input x y} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $net
}

# Put the root at the clock pin and the trunk up the gap
set clock_port [$block findBTerm clk]
set root_net [$clock_port getNet]
set port_box [$clock_port getBBox]
set trunk_net [cnp_clock_buffer clock_trunk sg13g2_buf_16 $root_net $gap_x [expr {[$core yMin] + 20 * $dbu}]]
set centers [lmap channel $::cnp_channels {expr {([lindex $channel 0] + [lindex $channel 1]) / 2}}]
set spine_y [expr {([tcl::mathfunc::min {*}$centers] + [tcl::mathfunc::max {*}$centers]) / 2}]
set spine_net [cnp_clock_buffer clock_spine sg13g2_buf_16 $trunk_net $gap_x $spine_y]

# Tap each channel from the trunk, with the clock gates and the registers on branches of their own
set ::cnp_clock_entries {}
set tree_nets {}
set tap_nets {}
foreach channel $::cnp_channels center $centers index [lsearch -all $::cnp_channels *] {
  set tap_net [cnp_clock_buffer clock_channel$index sg13g2_buf_16 $spine_net $gap_x $center]
  set gates_net [cnp_clock_buffer clock_gates$index sg13g2_buf_16 $tap_net $gap_x [expr {$center + 4 * $dbu}]]
  set registers_net [cnp_clock_buffer clock_registers$index sg13g2_buf_16 $tap_net $gap_x [expr {$center - 4 * $dbu}]]
  lappend tap_nets [list $gates_net $registers_net]
  lappend tree_nets [$gates_net getName] [$registers_net getName]
  lappend ::cnp_clock_entries clock_registers${index}_buffer/A
}

# Move every sink of the clock pin to its channel's branch
set moved 0
foreach pin [$root_net getITerms] {
  set inst [$pin getInst]
  if {[string match clock_trunk* [$inst getName]] || [$pin isOutputSignal]} {
    continue
  }
  lassign [$pin getAvgXY] found x y
  lassign [lindex $tap_nets [cnp_channel_of $x $y]] gates_net registers_net
  set gate [expr {[$inst findITerm GCLK] ne "NULL" || [$pin getMTerm] ni [list [[$inst getMaster] findMTerm CLK] [[$inst getMaster] findMTerm GATE_N]]}]
  $pin disconnect
  if {$gate} {
    $pin connect $gates_net
  } else {
    $pin connect $registers_net
  }
  incr moved
}
puts "clock tree: moved $moved sinks onto [llength $tap_nets] channel branches"

# Give each gated clock a branch per channel that it reaches
# A gate's registers in another channel get a buffer at that channel's edge, in the gap or
# the strip nearest to them, so that no branch crosses the middle rows, and a buffer at the
# gate drives both.
set split 0
foreach inst [$block getInsts] {
  set output [$inst findITerm GCLK]
  if {$output eq "NULL"} {
    set master [[$inst getMaster] getName]
    if {![string match *mux* $master]} {
      continue
    }
    set output [$inst findITerm X]
    if {[$output getNet] eq "NULL"} {
      continue
    }
    set clock_loads 0
    foreach pin [[$output getNet] getITerms] {
      if {[[$pin getMTerm] getName] eq "CLK"} {
        incr clock_loads
      }
    }
    if {$clock_loads == 0} {
      continue
    }
  }
  set gated_net [$output getNet]
  if {$gated_net eq "NULL"} {
    continue
  }
  lassign [$output getAvgXY] found gate_x gate_y
  if {[$inst findITerm GCLK] eq "NULL"} {
    # Hang the mux's registers on a buffer of their own, apart from its clock gates.
    regsub -all {[^A-Za-z0-9]+} [$inst getName] _ name
    set registers_net [cnp_clock_buffer ${name}_registers sg13g2_buf_16 $gated_net $gate_x $gate_y]
    foreach pin [$gated_net getITerms] {
      if {[[$pin getMTerm] getName] eq "CLK" && [[$pin getInst] findITerm GCLK] eq "NULL"} {
        $pin disconnect
        $pin connect $registers_net
      }
    }
    lappend tree_nets [$registers_net getName]
    lappend ::cnp_clock_entries ${name}_registers_buffer/A
  } else {
    lappend ::cnp_clock_entries [$inst getName]/CLK
  }
  set home [cnp_channel_inside $gate_x $gate_y $columns_west $columns_east $gap_west $gap_east]
  set away {}
  foreach pin [$gated_net getITerms] {
    if {[$pin isOutputSignal]} {
      continue
    }
    lassign [$pin getAvgXY] found x y
    set channel [cnp_channel_inside $x $y $columns_west $columns_east $gap_west $gap_east]
    if {$home >= 0 && $channel >= 0 && $channel != $home} {
      dict lappend away $channel $pin
    }
  }
  if {$away eq {}} {
    lappend tree_nets [$gated_net getName]
    continue
  }
  regsub -all {[^A-Za-z0-9]+} [$inst getName] _ name
  set sinks {}
  foreach pin [$gated_net getITerms] {
    if {![$pin isOutputSignal]} {
      lappend sinks $pin
      $pin disconnect
    }
  }
  set drive_net [cnp_clock_buffer ${name}_drive sg13g2_buf_8 $gated_net $gate_x $gate_y]
  set home_net [cnp_clock_buffer ${name}_home sg13g2_buf_8 $drive_net $gate_x $gate_y]
  lappend tree_nets [$home_net getName]
  lappend ::cnp_clock_entries ${name}_home_buffer/A
  dict for {channel pins} $away {
    lassign [lindex $::cnp_channels $channel] low high
    set edge_y [expr {$channel > $home ? $low + 6 * $dbu : $high - 6 * $dbu}]
    set sum 0
    foreach pin $pins {
      incr sum [lindex [$pin getAvgXY] 1]
    }
    set crossing_x $gap_x
    foreach x [list [expr {([$core xMin] + $columns_west) / 2}] [expr {($columns_east + [$core xMax]) / 2}]] {
      if {abs($x - $sum / [llength $pins]) < abs($crossing_x - $sum / [llength $pins])} {
        set crossing_x $x
      }
    }
    set away_net [cnp_clock_buffer ${name}_channel$channel sg13g2_buf_8 $drive_net $crossing_x $edge_y]
    foreach pin $pins {
      $pin connect $away_net
    }
    lappend tree_nets [$away_net getName]
    lappend ::cnp_clock_entries ${name}_channel${channel}_buffer/A
  }
  foreach pin $sinks {
    if {[$pin getNet] eq "NULL"} {
      $pin connect $home_net
    }
  }
  incr split
}
puts "clock tree: split $split gated clocks by channel, [llength $tree_nets] nets for the tree builder"

# Build the leaves on the listed nets alone, so that the trunk stays as placed.
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join $tree_nets]}"
