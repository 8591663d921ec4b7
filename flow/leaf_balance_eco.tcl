# Register clock spread on the sign-off parasitics
#
# Run by flow/eco.tcl in a session of its own, with the slow corner and its sign-off SPEF alone,
# ahead of the macro balance. The tree stage balances the leaves on a global route, which in
# the release 1.5 run read lane 0's leaves 0.080 ns slow against the extraction on average and
# lane 1's 0.031 ns, each up to 0.15 ns; the sign-off SPEF of the routed database read the
# final arrivals within 0.03 ns. Here every leaf (a net that drives
# register clock pins or latch enables) is brought into a window of ECO_LEAF_WINDOW ns by pads
# ahead of its leaf buffer, which only delay. The window is the one that needs the fewest
# cells; each leaf takes the fewest pads that bring its registers inside, nearest its middle.
# Timed in shift mode, where the ring registers run on clk too. The edits go to
# ECO_OUTPUT/leaf_pads.txt, which flow/eco.tcl applies:
#   pad BUFFER MASTER...   pads ahead of the leaf buffer BUFFER
#   shift NS               the registers' mean arrival moves by NS (for the macro balance)
source $::env(CNP_FLOW_DIR)/corner_libraries.tcl
cnp_read_corner slow
read_db $::env(ECO_INPUT)
set ::MODE shift
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(ECO_PARASITICS)/slow_1p08V_125C.spef
source $::env(CNP_FLOW_DIR)/clock_wire.tcl
source $::env(CNP_FLOW_DIR)/clock_arrivals.tcl
set block [ord::get_db_block]
set window $::env(ECO_LEAF_WINDOW)

proc leaf_arrival {inst pin_name} {
  return [get_property [sta::find_pin "[$inst getName]/$pin_name"] arrival_max_rise]
}

# Each master's mean delay over the tree stage's pads that stand alone ahead of one buffer,
# which a new pad does too.
set master_sum [dict create]
set master_count [dict create]
foreach inst [$block getInsts] {
  if {![string match clock_leafpad*_buffer [$inst getName]]} {
    continue
  }
  set delay [expr {[leaf_arrival $inst X] - [leaf_arrival $inst A]}]
  set master [[$inst getMaster] getName]
  if {[llength [[[$inst findITerm X] getNet] getITerms]] == 2} {
    dict incr master_count $master
    dict set master_sum $master [expr {[dict exists $master_sum $master] ? [dict get $master_sum $master] + $delay : $delay}]
  }
}
set steps [dict create]
foreach master {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd3_1} nominal {0.13 0.25 0.64} {
  if {[dict exists $master_count $master] && [dict get $master_count $master] >= 10} {
    dict set steps $master [expr {[dict get $master_sum $master] / [dict get $master_count $master]}]
  } else {
    dict set steps $master $nominal
  }
}
puts [format "leaf balance: pad steps buf_1 %.3f, dlygate4sd1 %.3f, dlygate4sd3 %.3f ns" \
  [dict get $steps sg13g2_buf_1] [dict get $steps sg13g2_dlygate4sd1_1] [dict get $steps sg13g2_dlygate4sd3_1]]

# Choices that add pads: {delay cells masters}, up to four cells.
set additions {}
for {set slow 0} {$slow <= 1} {incr slow} {
  for {set medium 0} {$medium <= 2} {incr medium} {
    for {set fast 0} {$fast <= 3} {incr fast} {
      set cells [expr {$slow + $medium + $fast}]
      if {$cells == 0 || $cells > 4} {
        continue
      }
      set masters [concat [lrepeat $slow sg13g2_dlygate4sd3_1] [lrepeat $medium sg13g2_dlygate4sd1_1] \
        [lrepeat $fast sg13g2_buf_1]]
      set delay 0.0
      foreach master $masters {
        set delay [expr {$delay + [dict get $steps $master]}]
      }
      lappend additions [list $delay $cells $masters]
    }
  }
}

