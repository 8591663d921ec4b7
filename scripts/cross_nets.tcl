# Nets across the middle macro rows

# Run as: CROSS_ODB=database openroad -no_init -exit scripts/cross_nets.tcl
# Lists every net with pins on both sides of rows B and C, by the unit of its driver, and
# ends with the total. Clock nets are counted apart. With CROSS_LIMIT set it fails when more
# signal nets than that cross.
if {![info exists ::env(CROSS_ODB)] || ![file exists $::env(CROSS_ODB)]} {
  puts "cross nets: FAIL no database in CROSS_ODB"
  exit 1
}
read_db $::env(CROSS_ODB)
source [file dirname [info script]]/../flow/floorplan_plan.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set middle_y [expr {round(($row_c_y + $macro_height + $bc_gap / 2.0) * $dbu)}]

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
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set north 0
  set south 0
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
  set unit [expr {$driver eq "port" ? "port" : [cnp_unit $driver]}]
  if {$unit eq "gates"} {
    set unit "gates to [join [lsort -unique $loads] {, }]"
  }
  dict lappend units $unit [$net getName]
}

dict for {unit nets} $units {
  puts [format "cross nets: %5d  %s  (%s)" [llength $nets] $unit [join [lrange [lsort $nets] 0 2] " "]]
}
puts "cross nets: $signal_nets signal nets and $clock_nets clock nets have pins on both sides of rows B and C"
if {[info exists ::env(CROSS_LIMIT)] && $signal_nets > $::env(CROSS_LIMIT)} {
  puts "cross nets: FAIL $signal_nets signal nets cross, limit $::env(CROSS_LIMIT)"
  exit 1
}
