# Far sinks of the tree builder's leaves
#
# The tree builder's clustering can leave a register in a cluster whose buffer stands far
# away: one lane register 530 um from its leaf buffer in the first sized tree. Each register
# clock pin more than CNP_LEAF_REACH um (Manhattan) from the buffer that drives it moves to
# the nearest leaf of the same tree with a free place under the fanout limit of 8, if one
# stands within that reach; the others get a leaf buffer of their own. Sourced by
# flow/post_cts_hooks.tcl.

set reach [expr {$::env(CNP_LEAF_REACH) * [$block getDbUnitsPerMicron]}]

# the net at the top of a tree builder's tree and the number of its buffers above a net:
# follow the drivers while they are its buffers
proc cnp_tree_root {net} {
  set depth 0
  while {1} {
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "NULL" || ![string match clkbuf* [$driver getName]]} {
      return [list [$net getName] $depth]
    }
    set net [[$driver findITerm A] getNet]
    incr depth
  }
}

proc cnp_loads {net} {
  return [expr {[llength [$net getITerms]] - 1}]
}

# A register's clock pin, or a latch's enable: the scan lockup latches' GATE_N hang on the
# tree too, and the folded build left one 260.7 um from its driver.
proc cnp_register_clock_pin {pin} {
  set inst [$pin getInst]
  set name [[$pin getMTerm] getName]
  return [expr {![$pin isOutputSignal] && ($name eq "GATE_N" || ($name eq "CLK" && [$inst findITerm GCLK] eq "NULL"))
    && ![[$inst getMaster] isBlock]}]
}

# leaf nets: driven by a tree builder's buffer and loading register clock pins
set leaves {}
foreach net [$block getNets] {
  set driver NULL
  set registers 0
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver $pin
    } elseif {[cnp_register_clock_pin $pin]} {
      incr registers
    }
  }
  if {$driver ne "NULL" && [string match clkbuf* [[$driver getInst] getName]]} {
    lassign [$driver getAvgXY] found x y
    lassign [cnp_tree_root $net] root depth
    if {$registers > 0} {
      lappend leaves [list $net $x $y $root]
    }
  }
}

set moved 0
set kept 0
set far_sinks [dict create]
foreach leaf $leaves {
  lassign $leaf net x y root
  foreach pin [$net getITerms] {
    if {![cnp_register_clock_pin $pin]} {
      continue
    }
    lassign [$pin getAvgXY] found px py
    if {abs($px - $x) + abs($py - $y) <= $reach} {
      continue
    }
    set best ""
    set best_distance $reach
    foreach other $leaves {
      lassign $other other_net ox oy other_root
      if {$other_root ne $root || $other_net eq $net} {
        continue
      }
      set distance [expr {abs($px - $ox) + abs($py - $oy)}]
      if {$distance <= $best_distance && [llength [$other_net getITerms]] <= 8} {
        set best $other_net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      dict lappend far_sinks $net $pin
      continue
    }
    $pin disconnect
    $pin connect $best
    incr moved
  }
}

# Give the far sinks that found no nearer leaf a leaf buffer of their own. The sinks of each
# tree are grouped around a seed, a sg13g2_buf_4 stands at each group's centre, and only after
# the buffers are legalized does every sink go to the nearest one with room, so that a
# legalization move cannot carry a buffer out of reach of a sink that was set by its old place.
source $::env(CNP_FLOW_DIR)/clock_wire.tcl
set dbu [$block getDbUnitsPerMicron]
set group_radius [expr {$reach * 0.35}]
set tree_sinks [dict create]
set tree_depth [dict create]
dict for {net pins} $far_sinks {
  set driver NULL
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver [$pin getInst]
    }
  }
  lassign [cnp_tree_root [[$driver findITerm A] getNet]] root depth
  dict lappend tree_sinks $root {*}$pins
  if {![dict exists $tree_depth $root] || $depth < [dict get $tree_depth $root]} {
    dict set tree_depth $root $depth
  }
}

