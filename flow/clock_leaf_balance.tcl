# Leaf balancing after the group balancing
#
# The group balancing brings each group's middle arrival to the latest one's, in steps of a
# whole buffer (0.14 to 0.16 ns at the slow corner), and the tree builder leaves its leaves
# spread by up to 0.23 ns inside a group. A leaf is a net that drives register clock pins or
# latch enables (the scan lockup latches'). First every leaf that lies over a top moves up
# its tree; then every leaf whose mean register arrival lies more than the tolerance under
# the target gets buffers, as many steps as fit in the shortfall, in up to
# four rounds, each timed again, because a pad's own delay depends on its place and load.
# CNP_LEAF_PAD gives the cells with their steps, largest first, and then the tolerance in ns.
# Sourced by flow/post_cts_hooks.tcl with $target, the latest group middle, and the tree's
# parasitics estimated.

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

# Leaf sinks: register clock pins and latch enables (flow/clock_wire.tcl), macros aside.
proc cnp_leaf_sink {pin} {
  return [expr {![$pin isOutputSignal] && ![[[$pin getInst] getMaster] isBlock] && [cnp_clock_sink $pin]}]
}

# A buffer of the tree that a leaf or a pad may be moved ahead of or behind: a plain buffer or
# delay cell, never a clock gate or a mux, which would change what the leaf's registers see.
proc cnp_leaf_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

proc cnp_net_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return NULL
}

proc cnp_leaf_pin_arrival {inst pin_name} {
  return [get_property [sta::find_pin "[$inst getName]/$pin_name"] arrival_max_rise]
}

# Return the leaves as a dict: net name -> {driver mean mixed}, where mixed is 1 when the net
# also drives other clock loads than its sinks and the tree builder's dummy loads.
proc cnp_leaves {} {
  set leaves [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set driver NULL
    set times {}
    set mixed 0
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      } elseif {[cnp_leaf_sink $pin]} {
        set arrival [cnp_leaf_pin_arrival [$pin getInst] [[$pin getMTerm] getName]]
        if {$arrival ne "" && $arrival < 1e9} {
          lappend times $arrival
        }
      } elseif {![string match clkload* [[$pin getInst] getName]]} {
        set mixed 1
      }
    }
    if {$driver eq "NULL" || $times eq {} || ![cnp_leaf_buffer $driver]} {
      continue
    }
    dict set leaves [$net getName] [list $driver [expr {[::tcl::mathop::+ 0.0 {*}$times] / [llength $times]}] $mixed]
  }
  return $leaves
}

# A flow variant sets a top CNP_LEAF_TOP over the latest group middle. A leaf over the top
# moves up its tree: its buffer's input goes to the nearest net above whose arrival, by the
# time it saves, brings the leaf under the top, within the fanout limit and 90% of the
# driver's load budget, or else to the earliest net above that takes it. Only the tree
# builder's own levels take it: the walk stops at a net driven by another cell (a balance
# cell, a group's entry buffer, a clock gate or a mux), because a leaf hung on a balance
# cell's net slowed that cell and the whole group behind it (a leaf at 3.43 ns where the
# groups' middles stood at 2.51 ns). Leaves on the reach nets and in small gated trees stood up to 0.35 ns over the group
# middles after the tree builder, the far-sink buffers and the group balancing.
set moved_up 0
set dropped 0
set left_late {}
if {[info exists ::env(CNP_LEAF_TOP)]} {
  set top [expr {$target + $::env(CNP_LEAF_TOP)}]
  set leaves [cnp_leaves]
  dict for {name item} $leaves {
    lassign $item driver mean
    if {$mean <= $top} {
      continue
    }
    set input [$driver findITerm A]
    set net [$input getNet]
    set start $net
    set input_arrival [cnp_leaf_pin_arrival $driver A]
    lassign [$input getAvgXY] found x y
    set cap_in [cnp_pin_cap $input]
    set dbu [$block getDbUnitsPerMicron]
    set picked NULL
    set earliest Inf
    while {1} {
      set above [cnp_net_driver $net]
      if {$above eq "NULL" || ![string match clkbuf_* [$above getName]]} {
        break
      }
      set net [[$above findITerm A] getNet]
      if {$net eq "NULL"} {
        break
      }
      set source [cnp_net_driver $net]
      if {$source eq "NULL" || ![string match clkbuf_* [$source getName]]} {
        break
      }
      if {[llength [$net getITerms]] > 8} {
        continue
      }
      lassign [cnp_clock_net_load $net [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $cap_in]] \
        source_pin load budget
      if {$budget eq "" || $load > 0.9 * $budget} {
        continue
      }
      set arrival [cnp_leaf_pin_arrival $source [[$source_pin getMTerm] getName]]
      if {$arrival eq "" || $arrival > 1e9} {
        continue
      }
      set estimate [expr {$mean - ($input_arrival - $arrival)}]
      if {$estimate < $earliest} {
        set picked $net
        set earliest $estimate
      }
      if {$estimate <= $top} {
        break
      }
    }
    if {$picked eq "NULL"} {
      lappend left_late [format "%s %.3f" $name $mean]
      continue
    }
    $input disconnect
    $input connect $picked
    incr moved_up
    # A buffer left without loads goes, and so on up the tree.
    set net $start
    while {[llength [$net getITerms]] == 1} {
      set lone [cnp_net_driver $net]
      if {$lone eq "NULL" || ![cnp_leaf_buffer $lone]} {
        break
      }
      set upstream [[$lone findITerm A] getNet]
      odb::dbInst_destroy $lone
      odb::dbNet_destroy $net
      set net $upstream
      incr dropped
    }
  }
  if {$moved_up > 0} {
    cnp_leaf_pad_end
  }
  puts [format "post cts hooks: %d leaves over %.3f ns moved up their tree, %d left there, %d buffers left without loads removed" \
    $moved_up $top [llength $left_late] $dropped]
  foreach line $left_late {
    puts "post cts hooks: leaf left late: $line"
  }
}

