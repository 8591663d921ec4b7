# Clock gates at the middle of their registers
#
# The placer leaves a clock gate near its enable logic, which for the lane stage gates is
# 300 to 600 um east of the middle of the registers that it clocks, across the whole channel.
# The tree under the gate then runs from one end, and the tree above it must reach the gate
# there. Each gate more than 50 um from the middle of its registers' bounding box moves to
# that middle, unless a macro stands there, and the gates are legalized. Sourced by
# flow/cts_hooks_sized.tcl before the tree is built.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}

set moved 0
set left 0
foreach inst [$block getInsts] {
  set output [$inst findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach pin [[$output getNet] getITerms] {
    if {![$pin isOutputSignal]} {
      lassign [$pin getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {$xs eq {}} {
    continue
  }
  set middle_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set middle_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  lassign [$output getAvgXY] found gate_x gate_y
  if {abs($middle_x - $gate_x) + abs($middle_y - $gate_y) <= 50 * $dbu} {
    continue
  }
  set blocked 0
  foreach box $macro_boxes {
    if {$middle_x >= [$box xMin] && $middle_x <= [$box xMax] && $middle_y >= [$box yMin] && $middle_y <= [$box yMax]} {
      set blocked 1
    }
  }
  if {$blocked} {
    incr left
    continue
  }
  lassign [$inst getLocation] x y
  $inst setLocation [expr {round($x + $middle_x - $gate_x)}] [expr {round($y + $middle_y - $gate_y)}]
  incr moved
  puts [format "clock gates: %s moved %.0f um to (%.0f, %.0f)" [$inst getName] \
    [expr {(abs($middle_x - $gate_x) + abs($middle_y - $gate_y)) / double($dbu)}] \
    [expr {$middle_x / double($dbu)}] [expr {$middle_y / double($dbu)}]]
}
detailed_placement
puts "clock gates: $moved moved to the middle of their registers, $left left where a macro stands"