# Group each tree's sinks and put a buffer at every group's centre
set added 0
set buffers [dict create]
set group_of [dict create]
dict for {root pins} $tree_sinks {
  set pins [lsort -command {apply {{a b} {
    expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}}}} $pins]
  while {$pins ne {}} {
    set pins [lassign $pins first]
    lassign [$first getAvgXY] found fx fy
    set group [list $first]
    set rest {}
    foreach pin $pins {
      lassign [$pin getAvgXY] found px py
      if {abs($px - $fx) + abs($py - $fy) <= $group_radius && [llength $group] < 8} {
        lappend group $pin
      } else {
        lappend rest $pin
      }
    }
    set pins $rest
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $group {
      lassign [$pin getAvgXY] found px py
      set sum_x [expr {$sum_x + $px}]
      set sum_y [expr {$sum_y + $py}]
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] clock_reach${added}_buffer]
    $buffer setLocation [expr {round($sum_x / [llength $group])}] [expr {round($sum_y / [llength $group])}]
    $buffer setPlacementStatus PLACED
    dict lappend buffers $root $buffer
    foreach pin $group {
      dict set group_of $pin $buffer
    }
    incr added
  }
}
if {$added > 0} {
  detailed_placement
}

# Assign the sinks to the legalized buffers: each starts on its own group's buffer and moves
# to a nearer one of its tree while that has room for it, at most 8 to a buffer.
set kept 0
set worst_reach 0.0
set worst_sink ""
dict for {root pins} $tree_sinks {
  set count [dict create]
  dict for {pin buffer} $group_of {
    if {[lsearch -exact [dict get $buffers $root] $buffer] >= 0} {
      dict incr count $buffer
    }
  }
  foreach pin $pins {
    set own [dict get $group_of $pin]
    lassign [$pin getAvgXY] found px py
    lassign [[$own findITerm X] getAvgXY] found ox oy
    set best $own
    set best_distance [expr {abs($px - $ox) + abs($py - $oy)}]
    foreach buffer [dict get $buffers $root] {
      lassign [[$buffer findITerm X] getAvgXY] found bx by
      set distance [expr {abs($px - $bx) + abs($py - $by)}]
      if {$distance < $best_distance && [dict get $count $buffer] < 8} {
        set best $buffer
        set best_distance $distance
      }
    }
    if {$best ne $own} {
      dict incr count $own -1
      dict incr count $best
      dict set group_of $pin $best
    }
    if {$best_distance / double($dbu) > $worst_reach} {
      set worst_reach [expr {$best_distance / double($dbu)}]
      set worst_sink "[[$pin getInst] getName] from [$best getName]"
    }
    set leaf_net [[$best findITerm X] getNet]
    if {$leaf_net eq "NULL"} {
      set leaf_net [odb::dbNet_create $block [string map {_buffer ""} [$best getName]]]
      $leaf_net setSigType CLOCK
      [$best findITerm X] connect $leaf_net
    }
    $pin disconnect
    $pin connect $leaf_net
    incr kept
  }
}
if {$worst_reach > $reach / double($dbu)} {
  error [format "clock leaves: %s lies %.1f um away, over the %.0f um reach" \
    $worst_sink $worst_reach [expr {$reach / double($dbu)}]]
}

proc cnp_sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc cnp_mean {values} {
  return [expr {[::tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

# Return every net that a tree builder's buffer drives, by its tree: {net x y depth}.
proc cnp_tree_index {} {
  set index [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal] && [string match clkbuf* [[$pin getInst] getName]]} {
        lassign [$pin getAvgXY] found x y
        lassign [cnp_tree_root $net] root depth
        dict lappend index $root [list $net $x $y $depth]
      }
    }
  }
  return $index
}

# Pick the driver net for a leaf buffer input at (x, y) in dbu among candidate nets
# {net x y depth}: the nearest within max_distance with room under the fanout limit and wire
# budget, whose driver's arrival and the leaf's stage put its registers at or before limit;
# else the earliest such net within max_distance; else the nearest at any distance. Returns
# {net how} with how on_time, earliest or far, or {} when no net can take the leaf.
proc cnp_pick_source {candidates x y cap_in limit stage max_distance} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set sorted {}
  foreach candidate $candidates {
    lassign $candidate net cx cy
    lappend sorted [list [expr {abs($cx - $x) + abs($cy - $y)}] $net]
  }
  set earliest {}
  set earliest_arrival Inf
  set nearest {}
  foreach item [lsort -real -index 0 $sorted] {
    lassign $item distance net
    if {[cnp_loads $net] >= 8} {
      continue
    }
    lassign [cnp_clock_net_load $net [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $cap_in]] \
      driver load budget
    if {$budget eq "" || $load > $budget} {
      continue
    }
    if {$nearest eq {}} {
      set nearest [list $net far]
    }
    if {$distance > $max_distance} {
      continue
    }
    set arrival [get_property [cnp_sta_pin $driver] arrival_max_rise]
    if {$arrival eq "" || $arrival > 1e9} {
      continue
    }
    if {$arrival + $stage <= $limit} {
      return [list $net on_time]
    }
    if {$arrival < $earliest_arrival} {
      set earliest [list $net earliest]
      set earliest_arrival $arrival
    }
  }
  if {$earliest ne {}} {
    return $earliest
  }
  return $nearest
}

