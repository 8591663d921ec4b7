# Clock wire and reach bounds

# Load that each clock driver can take with 135 ps of output slew at the typical corner (fF),
# from the kit's typical Liberty at an input slew of 80 ps, the worse of rise and fall. The
# 15 ps under the 150 ps limit are left for the wire's own RC between driver and pin.
set ::cnp_clock_budgets {
  sg13g2_buf_1 31 sg13g2_buf_2 62 sg13g2_buf_4 121 sg13g2_buf_8 247 sg13g2_buf_16 490
  sg13g2_inv_4 122 sg13g2_dlygate4sd1_1 31 sg13g2_dlygate4sd3_1 29 sg13g2_slgcp_1 30 sg13g2_mux2_2 59
}
# Wire counts at the Metal5 value of the nominal extraction, the highest of the routing layers
# (0.224 fF/um at the slow corner's 1.12 scale, flow/set_rc.tcl).
set ::cnp_clock_wire_cap 0.20
set ::cnp_clock_reach_limit 150.0

# Return the rectilinear spanning tree length (um) over a list of {x y} points.
proc cnp_spanning_length {points} {
  set count [llength $points]
  if {$count < 2} {
    return 0.0
  }
  set best [lrepeat $count Inf]
  set done [lrepeat $count 0]
  lset best 0 0.0
  set total 0.0
  for {set step 0} {$step < $count} {incr step} {
    set pick -1
    for {set index 0} {$index < $count} {incr index} {
      if {![lindex $done $index] && ($pick < 0 || [lindex $best $index] < [lindex $best $pick])} {
        set pick $index
      }
    }
    lset done $pick 1
    set total [expr {$total + [lindex $best $pick]}]
    lassign [lindex $points $pick] px py
    for {set index 0} {$index < $count} {incr index} {
      if {![lindex $done $index]} {
        lassign [lindex $points $index] x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$distance < [lindex $best $index]} {
          lset best $index $distance
        }
      }
    }
  }
  return $total
}

# Return the input capacitance (fF) of a load pin from the loaded Liberty.
proc cnp_pin_cap {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin_name [[$iterm getMTerm] getName]
  if {![info exists ::cnp_pin_caps($master/$pin_name)]} {
    set lib_pin [lindex [get_lib_pins -quiet */$master/$pin_name] 0]
    set cap 0.0
    if {$lib_pin ne ""} {
      set cap [expr {[get_property $lib_pin capacitance] * 1000.0}]
    }
    set ::cnp_pin_caps($master/$pin_name) $cap
  }
  return $::cnp_pin_caps($master/$pin_name)
}

# Return {driver load_fF budget_fF} of a net with its wire counted from placed pins.
proc cnp_clock_net_load {net {extra {}}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set points {}
  set driver NULL
  set pins 0.0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend points [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      set pins [expr {$pins + [cnp_pin_cap $iterm]}]
    }
  }
  foreach {x y cap} $extra {
    lappend points [list $x $y]
    set pins [expr {$pins + $cap}]
  }
  set load [expr {$pins + $::cnp_clock_wire_cap * [cnp_spanning_length $points]}]
  set budget ""
  if {$driver ne "NULL"} {
    set master [[[$driver getInst] getMaster] getName]
    if {[dict exists $::cnp_clock_budgets $master]} {
      set budget [dict get $::cnp_clock_budgets $master]
    }
  }
  return [list $driver $load $budget]
}

proc cnp_clock_sink {iterm} {
  set inst [$iterm getInst]
  set pin_name [[$iterm getMTerm] getName]
  if {[[$inst getMaster] isBlock]} {
    return [expr {$pin_name eq "A_CLK"}]
  }
  # A latch's enable (the scan lockup latches' GATE_N) is a clock pin like a register's.
  return [expr {($pin_name eq "CLK" && [$inst findITerm GCLK] eq "NULL") || $pin_name eq "GATE_N"}]
}

