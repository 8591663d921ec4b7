# Spare cell island check

set failures 0
set fanout_limit 8

proc fail {message} {
  puts "check_spares: FAIL $message"
  incr ::failures
}

proc give_up {message} {
  fail $message
  puts "check_spares: FAIL (check could not run)"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# List the drivers of a net
proc drivers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] in {OUTPUT INOUT}} {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      lappend found $bterm
    }
  }
  return $found
}

# Count the pins and ports besides the driver
proc other_pins {net} {
  return [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
}

# Trace a clock net to its port
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set sources [drivers $net]
    if {[llength $sources] != 1} {
      return ""
    }
    set source [lindex $sources 0]
    if {[string match *dbBTerm* $source]} {
      return [$source getName]
    }
    set input [[$source getInst] findITerm CLK]
    if {$input eq "NULL"} {
      set input [[$source getInst] findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc pin_name {term} {
  if {[string match *dbBTerm* $term]} {
    return "port [$term getName]"
  }
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

# Read the settings
set reach [setting SPARE_REACH 100]
set radius [setting SPARE_ISLAND_RADIUS 40]
if {![string is double -strict $reach] || ![string is double -strict $radius]} {
  give_up "SPARE_REACH ($reach) and SPARE_ISLAND_RADIUS ($radius) must be numbers"
}
set flow_home [setting FLOW_HOME /opt/orfs/flow]

# Read the plan
if {![info exists ::env(SPARE_PLAN)] || ![file readable $::env(SPARE_PLAN)]} {
  give_up "no plan '[setting SPARE_PLAN {}]' (set SPARE_PLAN to the built plan that make print-spare-plan names)"
}
puts "check_spares: plan $::env(SPARE_PLAN)"
set plan_kinds {}
set plan_islands {}
set plan_file [open $::env(SPARE_PLAN)]
set line_number 0
while {[gets $plan_file line] >= 0} {
  incr line_number
  if {[string trim $line] eq "" || [string match "#*" $line]} {
    continue
  }
  set fields [split $line "\t"]
  set valid 0
  switch -- [lindex $fields 0] {
    cell {
      lassign [lrange $fields 1 end] kind master count inputs
      set tied {}
      set valid [expr {[llength $fields] == 5 && [regexp {^[A-Za-z0-9]+$} $kind] && [regexp {^\w+$} $master]
        && [string is integer -strict $count] && $count > 0 && ![dict exists $plan_kinds $kind]}]
      if {$inputs ne "-"} {
        foreach input [split $inputs ,] {
          if {![regexp {^(\w+)=(0|1|clock)$} $input -> pin value] || [dict exists $tied $pin]} {
            set valid 0
          }
          dict set tied $pin $value
        }
      }
      if {$valid} {
        dict set plan_kinds $kind [dict create master $master count $count inputs $tied]
      }
    }
    island {
      lassign [lrange $fields 1 end] island x y
      set valid [expr {[llength $fields] == 4 && [regexp {^[A-Za-z0-9]+$} $island]
        && [string is double -strict $x] && [string is double -strict $y] && ![dict exists $plan_islands $island]}]
      if {$valid} {
        dict set plan_islands $island [list $x $y]
      }
    }
  }
  if {!$valid} {
    fail "plan line $line_number cannot be parsed: $line"
  }
}
close $plan_file
if {[dict size $plan_kinds] == 0 || [dict size $plan_islands] == 0} {
  give_up "the plan names no cell kinds or no islands"
}
puts "check_spares: [dict size $plan_islands] islands of [dict size $plan_kinds] kinds"
set tie_masters {}
foreach tie_kind {tielo tiehi} {
  if {[dict exists $plan_kinds $tie_kind]} {
    dict set tie_masters $tie_kind [dict get $plan_kinds $tie_kind master]
  }
}

# Read the change tables
# A table's connect lines name the spare cells that an ECO uses. Those cells are exempt from
# the tie and open-output rules, and the 100 um reach is then reported rather than enforced.
set change_tables [regexp -all -inline {\S+} [setting SPARE_CHANGE ""]]
set after_change [expr {[llength $change_tables] > 0}]
set named {}
foreach table $change_tables {
  if {![file readable $table]} {
    give_up "no change table $table"
  }
  set table_file [open $table]
  set line_number 0
  set connects 0
  while {[gets $table_file line] >= 0} {
    incr line_number
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 0 || [string match "#*" [lindex $fields 0]]} {
      continue
    }
    set verb [lindex $fields 0]/[llength $fields]
    if {$verb in {net/2 move/3}} {
      continue
    }
    if {$verb eq "connect/3" && [regexp {^(.+)/([^/]+)$} [lindex $fields 1] -> inst_name pin]} {
      dict lappend named $inst_name [list $table $line_number $pin]
      incr connects
      continue
    }
    fail "$table line $line_number cannot be parsed: $line"
  }
  close $table_file
  puts "check_spares: change table $table connects $connects spare pins"
}
if {$after_change} {
  if {[dict size $named] == 0} {
    fail "the change tables connect no spare cell"
  }
  puts "check_spares: the change tables name [dict size $named] spare cells"
} else {
  puts "check_spares: no change table, so every spare must be unused"
}

# Read the typical Liberty
set liberty_path $flow_home/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
if {![file readable $liberty_path]} {
  give_up "no Liberty $liberty_path"
}
puts "check_spares: Liberty $liberty_path"
set liberty_file [open $liberty_path]
set cell ""
while {[gets $liberty_file line] >= 0} {
  if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} {
    set sequential($cell) 0
  } elseif {[regexp {^\s*leakage_power_unit\s*:\s*"?([0-9.]+)\s*([munpf]?W)"?} $line -> unit_value unit_name]} {
    set leakage_unit $unit_value$unit_name
    set scales {W 1e9 mW 1e6 uW 1e3 nW 1.0 pW 1e-3 fW 1e-6}
    set to_nanowatt [expr {$unit_value * [dict get $scales $unit_name]}]
  } elseif {$cell eq ""} {
    continue
  } elseif {[regexp {^\s*cell_leakage_power\s*:\s*([-+0-9.eE]+)} $line -> value]} {
    set leakage($cell) $value
  } elseif {[regexp {^\s*(ff|latch|statetable)\s*\(} $line]} {
    set sequential($cell) 1
  }
}
close $liberty_file
if {![info exists to_nanowatt]} {
  give_up "the Liberty gives no leakage_power_unit"
}

# Open the database
if {![info exists ::env(CHECK_ODB)] || ![file readable $::env(CHECK_ODB)]} {
  give_up "no database (set CHECK_ODB)"
}
puts "check_spares: database $::env(CHECK_ODB)"
if {[catch {read_db $::env(CHECK_ODB)} message]} {
  give_up "cannot read the database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  give_up "the database holds no block"
}
set dbu [$block getDbUnitsPerMicron]

# Find the core clock port from the macros
set core_clock ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst findITerm A_CLK] ne "NULL" && [[$inst findITerm A_CLK] getNet] ne "NULL"} {
    set core_clock [clock_root [[$inst findITerm A_CLK] getNet]]
    break
  }
}
if {$core_clock eq ""} {
  give_up "cannot trace the core clock from a macro's A_CLK to a port"
}
puts "check_spares: core clock port $core_clock"

