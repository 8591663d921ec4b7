# Floorplan plan

# Derive the strips, macro rows and channels from the core box. Every figure is in um.
set plan_block [ord::get_db_block]
set plan_dbu [$plan_block getDbUnitsPerMicron]
set plan_core [$plan_block getCoreArea]
set core_lx [expr {[$plan_core xMin] / double($plan_dbu)}]
set core_ly [expr {[$plan_core yMin] / double($plan_dbu)}]
set core_ux [expr {[$plan_core xMax] / double($plan_dbu)}]
set core_uy [expr {[$plan_core yMax] / double($plan_dbu)}]

set site_width 0.48
set row_height 3.78
set macro_width 784.48
set macro_height 64.36

# west strip, gap between the macro columns, east strip
set west_strip 30.24
set column_gap 30.08
set low_x [expr {$core_lx + $west_strip}]
set high_x [expr {$low_x + $macro_width + $column_gap}]
set gap_lx [expr {$low_x + $macro_width}]
set gap_ux $high_x
set east_lx [expr {$high_x + $macro_width}]

# Rows A to D, north to south; each channel takes half of what the macros leave. Rows B and C
# stand two rows apart, because abutted they break the kit's Metal2 spacing (M2.b) and
# well spacing (NW.b1) where their edges meet.
set bc_gap 7.56
set channel_height [expr {($core_uy - $core_ly - 4 * $macro_height - $bc_gap) / 2.0}]
set row_d_y $core_ly
set row_c_y [expr {$row_d_y + $macro_height + $channel_height}]
set row_b_y [expr {$row_c_y + $macro_height + $bc_gap}]
set row_a_y [expr {$core_uy - $macro_height}]
set lane_centre(0) [expr {($row_b_y + $macro_height + $row_a_y) / 2.0}]
set lane_centre(1) [expr {($row_d_y + $macro_height + $row_c_y) / 2.0}]
set core_centre_y [expr {($core_ly + $core_uy) / 2.0}]

# macro row of each lane and bank: y, orientation (FS is MX in the database)
set macro_row(0,0) [list $row_a_y R0]
set macro_row(0,1) [list $row_b_y MX]
set macro_row(1,1) [list $row_c_y R0]
set macro_row(1,0) [list $row_d_y MX]

# keep-out around each macro
set halo_x 4.80
set halo_y 3.78