# Check every clock net: its fanout within the limit of 8, its load within its driver's budget,
# and every register, latch and macro clock pin within the reach limit of its driver. Stops the stage with a message on a miss.
proc cnp_check_clock_wires {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets 0
  set over {}
  set far {}
  set worst_reach 0.0
  set worst_ratio 0.0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    lassign [cnp_clock_net_load $net] driver load budget
    if {$driver eq "NULL"} {
      continue
    }
    incr nets
    set driver_name [[$driver getInst] getName]
    # Antenna diodes are no fanout for the sign-off command's check, so they are left out here.
    set fanout 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
        incr fanout
      }
    }
    if {$fanout > 8} {
      lappend over "$driver_name drives $fanout loads, at most 8"
    }
    if {$budget eq ""} {
      lappend over "$driver_name ([[[$driver getInst] getMaster] getName]) has no clock load budget"
    } else {
      set ratio [expr {$load / $budget}]
      set worst_ratio [expr {max($worst_ratio, $ratio)}]
      if {$ratio > 1.0} {
        lappend over [format "%s drives %.1f fF, at most %.0f fF" $driver_name $load $budget]
      }
    }
    lassign [$driver getAvgXY] found dx dy
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || ![cnp_clock_sink $iterm]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set reach [expr {(abs($x - $dx) + abs($y - $dy)) / double($dbu)}]
      set worst_reach [expr {max($worst_reach, $reach)}]
      if {$reach > $::cnp_clock_reach_limit} {
        lappend far [format "%s/%s lies %.1f um from %s" [[$iterm getInst] getName] \
          [[$iterm getMTerm] getName] $reach $driver_name]
      }
    }
  }
  puts [format "clock wires %s: %d nets, worst load %.0f%% of its budget, worst clock reach %.1f um" \
    $stage $nets [expr {100.0 * $worst_ratio}] $worst_reach]
  foreach line [concat $over $far] {
    puts "clock wires $stage: $line"
  }
  if {$over ne {} || $far ne {}} {
    error "clock wires $stage: [llength $over] nets over their fanout or load budget, [llength $far] clock pins beyond $::cnp_clock_reach_limit um"
  }
}

# Size up each buffer of the register tree whose net is over its budget, or over the given
# share of it, to the smallest buffer that takes the load, in rounds, because a larger buffer
# loads the net above it. The macro branch keeps the sizes of its lead search and is only
# checked.
proc cnp_repair_clock_wires {{share 1.0}} {
  set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set db [ord::get_db]
  set resized 0
  for {set round 0} {$round < 4} {incr round} {
    set changed 0
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] ne "CLOCK" || [string match macro_clock_* [$net getName]]} {
        continue
      }
      lassign [cnp_clock_net_load $net] driver load budget
      if {$driver eq "NULL" || $budget eq "" || $load <= $share * $budget} {
        continue
      }
      set inst [$driver getInst]
      set index [lsearch -exact $sizes [[$inst getMaster] getName]]
      if {$index < 0 || [string match macro_clock_* [$inst getName]]} {
        continue
      }
      foreach master [lrange $sizes [expr {$index + 1}] end] {
        if {$share * [dict get $::cnp_clock_budgets $master] >= $load || $master eq [lindex $sizes end]} {
          $inst swapMaster [$db findMaster $master]
          incr resized
          incr changed
          break
        }
      }
    }
    if {$changed == 0} {
      break
    }
  }
  return $resized
}

# Put a buffer of the given master ahead of a clock input pin: the buffer takes the pin's net,
# and the pin moves to a new clock net NAME, driven by the buffer NAME_buffer, which it returns
# unplaced.
proc cnp_clock_buffer_ahead {pin master name} {
  set block [ord::get_db_block]
  set upstream [$pin getNet]
  $pin disconnect
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
  [$buffer findITerm A] connect $upstream
  [$buffer findITerm X] connect $net
  $pin connect $net
  return $buffer
}