# Sort the spares by island and kind
set spares {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  if {![regexp {^spare_(.+)_([^_]+)_[0-9]+$} $name -> island kind]
      || ![dict exists $plan_islands $island] || ![dict exists $plan_kinds $kind]} {
    fail "$name matches no planned island and kind"
    continue
  }
  dict lappend spares $island $kind $inst
}
puts "check_spares: found [expr {[llength [join [dict values $spares]]] / 2}] spare cells"

# Match the named cells to the plan
dict for {inst_name references} $named {
  lassign [lindex $references 0] table line_number
  set inst [$block findInst $inst_name]
  if {![regexp {^spare_(.+)_([^_]+)_(0|[1-9][0-9]*)$} $inst_name -> island kind index]
      || ![dict exists $plan_islands $island] || ![dict exists $plan_kinds $kind]
      || $index >= [dict get $plan_kinds $kind count]} {
    fail "$table line $line_number: $inst_name is not a spare cell of the plan"
    continue
  }
  if {$inst eq "NULL"} {
    fail "$table line $line_number: $inst_name is not in the database"
    continue
  }
  foreach reference $references {
    lassign $reference table line_number pin
    if {[$inst findITerm $pin] eq "NULL"} {
      fail "$table line $line_number: $inst_name has no pin $pin"
    }
  }
}