# Time the tree as it stands: each tree's mean register arrival and the mean delay of its
# leaf stage, from a leaf buffer's input to its registers.
cnp_tree_parasitics
set tree_mean [dict create]
set leaf_delay [dict create]
foreach leaf $leaves {
  lassign $leaf net x y root
  set driver NULL
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver [$pin getInst]
    }
  }
  set input [get_property [cnp_sta_pin [$driver findITerm A]] arrival_max_rise]
  foreach pin [$net getITerms] {
    if {[cnp_register_clock_pin $pin]} {
      set arrival [get_property [cnp_sta_pin $pin] arrival_max_rise]
      if {$arrival ne "" && $arrival < 1e9 && $input ne "" && $input < 1e9} {
        dict lappend tree_mean $root $arrival
        dict lappend leaf_delay $root [expr {$arrival - $input}]
      }
    }
  }
}
# Drive each new leaf from a net of its tree at its leaves' parent depth or above, within
# twice the reach, whose driver's arrival and a leaf stage put its registers 0.05 ns before
# the tree's mean or earlier, within the driver's wire budget; the leaf balancing later pads
# an early leaf, but nothing speeds up a late one. Failing that, the earliest such net serves,
# and a leaf net of the tree only when no other can take it.
set deeper 0
set late 0
set cap_in [expr {[get_property [lindex [get_lib_pins */sg13g2_buf_4/A] 0] capacitance] * 1000.0}]
set index [cnp_tree_index]
dict for {root root_buffers} $buffers {
  set parent_depth [dict get $tree_depth $root]
  set limit [expr {[dict exists $tree_mean $root] ? [cnp_mean [dict get $tree_mean $root]] - 0.05 : Inf}]
  set stage [expr {[dict exists $leaf_delay $root] ? [cnp_mean [dict get $leaf_delay $root]] : 0.0}]
  foreach buffer $root_buffers {
    if {[[$buffer findITerm X] getNet] eq "NULL"} {
      odb::dbInst_destroy $buffer
      continue
    }
    lassign [[$buffer findITerm A] getAvgXY] found bx by
    set picked {}
    set far {}
    foreach deep {0 1} {
      set candidates {}
      foreach candidate [dict get $index $root] {
        set depth [lindex $candidate 3]
        if {$deep ? $depth == $parent_depth + 1 : $depth <= $parent_depth} {
          lappend candidates $candidate
        }
      }
      set picked [cnp_pick_source $candidates $bx $by $cap_in $limit $stage [expr {2 * $reach}]]
      if {[lindex $picked 1] eq "far"} {
        if {$far eq {}} {
          set far $picked
        }
        set picked {}
      }
      if {$picked ne {}} {
        incr deeper $deep
        break
      }
    }
    if {$picked eq {}} {
      set picked $far
    }
    if {$picked eq {}} {
      error "clock leaves: no net of tree $root has room and load budget for [$buffer getName]"
    }
    lassign $picked source how
    if {$how ne "on_time"} {
      incr late
    }
    [$buffer findITerm A] connect $source
  }
}
puts [format "clock leaves: %d leaf nets, %d far sinks moved to a nearer leaf, %d given %d new leaves (%d behind a leaf net, %d later than their tree's mean), worst new reach %.1f um" \
  [llength $leaves] $moved $kept $added $deeper $late $worst_reach]
