# Spare cell islands

# Run as: openroad -exit flow/spares.tcl with SPARES_INPUT, SPARES_OUTPUT, SPARE_PLAN and
# SPARE_ISLAND_RADIUS set.

# Check the island radius
set radius [expr {[info exists ::env(SPARE_ISLAND_RADIUS)] ? $::env(SPARE_ISLAND_RADIUS) : ""}]
if {![string is double -strict $radius] || $radius <= 0} {
  puts "spares: FAIL SPARE_ISLAND_RADIUS must be a distance in um, not '$radius'"
  exit 1
}

# Read the plan
if {![info exists ::env(SPARE_PLAN)] || ![file readable $::env(SPARE_PLAN)]} {
  puts "spares: FAIL no island plan [expr {[info exists ::env(SPARE_PLAN)] ? $::env(SPARE_PLAN) : {(set SPARE_PLAN)}}]"
  exit 1
}
set kinds {}
set islands {}
set plan [open $::env(SPARE_PLAN)]
while {[gets $plan line] >= 0} {
  set fields [split $line "\t"]
  switch -- [lindex $fields 0] {
    cell { lappend kinds [lrange $fields 1 4] }
    island { lappend islands [lrange $fields 1 3] }
    default {
      if {$line ne "" && ![string match "#*" $line]} {
        error "spares: cannot read plan line: $line"
      }
    }
  }
}
close $plan
if {[llength $islands] == 0 || [llength $kinds] == 0} {
  puts "spares: FAIL the plan $::env(SPARE_PLAN) names no islands or no cell kinds"
  exit 1
}
puts "spares: [llength $islands] islands of [llength $kinds] kinds from $::env(SPARE_PLAN)"

read_db $::env(SPARES_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Find the core clock net, which the lane registers share with the macros
set clock_net NULL
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set clock_net [[$inst findITerm A_CLK] getNet]
    break
  }
}
if {$clock_net eq "NULL"} {
  error "spares: no macro clock net"
}

# Hold every placed cell where it stands while the spares are legalized, but let those
# within 12 um of an island's point move aside. In the west strip the frame unit's registers
# fill the rows at the point, and with them held the island's flop was legalized 70 um away.
set room_radius 12.0
set held {}
set freed 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  lassign [$inst getLocation] x y
  set near 0
  foreach island $islands {
    lassign $island name x_um y_um
    if {hypot($x / double($dbu) - $x_um, $y / double($dbu) - $y_um) <= $room_radius} {
      set near 1
      break
    }
  }
  if {$near} {
    incr freed
    continue
  }
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
puts "spares: [llength $held] cells held, $freed within $room_radius um of a point free to move"

# Create each island around its point
# Name tie nets apart from the tie cells, because a net named as an instance reads as that
# instance's pin in a SPEF.
proc spare_tie_net {block island tie_kind index} {
  set name spare_${island}_[expr {$tie_kind eq "tielo" ? "low" : "high"}]_$index
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

set created 0
set untouchable {}
foreach island $islands {
  lassign $island name x_um y_um
  set x [expr {round($x_um * $dbu)}]
  set y [expr {round($y_um * $dbu)}]
  set ties {}
  foreach kind $kinds {
    lassign $kind kind_name master count
    if {$kind_name in {tielo tiehi}} {
      dict set ties $kind_name [list $master $count]
    }
  }

  # Tie cells, each driving at most eight inputs
  set tie_nets {}
  dict for {tie_kind tie} $ties {
    lassign $tie master count
    set port [expr {$tie_kind eq "tielo" ? "L_LO" : "L_HI"}]
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [$db findMaster $master] spare_${name}_${tie_kind}_$index]
      [$inst findITerm $port] connect [spare_tie_net $block $name $tie_kind $index]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend untouchable $inst
      incr created
    }
    dict set tie_nets $tie_kind [list $count 0 0]
  }

  foreach kind $kinds {
    lassign $kind kind_name master count inputs
    if {$kind_name in {tielo tiehi}} {
      continue
    }
    set cell_master [$db findMaster $master]
    if {$cell_master eq "NULL"} {
      error "spares: no master $master"
    }
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $cell_master spare_${name}_${kind_name}_$index]
      foreach input [split $inputs ,] {
        lassign [split $input =] pin value
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
          error "spares: $master has no pin $pin"
        }
        if {$value eq "clock"} {
          $iterm connect $clock_net
          continue
        }
        set tie_kind [expr {$value ? "tiehi" : "tielo"}]
        lassign [dict get $tie_nets $tie_kind] count_ties tie_index loads
        if {$loads == 8} {
          incr tie_index
          set loads 0
        }
        if {$tie_index >= $count_ties} {
          error "spares: island $name needs more $tie_kind cells"
        }
        $iterm connect [spare_tie_net $block $name $tie_kind $tie_index]
        dict set tie_nets $tie_kind [list $count_ties $tie_index [incr loads]]
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      # Flops stay free of dont_touch, because the tree builder must connect their clock.
      if {$kind_name ne "flop"} {
        lappend untouchable $inst
      }
      incr created
    }
  }
}
puts "spares: created $created cells"

# Legalize the spares alone, then keep the gates from every later repair
global_connect
if {[catch {detailed_placement} message]} {
  puts "spares: FAIL the spares cannot be legalized: $message"
  exit 1
}
foreach inst $untouchable {
  $inst setDoNotTouch 1
}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Check that every island stayed together
set worst 0.0
set scattered 0
foreach island $islands {
  lassign $island name x_um y_um
  set island_worst 0.0
  set farthest ""
  foreach inst [$block getInsts] {
    if {![string match spare_${name}_* [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {hypot($x / double($dbu) - $x_um, $y / double($dbu) - $y_um)}]
    set worst [expr {max($worst, $distance)}]
    if {$distance >= $island_worst} {
      set island_worst $distance
      set farthest [$inst getName]
    }
  }
  puts [format "spares: island %-7s at %8.2f %7.2f, cells within %.1f um" $name $x_um $y_um $island_worst]
  if {$island_worst > $radius} {
    puts [format "spares: FAIL island %s cannot be legalized within %s um of its point, %s lands %.1f um away" \
      $name $radius $farthest $island_worst]
    incr scattered
  }
}
if {$scattered > 0} {
  puts "spares: FAIL $scattered islands over $radius um, no database written"
  exit 1
}
puts [format "spares: every cell within %.1f um of its island's point" $worst]

# Hold the spares where they were legalized, as the lane registers are held in their slots,
# so that the tree's, the repairs' and the ECO's legalizations cannot carry a cell out of its
# island: the first build with planned islands found cells 45 to 49 um from their points on
# the final database.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
write_db $::env(SPARES_OUTPUT)