# Sum area and leakage by kind
puts "check_spares: leakage is the Liberty cell_leakage_power at the typical corner (1.20 V, 25 C), unit $leakage_unit, shown in nW"
puts [format "check_spares: %-8s %-18s %6s %10s %12s" kind master count area_um2 leakage_nW]
set total_count 0
set total_area 0.0
set total_leakage 0.0
dict for {kind planned} $plan_kinds {
  set count 0
  set area 0.0
  set kind_leakage 0.0
  foreach {island island_spares} $spares {
    foreach {spare_kind inst} $island_spares {
      if {$spare_kind ne $kind} {
        continue
      }
      set master [$inst getMaster]
      incr count
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
      if {![info exists leakage([$master getName])]} {
        fail "[$inst getName]: the Liberty gives no leakage for [$master getName]"
        continue
      }
      set kind_leakage [expr {$kind_leakage + $leakage([$master getName]) * $to_nanowatt}]
    }
  }
  puts [format "check_spares: %-8s %-18s %6d %10.1f %12.3f" $kind [dict get $planned master] $count $area $kind_leakage]
  incr total_count $count
  set total_area [expr {$total_area + $area}]
  set total_leakage [expr {$total_leakage + $kind_leakage}]
}
puts [format "check_spares: %-8s %-18s %6d %10.1f %12.3f" total "" $total_count $total_area $total_leakage]

# Check each island for completeness and spread
puts [format "check_spares: %-7s %9s %9s %-9s %9s %s" island centre_x centre_y complete farthest farthest_cell]
set complete_islands {}
dict for {island point} $plan_islands {
  lassign $point plan_x plan_y
  if {![dict exists $spares $island]} {
    fail "island $island is missing"
    continue
  }
  set island_spares [dict get $spares $island]
  set shortfalls {}
  dict for {kind planned} $plan_kinds {
    set count 0
    foreach {spare_kind inst} $island_spares {
      if {$spare_kind ne $kind} {
        continue
      }
      incr count
      if {[[$inst getMaster] getName] ne [dict get $planned master]} {
        lappend shortfalls "[$inst getName] is [[$inst getMaster] getName]"
      }
    }
    if {$count != [dict get $planned count]} {
      lappend shortfalls "$count $kind of [dict get $planned count]"
    }
  }
  set sum_x 0.0
  set sum_y 0.0
  set farthest 0.0
  set farthest_cell ""
  foreach {kind inst} $island_spares {
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set distance [expr {hypot($x - $plan_x, $y - $plan_y)}]
    if {$distance >= $farthest} {
      set farthest $distance
      set farthest_cell [$inst getName]
    }
  }
  set centre_x [expr {$sum_x / ([llength $island_spares] / 2)}]
  set centre_y [expr {$sum_y / ([llength $island_spares] / 2)}]
  set complete [expr {[llength $shortfalls] == 0 ? "yes" : "no"}]
  puts [format "check_spares: %-7s %9.2f %9.2f %-9s %9.1f %s" $island $centre_x $centre_y $complete $farthest $farthest_cell]
  if {$complete eq "no"} {
    fail "island $island is incomplete: [join $shortfalls {, }]"
  } else {
    lappend complete_islands [list $island $centre_x $centre_y]
  }
  if {$farthest > $radius} {
    fail [format "island %s: %s is %.1f um from the planned point, over %s um" $island $farthest_cell $farthest $radius]
  }
}
puts "check_spares: [llength $complete_islands] of [dict size $plan_islands] islands complete"