# A flow variant may raise the target to CNP_LEAF_WINDOW under the latest leaf, where leaves
# stay well over the latest group middle: padding only ever delays, so the early leaves are
# brought up to the late ones.
if {[info exists ::env(CNP_LEAF_WINDOW)]} {
  set latest 0.0
  dict for {name item} [cnp_leaves] {
    set latest [expr {max($latest, [lindex $item 1])}]
  }
  set target [expr {max($target, $latest - $::env(CNP_LEAF_WINDOW))}]
  puts [format "post cts hooks: latest leaf %.3f ns, leaves padded to %.3f ns" $latest $target]
}

# Pad the early leaves. A leaf that drives other clock loads too gets a branch of its own: a
# sg13g2_buf_4 beside its buffer takes them, counted as one step of the smallest pad,
# and the pads go ahead of it, so that the other loads keep their time; padded ahead of its
# buffer, such a leaf delayed the leaves below it by as much, up to 0.3 ns late. Each cell is
# taken as often as its step fits, largest first, and at least the smallest one, so that the
# rounds close in from below.
set pads 0
set branches 0
for {set pad_round 0} {$pad_round < 4} {incr pad_round} {
  set padding [dict create]
  set leaves [cnp_leaves]
  dict for {name item} $leaves {
    lassign $item driver mean mixed
    if {$mean >= $target - $pad_tolerance} {
      continue
    }
    set shortfall [expr {$target - $mean}]
    if {$mixed} {
      set shortfall [expr {$shortfall - [lindex $pad_cells end]}]
    }
    set masters {}
    foreach {master step} $pad_cells {
      set count [expr {int($shortfall / $step)}]
      set shortfall [expr {$shortfall - $count * $step}]
      lappend masters {*}[lrepeat $count $master]
    }
    if {$masters eq {} && !$mixed} {
      set masters [list [lindex $pad_cells end-1]]
    }
    dict set padding $name [list $driver $masters $mixed]
  }
  if {[dict size $padding] == 0} {
    break
  }
  cnp_leaf_pad_begin
  dict for {name item} $padding {
    lassign $item driver masters mixed
    if {$mixed} {
      set net [$block findNet $name]
      lassign [$driver getLocation] x y
      set branch_net [odb::dbNet_create $block clock_leafbranch$branches]
      $branch_net setSigType CLOCK
      set driver [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] clock_leafbranch${branches}_buffer]
      [$driver findITerm A] connect $net
      [$driver findITerm X] connect $branch_net
      foreach pin [$net getITerms] {
        if {[cnp_leaf_sink $pin]} {
          $pin disconnect
          $pin connect $branch_net
        }
      }
      $driver setLocation $x $y
      $driver setPlacementStatus PLACED
      incr branches
    }
    set input [$driver findITerm A]
    lassign [$driver getLocation] x y
    foreach pad_master $masters {
      set buffer [cnp_clock_buffer_ahead $input $pad_master clock_leafpad$pads]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr pads
    }
  }
  cnp_leaf_pad_end
}
lassign [cnp_register_arrivals clk] mean low high count
puts [format "post cts hooks: %d leaves, %d leaf pads, %d branches, registers %.3f to %.3f ns, spread %.3f ns" \
  [dict size [cnp_leaves]] $pads $branches $low $high [expr {$high - $low}]]
