# Unit areas

# Keep each lane's named cells in its own channel and the east units in the east strip. The
# macro rows block Metal1 to Metal4, so a net between the channels has to go round them, and
# the trial route missed setup by 1.25 ns on lane 1 registers that the placer had put in
# lane 0's channel. Placement regions can't do it, because the global placer treats an
# inclusive region as blocked for every other cell (GPL-0301), so the hook moves the cells
# into their areas instead and holds them while the rest is placed again.
source $::env(CNP_FLOW_DIR)/floorplan_plan.tcl
set ::cnp_unit_boxes [dict create \
  lane0 [list $core_lx [expr {$row_b_y + $macro_height + $halo_y}] $east_lx [expr {$row_a_y - $halo_y}]] \
  lane1 [list $core_lx [expr {$row_d_y + $macro_height + $halo_y}] $east_lx [expr {$row_c_y - $halo_y}]] \
  east [list [expr {$east_lx + $halo_x}] $core_ly $core_ux $core_uy]]
set ::cnp_unit_members [dict create lane0 {u_lane0.*} lane1 {u_lane1.*} \
  east {u_comb.* u_stream.* u_config.* u_ring.*}]
set ::cnp_core_x [list $core_lx $core_ux]
set ::cnp_dbu $plan_dbu

# Move the named cells of each unit into its area and return the moved cells. A lane's cells
# outside its channel go to the nearest edge, spread over ten rows; the east units' cells are
# all pressed into the strip in their west-to-east order.
proc cnp_place_units {} {
  set dbu $::cnp_dbu
  set moved {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed] || [$inst getPlacementStatus] eq "FIRM"} {
      continue
    }
    set unit ""
    dict for {name patterns} $::cnp_unit_members {
      foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
          set unit $name
        }
      }
    }
    if {$unit eq ""} {
      continue
    }
    lassign [lmap value [dict get $::cnp_unit_boxes $unit] {expr {round($value * $dbu)}}] lx ly ux uy
    set ux [expr {$ux - [$master getWidth]}]
    set uy [expr {$uy - [$master getHeight]}]
    lassign [$inst getLocation] x y
    set step [expr {round(3.78 * $dbu) * ([llength $moved] % 10)}]
    if {$unit eq "east"} {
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
    if {$new_x != $x || $new_y != $y} {
      $inst setLocation $new_x $new_y
      lappend moved $inst
    }
  }
  return $moved
}