# Check the ties, clocks and outputs of every spare
# A cell counts as used when an input is off its planned tie or clock, or an output drives
# anything but its island's own spare inputs (a tie) or anything at all (a gate).
set checked_pins 0
set used_islands {}
set unused_cells {}
foreach {island island_spares} $spares {
  foreach {kind inst} $island_spares {
    set name [$inst getName]
    set master [$inst getMaster]
    set inputs [dict get $plan_kinds $kind inputs]
    set exempt [dict exists $named $name]
    set used_pins {}
    foreach mterm [$master getMTerms] {
      set pin [$mterm getName]
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$mterm getIoType] eq "OUTPUT"} {
        incr checked_pins
        if {$net eq "NULL"} {
          continue
        }
        set others [other_pins $net]
        if {$kind in {tielo tiehi}} {
          if {$others > $fanout_limit} {
            fail "tie $name drives $others loads on net [$net getName], over $fanout_limit"
          }
          set foreign [lmap term [$net getBTerms] {pin_name $term}]
          foreach load [$net getITerms] {
            set load_name [[$load getInst] getName]
            if {$load_name ne $name && ([$load getIoType] ne "INPUT"
                || ![regexp "^spare_${island}_\[^_\]+_\[0-9\]+\$" $load_name])} {
              lappend foreign [pin_name $load]
            }
          }
          if {[llength $foreign] > 0} {
            lappend used_pins "$pin loaded"
            if {!$exempt} {
              fail "tie $name on net [$net getName] drives pins outside its island's spare inputs: [join $foreign {, }]"
            }
          }
        } elseif {$others > 0} {
          lappend used_pins "$pin loaded"
          if {!$exempt} {
            fail "output $name/$pin drives net [$net getName] with $others other pins or ports"
          }
        }
        continue
      }
      if {![dict exists $inputs $pin]} {
        fail "input $name/$pin is not in the plan"
        continue
      }
      incr checked_pins
      set value [dict get $inputs $pin]
      if {$net eq "NULL"} {
        fail "input $name/$pin is unconnected, planned $pin=$value"
        continue
      }
      set net_drivers [drivers $net]
      # A tie cell has neither CLK nor A, so a tied clock pin traces to no port.
      if {$value eq "clock"} {
        if {[clock_root $net] ne $core_clock} {
          lappend used_pins "$pin off the clock"
          if {!$exempt} {
            fail "clock input $name/$pin is on net [$net getName] driven by {[lmap term $net_drivers {pin_name $term}]},\
              which does not trace back to port $core_clock"
          }
        }
        continue
      }
      set tie_kind [expr {$value ? "tiehi" : "tielo"}]
      set driver [lindex $net_drivers 0]
      if {[llength $net_drivers] != 1 || [string match *dbBTerm* $driver]
          || ![regexp "^spare_${island}_${tie_kind}_\[0-9\]+\$" [[$driver getInst] getName]]
          || ![dict exists $tie_masters $tie_kind]
          || [[[$driver getInst] getMaster] getName] ne [dict get $tie_masters $tie_kind]} {
        lappend used_pins "$pin off its tie"
        if {!$exempt} {
          fail "input $name/$pin is on net [$net getName] driven by {[lmap term $net_drivers {pin_name $term}]}, not a $tie_kind of $island"
        }
      }
    }

    # Sort the cell as used or unused
    if {[llength $used_pins] > 0} {
      dict set used_islands $island 1
      if {$exempt} {
        puts "check_spares: $name is used ([join $used_pins {, }]), named in a change table"
      } else {
        fail "$name is used ([join $used_pins {, }]) and no change table names it"
      }
    } elseif {$exempt} {
      fail "$name is named in a change table and unused, so the change did not apply"
    } else {
      dict lappend unused_cells $kind {*}[centre $inst] $name
    }
  }
}
puts "check_spares: checked $checked_pins spare pins"

# Drop the islands that an ECO uses
set reach_islands $complete_islands
if {$after_change} {
  set reach_islands {}
  foreach island $complete_islands {
    if {![dict exists $used_islands [lindex $island 0]]} {
      lappend reach_islands $island
    }
  }
  puts "check_spares: [llength $reach_islands] complete islands have no used cell, and the registers are measured against them"
}

