# After global placement

source $::env(CNP_FLOW_DIR)/place_lane_registers.tcl

# Move the units into their areas, legalize, and hold every named cell of a unit, unless
# CNP_UNIT_AREAS is 0. Pressed into the east strip unlegalized, they made the placer diverge
# (GPL-0305), and left free, a third of them drifted out again and took their nets across
# the macro rows.
set held {}
if {$::env(CNP_UNIT_AREAS)} {
  # Take out the buffers that the first timing-driven placement kept. They were clustered
  # for cells that the areas then move, so the reset tree's nets ran across the middle rows;
  # the second placement and the resizer buffer those nets again where the cells end up.
  set first_buffers [get_cells -quiet place*]
  if {[llength $first_buffers] > 0} {
    remove_buffers {*}$first_buffers
  }
  puts "unit areas: [llength $first_buffers] buffers of the first placement taken out"
  source $::env(CNP_FLOW_DIR)/place_regions.tcl
  set held [cnp_place_units]
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus FIRM
  }
  puts "unit areas: $::cnp_moved cells moved into their areas, [llength $held] held"
}

# Place the rest of the logic again from where it stands, around the held cells, so that each
# stage's cells move towards the registers that they feed. The first placement has already
# spread the cells for routing.
global_placement -skip_initial_place -timing_driven \
  -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

# release the units and bring back any cell that left its area
foreach inst $held {
  $inst setPlacementStatus PLACED
}
if {$::env(CNP_UNIT_AREAS)} {
  cnp_place_units
  puts "unit areas: $::cnp_moved cells moved back into their areas"
}

source $::env(CNP_FLOW_DIR)/scan_stitch.tcl
if {$::env(CNP_UNIT_AREAS) == 1} {
  source $::env(CNP_FLOW_DIR)/door_buffers.tcl
}
source $::env(CNP_FLOW_DIR)/scan_enable_tree.tcl
estimate_parasitics -placement
