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
# With CNP_UNIT_AREAS at 1, the lanes' outputs to the comb and the stream sit at the east end
# of their channel, the frame unit in the gap between the macro columns and the ADC sample
# register in the west strip, and the east units also take the east ends of the channels,
# because the frozen core leaves the east strip 132 um wide.
set lane_outputs {u_sum.* cfg_taken* beat_valid* beat*}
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
# With CNP_UNIT_AREAS at 2, each lane's cells are held in its own channel and the frame unit
# with the ADC registers in the west strip. The east units are left free: held in the east
# strip they overflowed its routing (461), and each lane meets them only through registers,
# so the placer may put them where their nets run.
if {$::env(CNP_UNIT_AREAS) == 2} {
  set ::cnp_unit_areas [list \
    lane0 {u_lane0.*} [list $core_lx $lane0_ly $east_lx $lane0_uy] \
    lane1 {u_lane1.*} [list $core_lx $lane1_ly $east_lx $lane1_uy] \
    west {adc_sample* strobe_in* u_frame.* u_adc_gate.*} [list $core_lx $core_ly [expr {$low_x - $halo_x}] $core_uy]]
}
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
    if {$unit eq "" && [dict exists $::cnp_gate_units [$inst getName]]} {
      set unit [dict get $::cnp_gate_units [$inst getName]]
      set box [dict get $::cnp_unit_boxes $unit]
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

# Give each unnamed gate the lane of the named cells nearest to it in the netlist. Flat
# synthesis leaves gates without their module's name, so a lane's gates are found from its
# registers outwards, every unit's at once, one net at a time; a gate takes the first unit
# that reaches it. Clock, reset and scan enable nets, and any net with more pins than
# max_pins, are not followed. Only the lanes' gates are returned, as a dict of name and lane.
proc cnp_label_gates {max_pins} {
  set label [dict create]
  set queue {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    foreach {name patterns box} [concat $::cnp_unit_areas [list shared $::cnp_shared_units {}]] {
      if {[lsearch -exact {lane0 lane1 east west shared} $name] < 0} {
        continue
      }
      foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
          dict set label [$inst getName] $name
          lappend queue $inst
          break
        }
      }
      if {[dict exists $label [$inst getName]]} {
        break
      }
    }
  }
  set seeds [llength $queue]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set inst [lindex $queue $index]
    set unit [dict get $label [$inst getName]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set iterms [$net getITerms]
      if {[llength $iterms] > $max_pins || [string match *scan_en* [$net getName]]} {
        continue
      }
      foreach other $iterms {
        set next [$other getInst]
        if {[dict exists $label [$next getName]]} {
          continue
        }
        set master [$next getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE" || [$master isSequential]} {
          continue
        }
        # Leave tie cells free, to follow the slot registers that the script has moved.
        if {[string match *tie* [$master getName]]} {
          continue
        }
        dict set label [$next getName] $unit
        lappend queue $next
      }
    }
  }
  set gates [dict create]
  dict for {name unit} $label {
    if {$unit in {lane0 lane1} && ![string match u_lane* $name]} {
      dict set gates $name $unit
    }
  }
  puts "unit areas: [dict size $gates] lane gates found from $seeds named cells"
  return $gates
}
# the units outside the lanes, which claim their own gates
set ::cnp_shared_units {u_comb.* u_stream.* u_config.* u_ring.* u_frame.* adc_sample* strobe_in*}
set ::cnp_gate_units [dict create]
set ::cnp_unit_boxes [dict create]
foreach {name patterns box} $::cnp_unit_areas {
  dict set ::cnp_unit_boxes $name $box
}
if {$::env(CNP_UNIT_AREAS) == 2} {
  set ::cnp_gate_units [cnp_label_gates 16]
}