# Measure every register against the complete islands
set measured 0
set over 0
set worst {}
set unit_worst {}
set kind_worst {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master isBlock] || [string match spare_* $name] || [$inst findITerm CLK] eq "NULL"
      || [$inst findITerm GCLK] ne "NULL"} {
    continue
  }
  set master_name [$master getName]
  if {![info exists sequential($master_name)]} {
    fail "$name: $master_name has a CLK pin and is not in the Liberty"
    continue
  }
  if {!$sequential($master_name)} {
    continue
  }
  incr measured
  lassign [centre $inst] x y
  set nearest ""
  set nearest_distance Inf
  foreach island $reach_islands {
    lassign $island island_name island_x island_y
    set distance [expr {hypot($x - $island_x, $y - $island_y)}]
    if {$distance < $nearest_distance} {
      set nearest_distance $distance
      set nearest $island_name
    }
  }
  if {$nearest_distance > $reach} {
    incr over
    if {!$after_change} {
      fail [format "register %s is %.1f um from the nearest complete island %s, over %s um" $name $nearest_distance $nearest $reach]
    }
  }
  set unit top
  if {[regexp {^([^./]+)[./]} $name -> first]} {
    set unit $first
  }
  set record [list $nearest_distance $name $nearest]
  if {![dict exists $unit_worst $unit] || $nearest_distance > [lindex [dict get $unit_worst $unit] 0]} {
    dict set unit_worst $unit $record
  }
  if {$worst eq "" || $nearest_distance > [lindex $worst 0]} {
    set worst $record
  }

  # Find the nearest unused cell of each kind
  if {!$after_change} {
    continue
  }
  dict for {kind cells} $unused_cells {
    set nearest_cell ""
    set cell_distance Inf
    foreach {cell_x cell_y cell_name} $cells {
      set distance [expr {hypot($x - $cell_x, $y - $cell_y)}]
      if {$distance < $cell_distance} {
        set cell_distance $distance
        set nearest_cell $cell_name
      }
    }
    if {![dict exists $kind_worst $kind] || $cell_distance > [lindex [dict get $kind_worst $kind] 0]} {
      dict set kind_worst $kind [list $cell_distance $name $nearest_cell]
    }
  }
}
if {$measured == 0} {
  give_up "the database holds no registers"
}

# Report the worst register by unit
puts [format "check_spares: %-18s %8s %-7s %s" unit distance island register]
foreach unit [lsort [dict keys $unit_worst]] {
  lassign [dict get $unit_worst $unit] distance register island
  puts [format "check_spares: %-18s %8.1f %-7s %s" $unit $distance $island $register]
}
lassign $worst distance register island
puts [format "check_spares: measured %d registers, worst %.1f um (%s to %s), %d over %s um" \
  $measured $distance $register $island $over $reach]

# Report the nearest unused cell of each kind after an ECO
if {$after_change} {
  puts "check_spares: after an ECO the $reach um reach is reported, not enforced"
  puts "check_spares: worst register to the nearest unused cell of each kind"
  puts [format "check_spares: %-8s %-18s %6s %8s %-22s %s" kind master unused distance nearest_cell register]
  dict for {kind planned} $plan_kinds {
    set master [dict get $planned master]
    if {![dict exists $unused_cells $kind]} {
      puts [format "check_spares: %-8s %-18s %6d %8s %-22s %s" $kind $master 0 - - "none left"]
      continue
    }
    set unused [expr {[llength [dict get $unused_cells $kind]] / 3}]
    lassign [dict get $kind_worst $kind] distance register nearest_cell
    puts [format "check_spares: %-8s %-18s %6d %8.1f %-22s %s" $kind $master $unused $distance $nearest_cell $register]
  }
}

# Give the verdict
if {$failures > 0} {
  puts "check_spares: FAIL (failed checks: $failures)"
  exit 1
}
puts "check_spares: PASS"
