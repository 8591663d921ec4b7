# Scan enable tree

# Build scan_en as a balanced buffer tree of fanout 8, clustered by location, and mark its
# nets dont_touch, so that repair_design leaves it alone. The flow leaves scan_en untimed, and
# the resizer otherwise chains buffers on it by load alone.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::cnp_enable_fanout 8
set ::cnp_enable_masters {1 sg13g2_buf_2 2 sg13g2_buf_4 3 sg13g2_buf_4 4 sg13g2_buf_8 5 sg13g2_buf_8}
set port_net [[$block findBTerm scan_en] getNet]

# Collect the loads behind the buffers on scan_en.
set loads {}
set old_buffers {}
set pending [list $port_net]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      lappend old_buffers $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    } else {
      lappend loads $iterm
    }
  }
}
if {![llength $loads]} {
  utl::error FLW 950 "scan enable tree: scan_en reaches no load"
}

# remove the old buffers and their nets
foreach iterm $loads {
  $iterm disconnect
}
set old_nets {}
foreach inst $old_buffers {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend old_nets [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
}
foreach net $old_nets {
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}

# Return items cut into a number of groups of nearly equal size, halving along the longer
# side each time. An item is a list that starts with x and y.
proc cnp_split {items count} {
  if {$count <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$wide ? 0 : 1}] $items]
  set first_count [expr {$count / 2}]
  set cut [expr {int(round([llength $items] * double($first_count) / $count))}]
  return [concat [cnp_split [lrange $sorted 0 [expr {$cut - 1}]] $first_count] \
    [cnp_split [lrange $sorted $cut end] [expr {$count - $first_count}]]]
}

# Return a buffer driving a group of loads at a level of the tree (1 for the leaves),
# placed at the load nearest the centre of its loads. A load is {x y iterm}.
proc cnp_enable_branch {loads level} {
  set block [ord::get_db_block]
  set index [incr ::cnp_enable_count($level)]
  set net [odb::dbNet_create $block scan_enable_${level}_$index]
  if {$level == 1} {
    set points $loads
    foreach load $loads {
      [lindex $load 2] connect $net
    }
  } else {
    set capacity [expr {$::cnp_enable_fanout ** ($level - 1)}]
    set groups [cnp_split $loads [expr {([llength $loads] + $capacity - 1) / $capacity}]]
    set points {}
    foreach group $groups {
      set child [cnp_enable_branch $group [expr {$level - 1}]]
      [$child findITerm A] connect $net
      lassign [$child getLocation] x y
      lappend points [list $x $y]
    }
  }
  set centre_x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set centre_y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set nearest [lindex [lsort -real -index 2 [lmap point $points {
    list {*}[lrange $point 0 1] [expr {abs([lindex $point 0] - $centre_x) + abs([lindex $point 1] - $centre_y)}]
  }]] 0]
  set master [dict get $::cnp_enable_masters $level]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] scan_enable_buffer_${level}_$index]
  [$inst findITerm X] connect $net
  $inst setLocation [expr {int([lindex $nearest 0])}] [expr {int([lindex $nearest 1])}]
  $inst setPlacementStatus PLACED
  lappend ::cnp_enable_nets $net
  return $inst
}

# build the tree from the loads' places
set items {}
foreach iterm $loads {
  lassign [[$iterm getInst] getLocation] x y
  lappend items [list $x $y $iterm]
}
set levels 1
while {$::cnp_enable_fanout ** $levels < [llength $items]} {
  incr levels
}
if {![dict exists $::cnp_enable_masters $levels]} {
  utl::error FLW 951 "scan enable tree: $levels levels for [llength $items] loads"
}
set ::cnp_enable_nets {}
array unset ::cnp_enable_count
for {set level 1} {$level <= $levels} {incr level} {
  set ::cnp_enable_count($level) 0
}
set root [cnp_enable_branch $items $levels]
[$root findITerm A] connect $port_net

# Mark the nets, not the buffers, because global_connect must still reach the buffers'
# supply pins after detailed placement.
foreach net [concat [list $port_net] $::cnp_enable_nets] {
  $net setDoNotTouch 1
}

set counts {}
for {set level $levels} {$level >= 1} {incr level -1} {
  lappend counts $::cnp_enable_count($level)
}
puts "scan enable tree: [llength $loads] loads, [llength $old_buffers] old buffers removed,\
  $levels levels of [join $counts {, }] buffers from the root"