# The leaves: {name driver low high count choices}, each choice {delay cells edits}.
set leaves {}
set registers 0
set total_arrival 0.0
foreach net [$block getNets] {
  set driver NULL
  set times {}
  set mixed 0
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver [$pin getInst]
    } elseif {![[[$pin getInst] getMaster] isBlock] && [cnp_clock_sink $pin]} {
      set arrival [leaf_arrival [$pin getInst] [[$pin getMTerm] getName]]
      if {$arrival ne "" && $arrival < 1e9} {
        lappend times $arrival
      }
    } elseif {![string match clkload* [[$pin getInst] getName]]} {
      set mixed 1
    }
  }
  if {$driver eq "NULL" || $times eq {}} {
    continue
  }
  incr registers [llength $times]
  set total_arrival [expr {$total_arrival + [::tcl::mathop::+ 0.0 {*}$times]}]
  set choices [list [list 0.0 0 {}]]
  set master [[$driver getMaster] getName]
  # A leaf that drives other clock loads too gets no pads, since they would delay those loads.
  if {!$mixed && ([string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master])} {
    foreach addition $additions {
      lassign $addition delay cells masters
      lappend choices [list $delay $cells [list [list pad [$driver getName] {*}$masters]]]
    }
  }
  lappend leaves [list [$net getName] $driver [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [llength $times] $choices]
}
set low [tcl::mathfunc::min {*}[lmap leaf $leaves {lindex $leaf 2}]]
set high [tcl::mathfunc::max {*}[lmap leaf $leaves {lindex $leaf 3}]]
puts [format "leaf balance: %d leaves, %d registers from %.3f to %.3f ns, spread %.3f ns, window %.2f ns" \
  [llength $leaves] $registers $low $high [expr {$high - $low}] $window]

# Pick each leaf's choice for the window [top - window, top]: the fewest pads that bring its
# registers inside, and of those the one nearest the window's middle; {} when none does.
proc leaf_pick {leaf top window} {
  lassign $leaf name driver low high count choices
  set bottom [expr {$top - $window}]
  set middle [expr {$top - $window / 2.0}]
  set best {}
  foreach choice $choices {
    lassign $choice delay cells edits
    if {$low + $delay < $bottom || $high + $delay > $top} {
      continue
    }
    set off [expr {abs(($low + $high) / 2.0 + $delay - $middle)}]
    if {$best eq {} || $cells < [lindex $best 1] || ($cells == [lindex $best 1] && $off < [lindex $best 3])} {
      set best [list $delay $cells $edits $off]
    }
  }
  return $best
}

# The window's top steps by 5 ps from the latest register down to the earliest plus the
# window; the top that leaves the fewest leaves outside, then needs the fewest cells, stays.
set best_top ""
if {$high - $low <= $window} {
  puts "leaf balance: every register within the window, no change"
} else {
  for {set top $high} {$top >= $low + $window - 1e-9} {set top [expr {$top - 0.005}]} {
    set outside 0
    set cells 0
    foreach leaf $leaves {
      set pick [leaf_pick $leaf $top $window]
      if {$pick eq {}} {
        incr outside
      } else {
        incr cells [lindex $pick 1]
      }
    }
    if {$best_top eq "" || $outside < $best_outside || ($outside == $best_outside && $cells < $best_cells)} {
      set best_top $top
      set best_outside $outside
      set best_cells $cells
    }
  }
}

set out [open $::env(ECO_OUTPUT)/leaf_pads.txt w]
set shift 0.0
if {$best_top ne ""} {
  set edits 0
  set new_low Inf
  set new_high -Inf
  foreach leaf $leaves {
    lassign $leaf name driver leaf_low leaf_high count
    set pick [leaf_pick $leaf $best_top $window]
    if {$pick eq {}} {
      puts [format "leaf balance: %s (%.3f to %.3f ns) stays outside the window" $name $leaf_low $leaf_high]
      set new_low [expr {min($new_low, $leaf_low)}]
      set new_high [expr {max($new_high, $leaf_high)}]
      continue
    }
    lassign $pick delay cells changes
    set new_low [expr {min($new_low, $leaf_low + $delay)}]
    set new_high [expr {max($new_high, $leaf_high + $delay)}]
    set shift [expr {$shift + $delay * $count}]
    foreach change $changes {
      puts $out $change
      incr edits
    }
  }
  set shift [expr {$shift / $registers}]
  puts [format "leaf balance: window %.3f to %.3f ns, %d leaves outside, %d cells in %d edits, registers %.3f to %.3f ns expected" \
    [expr {$best_top - $window}] $best_top $best_outside $best_cells $edits $new_low $new_high]
}
puts $out [format "shift %.4f" $shift]
close $out
puts [format "leaf balance: register mean moves by %.3f ns" $shift]
