# Buffers at the ways across the middle macro rows

# Rows B and C block Metal1 to Metal4 across the core except in the west strip, the gap
# between the macro columns and the east strip, which leave about 190 um of the width for
# every net between the two channels. The global router took such nets straight over the
# macros and overflowed (801 and more). Give each net that reaches into the far channel a
# buffer there, at the edge of the channel beside one of the three ways across, so that the
# wire between the channels runs through that way and the rest stays in its channel. Each
# way takes nets up to a share of its width, nearest first.
source $::env(CNP_FLOW_DIR)/floorplan_plan.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu $plan_dbu

# the middle rows and the ways across, with the nets that each can take
set wall_ly [expr {$row_c_y - $halo_y}]
set wall_uy [expr {$row_b_y + $macro_height + $halo_y}]
set ways [list \
  west [expr {($core_lx + $low_x) / 2.0}] 50 \
  gap [expr {($gap_lx + $gap_ux) / 2.0}] 50 \
  east [expr {$east_lx + 40.0}] 180]
set taken [dict create west 0 gap 0 east 0]

# Return the side of the middle rows that a point lies on: 0 north, 1 south, or "" on them.
proc cnp_side {y wall_ly wall_uy} {
  if {$y >= $wall_uy} {
    return 0
  }
  if {$y <= $wall_ly} {
    return 1
  }
  return ""
}

# find the nets with loads on the side away from their driver
set crossing {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} {
    continue
  }
  set driver ""
  set loads {0 {} 1 {}}
  set clock_load 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] && [[$iterm getMTerm] getName] eq "A_CLK"} {
      set clock_load 1
    }
    if {[[$iterm getMTerm] getName] in {CLK GATE_N}} {
      set clock_load 1
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [$inst getLocation] x y
    }
    if {[$iterm isOutputSignal]} {
      set driver [list $x $y]
    } else {
      set side [cnp_side [expr {$y / $dbu}] $wall_ly $wall_uy]
      if {$side ne ""} {
        dict lappend loads $side $iterm
      }
    }
  }
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[$bterm getIoType] eq "INPUT"} {
      set driver $point
    }
  }
  if {$clock_load || $driver eq ""} {
    continue
  }
  lassign $driver driver_x driver_y
  set driver_side [cnp_side [expr {$driver_y / $dbu}] $wall_ly $wall_uy]
  foreach side {0 1} {
    if {$side ne $driver_side && [llength [dict get $loads $side]] > 0 && $driver_side ne ""} {
      lappend crossing [list $net $side $driver_x]
    }
  }
}

# Take the nets with the most loads first, and give each the nearest way with room.
set crossing [lsort -decreasing -command {apply {{a b} {
  expr {[llength [[lindex $a 0] getITerms]] - [llength [[lindex $b 0] getITerms]]}
}}} $crossing]
set added 0
foreach entry $crossing {
  lassign $entry net side driver_x
  set best ""
  foreach {way x limit} $ways {
    if {[dict get $taken $way] >= $limit} {
      continue
    }
    set distance [expr {abs($driver_x / $dbu - $x)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $way $distance $x]
    }
  }
  if {$best eq ""} {
    utl::warn FLW 950 "door buffers: no way across left for [$net getName]"
    continue
  }
  lassign $best way distance way_x
  dict incr taken $way

  # move the far side's loads onto a buffer at the channel's edge beside the way
  set far_net [odb::dbNet_create $block door_[incr added]_net]
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] door_${added}_buffer]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      if {[cnp_side [expr {$y / $dbu}] $wall_ly $wall_uy] eq $side} {
        $iterm disconnect
        $iterm connect $far_net
      }
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $far_net
  set edge_y [expr {$side == 0 ? $wall_uy + 2 * $row_height : $wall_ly - 3 * $row_height}]
  $buffer setLocation [expr {round($way_x * $dbu)}] [expr {round($edge_y * $dbu)}]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
}
puts "door buffers: $added buffers, [dict get $taken west] west, [dict get $taken gap] in the gap, [dict get $taken east] east"
