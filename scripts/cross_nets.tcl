# Nets across the middle macro rows

# Run as: CROSS_ODB=database openroad -no_init -exit scripts/cross_nets.tcl
# Lists every net with pins on both sides of rows B and C, by the unit of its driver and by
# where its pins lie: in both lane channels, in one channel and a strip, or in the strips
# alone (west strip, gap, east strip). Clock nets are counted apart. With CROSS_LIMIT set it
# fails when more signal nets than that join the two channels.
if {![info exists ::env(CROSS_ODB)] || ![file exists $::env(CROSS_ODB)]} {
  puts "cross nets: FAIL no database in CROSS_ODB"
  exit 1
}
read_db $::env(CROSS_ODB)
source [file dirname [info script]]/../flow/floorplan_plan.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set middle_y [expr {round(($row_c_y + $macro_height + $bc_gap / 2.0) * $dbu)}]
set strips [lmap {low high} [list $core_lx $low_x $gap_lx $gap_ux $east_lx $core_ux] {
  list [expr {round($low * $dbu)}] [expr {round($high * $dbu)}]
}]

# Return whether a point lies in one of the strips.
proc cnp_in_strip {x} {
  foreach strip $::strips {
    if {$x >= [lindex $strip 0] && $x <= [lindex $strip 1]} {
      return 1
    }
  }
  return 0
}

# Name the unit of a cell: its module's instance, or "gates" for a cell of flat logic.
proc cnp_unit {name} {
  if {[regexp {^(u_[a-z0-9_]+)\.} $name -> unit]} {
    return $unit
  }
  if {[regexp {^(adc_sample|strobe_in)} $name -> unit]} {
    return $unit
  }
  return gates
}

set units [dict create]
set clock_nets 0
set signal_nets 0
array set kinds {0 0 1 0 2 0}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set north 0
  set south 0
  set channels {}
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    if {$y > $middle_y} {
      incr north
    } else {
      incr south
    }
    if {![cnp_in_strip $x]} {
      lappend channels [expr {$y > $middle_y ? "north" : "south"}]
    }
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
    } else {
      lappend loads [cnp_unit [[$iterm getInst] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    if {[$box yMin] > $middle_y} {
      incr north
    } else {
      incr south
    }
    if {[$bterm getIoType] eq "INPUT"} {
      set driver "port"
    }
  }
  if {$north == 0 || $south == 0} {
    continue
  }
  if {[$net getSigType] eq "CLOCK"} {
    incr clock_nets
    continue
  }
  incr signal_nets
  set kind [llength [lsort -unique $channels]]
  incr kinds($kind)
  set unit [expr {$driver eq "port" ? "port" : [cnp_unit $driver]}]
  if {$unit eq "gates"} {
    set unit "gates to [join [lsort -unique $loads] {, }]"
  }
  dict lappend units "[lindex {strips channel-strip channels} $kind] $unit" [$net getName]
}

dict for {unit nets} $units {
  puts [format "cross nets: %5d  %s  (%s)" [llength $nets] $unit [join [lrange [lsort $nets] 0 2] " "]]
}
puts "cross nets: $signal_nets signal nets and $clock_nets clock nets have pins on both sides of rows B and C"
puts "cross nets: $kinds(2) join the two channels, $kinds(1) a channel and a strip, $kinds(0) lie in the strips alone"
if {[info exists ::env(CROSS_LIMIT)] && $kinds(2) > $::env(CROSS_LIMIT)} {
  puts "cross nets: FAIL $kinds(2) signal nets join the two channels, limit $::env(CROSS_LIMIT)"
  exit 1
}
