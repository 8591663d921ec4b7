# Leaf balancing after the group balancing
#
# The group balancing brings each group's middle arrival to the latest one's, in steps of a
# whole buffer (0.14 to 0.16 ns at the slow corner), and the tree builder leaves its leaves
# spread by up to 0.23 ns inside a group. Every leaf whose mean register arrival lies more
# than the tolerance under the latest group middle gets buffers ahead of its leaf buffer,
# as many steps as fit in the shortfall, in up to four rounds, each timed again, because a
# pad's own delay depends on its place and load. CNP_LEAF_PAD gives the cells with their
# steps, largest first, and then the tolerance in ns. Sourced by flow/post_cts_hooks.tcl with $target, the latest group middle,
# and the placement parasitics estimated.

set pad_cells [lrange $::env(CNP_LEAF_PAD) 0 end-1]
set pad_tolerance [lindex $::env(CNP_LEAF_PAD) end]

# The caller may give its own update after each round of pads (cnp_leaf_pad_begin before,
# cnp_leaf_pad_end after); by default the pads are legalized and timed on placement
# parasitics.
if {[info procs cnp_leaf_pad_begin] eq ""} {
  proc cnp_leaf_pad_begin {} {}
  proc cnp_leaf_pad_end {} {
    detailed_placement
    estimate_parasitics -placement
  }
}

# A flow variant may raise the target to CNP_LEAF_WINDOW under the latest leaf, where the
# tree builder leaves whole leaves well over the latest group middle: padding only ever
# delays, so the early leaves are brought up to the late ones.
if {[info exists ::env(CNP_LEAF_WINDOW)]} {
  set latest 0.0
  foreach net [$block getNets] {
    set times {}
    foreach pin [$net getITerms] {
      if {![$pin isOutputSignal] && [[$pin getMTerm] getName] eq "CLK" && [[$pin getInst] findITerm GCLK] eq "NULL"
          && ![[[$pin getInst] getMaster] isBlock]} {
        set arrival [get_property [sta::find_pin "[[$pin getInst] getName]/CLK"] arrival_max_rise]
        if {$arrival ne "" && $arrival < 1e9} {
          lappend times $arrival
        }
      }
    }
    if {$times ne {}} {
      set latest [expr {max($latest, [::tcl::mathop::+ 0.0 {*}$times] / [llength $times])}]
    }
  }
  set target [expr {max($target, $latest - $::env(CNP_LEAF_WINDOW))}]
  puts [format "post cts hooks: latest leaf %.3f ns, leaves padded to %.3f ns" $latest $target]
}
set pads 0
for {set pad_round 0} {$pad_round < 4} {incr pad_round} {
  set pads_before $pads
  set arrivals [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set arrivals [sta::sta_to_db_pin $pin] [get_property $pin arrival_max_rise]
  }
  set leaves 0
  set padding [dict create]
  foreach net [$block getNets] {
    set driver NULL
    set times {}
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
        continue
      }
      set inst [$pin getInst]
      if {[[$pin getMTerm] getName] ne "CLK" || [$inst findITerm GCLK] ne "NULL" || [[$inst getMaster] isBlock]} {
        continue
      }
      if {![dict exists $arrivals $pin]} {
        continue
      }
      set arrival [dict get $arrivals $pin]
      if {$arrival ne "" && $arrival < 1e9} {
        lappend times $arrival
      }
    }
    if {$driver eq "NULL" || $times eq {} || [[$driver getMaster] getName] ni {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}} {
      continue
    }
    incr leaves
    set sum 0.0
    foreach time $times {
      set sum [expr {$sum + $time}]
    }
    set mean [expr {$sum / [llength $times]}]
    if {$mean >= $target - $pad_tolerance} {
      continue
    }
    # Take each cell as often as its step fits, largest first, and at least the smallest one,
    # so that the rounds close in from below.
    set shortfall [expr {$target - $mean}]
    set masters {}
    foreach {master step} $pad_cells {
      set count [expr {int($shortfall / $step)}]
      set shortfall [expr {$shortfall - $count * $step}]
      lappend masters {*}[lrepeat $count $master]
    }
    if {$masters eq {}} {
      set masters [list [lindex $pad_cells end-1]]
    }
    dict set padding [$net getName] [list $driver $masters]
  }

  # A leaf that hangs below another padded in the same round waits for the next, since the
  # pads above delay it too.
  if {[dict size $padding] > 0} {
    cnp_leaf_pad_begin
  }
  dict for {name item} $padding {
    lassign $item driver masters
    set input [$driver findITerm A]
    set upstream [$input getNet]
    set below 0
    for {set level 0} {$level < 30 && !$below} {incr level} {
      if {[dict exists $padding [$upstream getName]]} {
        set below 1
        break
      }
      set above NULL
      foreach pin [$upstream getITerms] {
        if {[$pin isOutputSignal]} {
          set above [[$pin getInst] findITerm A]
        }
      }
      if {$above eq "NULL" || $above eq ""} {
        break
      }
      set upstream [$above getNet]
    }
    if {$below} {
      continue
    }
    lassign [$input getAvgXY] found x y
    foreach pad_master $masters {
      set buffer [cnp_clock_buffer_ahead $input $pad_master clock_leafpad$pads]
      $buffer setLocation [expr {round($x)}] [expr {round($y)}]
      $buffer setPlacementStatus PLACED
      incr pads
    }
  }
  if {[dict size $padding] > 0} {
    cnp_leaf_pad_end
  }
  if {$pads == $pads_before} {
    break
  }
}
lassign [cnp_register_arrivals clk] mean low high count
puts [format "post cts hooks: %d leaves, %d leaf pads, registers %.3f to %.3f ns, spread %.3f ns" \
  $leaves $pads $low $high [expr {$high - $low}]]
