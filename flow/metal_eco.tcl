# Metal-only ECO on spare cells

# Run as: openroad -exit flow/metal_eco.tcl with ECO_INPUT (routed database), ECO_CHANGE
# (change file), ECO_OUTPUT (results folder of the ECO variant), CNP_FLOW_DIR,
# MIN_ROUTING_LAYER and MAX_ROUTING_LAYER set (make rehearsal).

# Read the routed database
set started [clock seconds]
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
puts "metal eco: [llength [$block getInsts]] cells, [llength [$block getNets]] nets in $::env(ECO_INPUT)"

# Read the change file
# Its lines are "net NAME" for a new net, "connect SPARE/PIN NET" for a spare cell's pin,
# whose input leaves its tie net, and "move CELL/PIN NET" for a connected pin of any cell.
set statements {}
set new_nets {}
set change [open $::env(ECO_CHANGE)]
while {[gets $change line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  set fields [regexp -all -inline {\S+} $line]
  switch -- [lindex $fields 0]/[llength $fields] {
    net/2 { lappend new_nets [lindex $fields 1] }
    connect/3 - move/3 { lappend statements $fields }
    default { error "metal eco: cannot read change line: $line" }
  }
}
close $change
puts "metal eco: [llength $new_nets] new nets, [llength $statements] pin changes in $::env(ECO_CHANGE)"

# Note every cell's place and every pin's net
proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $places
}

proc pin_nets {block} {
  set nets [dict create]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      dict set nets [$inst getName]/[[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
  }
  return $nets
}

set places_before [cell_places $block]
set pins_before [pin_nets $block]

# Note every routed wire, to name the nets that the router changes
proc wire_shapes {block} {
  set shapes [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set shape {}
    for {set index 0} {$index < [$wire count]} {incr index} {
      lappend shape [$wire getOpcode $index] [$wire getData $index]
    }
    dict set shapes [$net getName] $shape
  }
  return $shapes
}

set wires_before [wire_shapes $block]

# Open the global route at the flow's layers and adjustments
source $::env(CNP_FLOW_DIR)/fastroute.tcl
source $::env(CNP_FLOW_DIR)/global_route_hooks.tcl
global_route -start_incremental

# Tell a spare's tie net by its driver
proc is_tie_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [[[$iterm getInst] getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
      return 1
    }
  }
  return 0
}

# Create the new nets
foreach name $new_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "metal eco: net $name exists already"
  }
  odb::dbNet_create $block $name
  puts "metal eco: new net $name"
}

# Apply the pin changes
set touched_nets {}
set changed_pins {}
foreach statement $statements {
  lassign $statement verb pin_name net_name
  if {![regexp {^(.+)/([^/]+)$} $pin_name -> inst_name mterm_name]} {
    error "metal eco: $pin_name is no INSTANCE/PIN"
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "metal eco: no cell $inst_name"
  }
  set iterm [$inst findITerm $mterm_name]
  set net [$block findNet $net_name]
  if {$iterm eq "NULL" || $net eq "NULL"} {
    error "metal eco: no pin $pin_name or no net $net_name"
  }
  if {[$net isDoNotTouch] || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    error "metal eco: $net_name is no plain signal net"
  }
  set old_net [$iterm getNet]
  if {$verb eq "connect"} {
    if {![string match spare_* $inst_name]} {
      error "metal eco: connect takes spare cells only, not $inst_name"
    }
    if {$old_net ne "NULL" && ![is_tie_net $old_net]} {
      error "metal eco: $pin_name is in use on [$old_net getName]"
    }
  } elseif {$old_net eq "NULL"} {
    error "metal eco: $pin_name is on no net to move from"
  }

  # Lift the cell's dont_touch for the change, or odb refuses it (ODB-0370), and set it again.
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old_net ne "NULL"} {
    $iterm disconnect
    lappend touched_nets [$old_net getName]
  }
  $iterm connect $net
  $inst setDoNotTouch $held
  lappend touched_nets $net_name
  dict set changed_pins $pin_name $net_name
  puts "metal eco: $verb $pin_name from [expr {$old_net eq "NULL" ? "no net" : [$old_net getName]}] to $net_name"
}
set touched_nets [lsort -unique $touched_nets]

# Check that only the listed pins changed, and no cell
if {[cell_places $block] ne $places_before} {
  error "metal eco: a cell was added, removed, moved or resized"
}
set pins_after [pin_nets $block]
dict for {pin_name net_name} $pins_after {
  if {[dict get $pins_before $pin_name] ne $net_name && ![dict exists $changed_pins $pin_name]} {
    error "metal eco: $pin_name changed from [dict get $pins_before $pin_name] to $net_name unlisted"
  }
}
dict for {pin_name net_name} $changed_pins {
  if {[dict get $pins_after $pin_name] ne $net_name} {
    error "metal eco: $pin_name ended on [dict get $pins_after $pin_name], not $net_name"
  }
}

