# Unit areas

# Keep each unit's named cells in its own area. The macro rows block Metal1 to Metal4, so a
# net between the channels has to go round them, and the trial route missed setup by 1.25 ns
# on lane 1 registers that the placer had put in lane 0's channel. Placement regions can't do it, because the global placer treats an
# inclusive region as blocked for every other cell (GPL-0301), so the hook moves the cells
# into their areas instead and holds them while the rest is placed again.
source $::env(CNP_FLOW_DIR)/floorplan_plan.tcl
set lane0_ly [expr {$row_b_y + $macro_height + $halo_y}]
set lane0_uy [expr {$row_a_y - $halo_y}]
set lane1_ly [expr {$row_d_y + $macro_height + $halo_y}]
set lane1_uy [expr {$row_c_y - $halo_y}]

# Each area: name, cell name patterns, box in um. A cell takes the first area that names it.
# The lanes' outputs to the comb and the stream sit at the east end of their channel, so that
# the pre-add and the FIFO's inputs stay east of the macros. The frame unit, which drives
# both lanes, sits in the gap between the macro columns, where its nets can cross between the
# channels, and the ADC sample register in the west strip. The east units also take the east
# ends of the channels, because the frozen core leaves the east strip 132 um wide.
set lane_outputs {term_valid* term_first* carrier_term* nuller_term* beat_valid* beat*}
set ::cnp_unit_areas [list \
  lane0_out [lmap name $lane_outputs {string cat u_lane0. $name}] \
    [list [expr {$east_lx - 240.0}] $lane0_ly $east_lx $lane0_uy] \
  lane1_out [lmap name $lane_outputs {string cat u_lane1. $name}] \
    [list [expr {$east_lx - 240.0}] $lane1_ly $east_lx $lane1_uy] \
  lane0 {u_lane0.*} [list $core_lx $lane0_ly $east_lx $lane0_uy] \
  lane1 {u_lane1.*} [list $core_lx $lane1_ly $east_lx $lane1_uy] \
  east {u_comb.* u_stream.* u_config.* u_ring.*} [list [expr {$east_lx - 200.0}] $core_ly $core_ux $core_uy] \
  gap {u_frame.*} [list [expr {$gap_lx + $halo_x}] $core_ly [expr {$gap_ux - $halo_x}] $core_uy] \
  west {adc_sample* strobe_in*} [list $core_lx $core_ly [expr {$low_x - $halo_x}] $core_uy]]
set ::cnp_core_x [list $core_lx $core_ux]
set ::cnp_dbu $plan_dbu
set ::cnp_east_x [expr {$east_lx + $halo_x}]

# Return whether a cell placed at a point would overlap a macro or its halo.
proc cnp_on_macro {x y master} {
  set dbu $::cnp_dbu
  foreach macro $::cnp_macro_boxes {
    lassign $macro lx ly ux uy
    if {$x < $ux && $x + [$master getWidth] > $lx && $y < $uy && $y + [$master getHeight] > $ly} {
      return 1
    }
  }
  return 0
}
set ::cnp_macro_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::cnp_macro_boxes [list [expr {[$box xMin] - round($halo_x * $plan_dbu)}] \
      [expr {[$box yMin] - round($halo_y * $plan_dbu)}] [expr {[$box xMax] + round($halo_x * $plan_dbu)}] \
      [expr {[$box yMax] + round($halo_y * $plan_dbu)}]]
  }
}

# Move the named cells of each unit into its area and return the unit's cells. A lane's cells
# outside its area go to the nearest edge, spread over ten rows; the east units' cells outside
# theirs are pressed into it in their west-to-east order.
proc cnp_place_units {} {
  set dbu $::cnp_dbu
  set members {}
  set ::cnp_moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed] || [$inst getPlacementStatus] eq "FIRM"} {
      continue
    }
    set unit ""
    foreach {name patterns box} $::cnp_unit_areas {
      foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
          set unit $name
          break
        }
      }
      if {$unit ne ""} {
        break
      }
    }
    if {$unit eq ""} {
      continue
    }
    lassign [lmap value $box {expr {round($value * $dbu)}}] lx ly ux uy
    set ux [expr {$ux - [$master getWidth]}]
    set uy [expr {$uy - [$master getHeight]}]
    lassign [$inst getLocation] x y
    set step [expr {round(3.78 * $dbu) * ($::cnp_moved % 10)}]
    if {$unit eq "east" && ($x < $lx || $x > $ux)} {
      lassign [lmap value $::cnp_core_x {expr {round($value * $dbu)}}] core_lx core_ux
      set new_x [expr {$lx + round(double($x - $core_lx) / ($core_ux - $core_lx) * ($ux - $lx))}]
    } else {
      set new_x [expr {min(max($x, $lx), $ux)}]
    }
    if {$y < $ly} {
      set new_y [expr {$ly + $step}]
    } elseif {$y > $uy} {
      set new_y [expr {$uy - $step}]
    } else {
      set new_y $y
    }
    # keep the east units off the macros' east ends
    if {$unit eq "east" && [cnp_on_macro $new_x $new_y $master]} {
      set new_x [expr {round($::cnp_east_x * $dbu)}]
    }
    if {$new_x != $x || $new_y != $y} {
      $inst setLocation $new_x $new_y
      incr ::cnp_moved
    }
    lappend members $inst
  }
  return $members
}