# Check that each touched net has one driver, some load and a spare cell on it
foreach name $touched_nets {
  set net [$block findNet $name]
  if {[lsearch -glob [lmap iterm [$net getITerms] { [$iterm getInst] getName }] spare_*] < 0} {
    error "metal eco: net $name holds no spare cell"
  }
  set drivers [llength [lsearch -all -inline -exact [lmap iterm [$net getITerms] { $iterm getIoType }] OUTPUT]]
  set loads [expr {[llength [$net getITerms]] - $drivers}]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr loads }
  }
  if {$drivers != 1} {
    error "metal eco: net $name has $drivers drivers"
  }
  if {$loads == 0 && ![is_tie_net $net]} {
    error "metal eco: net $name drives nothing"
  }
  puts "metal eco: net $name has $loads loads"
}

# Take the wires off the touched nets and route them again
foreach name $touched_nets {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# Keep a copy of every untouched wire, detached from any net so that the router ignores it
set holder [odb::dbNet_create $block metal_eco_holder]
set copies [dict create]
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL" || $net eq $holder} {
    continue
  }
  set copy [odb::dbWire_create $holder]
  $copy append [$net getWire]
  $copy detach
  dict set copies [$net getName] $copy
}
odb::dbNet_destroy $holder

# Take the non-default rules off the untouched nets while the router runs
# The router reads some of the release's macro clock wires as closer to their neighbours than
# the rule's double spacing, moves them and leaves them open (sign-off holds them to the LEF).
set rules {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && [$net getName] ni $touched_nets} {
    lappend rules $net [$net getNonDefaultRule]
    $net setNonDefaultRule NULL
  }
}
puts "metal eco: [expr {[llength $rules] / 2}] nets with their own rule held to the LEF's while routing"

set drc_report $::env(ECO_OUTPUT)/metal_eco_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
foreach {net rule} $rules {
  $net setNonDefaultRule $rule
}
if {![file exists $drc_report] || [file size $drc_report] > 0} {
  error "metal eco: route markers in $drc_report"
}
if {[cell_places $block] ne $places_before} {
  error "metal eco: the router added, moved or resized a cell"
}

# Name the nets whose wires differ from the start
proc changed_nets {block wires_before} {
  set wires_after [wire_shapes $block]
  set changed {}
  foreach name [lsort -unique [concat [dict keys $wires_before] [dict keys $wires_after]]] {
    set before [expr {[dict exists $wires_before $name] ? [dict get $wires_before $name] : ""}]
    set after [expr {[dict exists $wires_after $name] ? [dict get $wires_after $name] : ""}]
    if {$before ne $after} {
      lappend changed $name
    }
  }
  return $changed
}

# Put back the wires that the router moved on nets with their own rule
# The router also reroutes neighbours of the new wires and nets that it reads as breaking a
# rule, the clock trunks among them. A net with its own rule goes back to its released wires,
# which the router could not hold to that rule. Any other untouched net that the router moved
# keeps its new wires, because they make room for the change: put back, they short to it.
set rule_nets [lmap {net rule} $rules { $net getName }]
set restored {}
set made_room {}
foreach name [changed_nets $block $wires_before] {
  if {$name in $touched_nets} {
    continue
  }
  if {$name ni $rule_nets} {
    lappend made_room $name
    puts "metal eco: $name moved to make room"
    continue
  }
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  [dict get $copies $name] attach $net
  dict unset copies $name
  lappend restored $name
  puts "metal eco: put back the wires of $name"
}
dict for {name copy} $copies {
  odb::dbWire_destroy $copy
}

# Stop on any antenna violation
# A metal-only change can add no diode, so an antenna violation needs another route.
set antennas [check_antennas]
if {$antennas != 0} {
  error "metal eco: $antennas antenna violations"
}

# Report the rerouted nets
set rerouted [changed_nets $block $wires_before]
puts "metal eco: [llength $rerouted] nets rerouted, [llength $made_room] of them moved to make room,\
  [llength $restored] untouched nets put back as released"
foreach name $rerouted {
  if {$name ni $touched_nets && $name ni $made_room} {
    error "metal eco: $name was rerouted without a change"
  }
  puts "metal eco: rerouted $name"
}
write_db $::env(ECO_OUTPUT)/6_1_fill.odb

# Check the rules around every rerouted net in a session of its own
# This session's checker still holds the wires as routed, before the put-back, and missed
# shorts to wires put back.
set check_log $::env(ECO_OUTPUT)/metal_eco_check.log
if {[catch {exec env ECO_CHECK_ODB=$::env(ECO_OUTPUT)/6_1_fill.odb ECO_CHECK_NETS=$rerouted \
    ECO_OUTPUT=$::env(ECO_OUTPUT) openroad -no_init -exit -threads 4 \
    $::env(CNP_FLOW_DIR)/metal_eco_check.tcl > $check_log 2>@1}]} {
  file rename -force $::env(ECO_OUTPUT)/6_1_fill.odb $::env(ECO_OUTPUT)/6_1_fill_failed.odb
  error "metal eco: the rule check failed, see $check_log"
}
puts [exec grep "^metal eco check:" $check_log]
puts "metal eco: wrote $::env(ECO_OUTPUT)/6_1_fill.odb in [expr {[clock seconds] - $started}] s"
