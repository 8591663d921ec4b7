# ECO on the routed database

# Run as: openroad -exit flow/eco.tcl with ECO_INPUT (routed database), ECO_PARASITICS (folder
# of the sign-off command's extracted SPEF, one file a corner), ECO_OUTPUT (results folder of
# the ECO variant), MACRO_LIB_DIR, SDC_FILE, FLOW_HOME and CNP_FLOW_DIR set (make eco).
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macro RM_IHPSG13_1P_64x64_c2_bm_bist

# screen the extracted timing
exec openroad -no_init -exit -threads [ord::thread_count] $::env(CNP_FLOW_DIR)/eco_screen.tcl >@ stdout 2>@ stderr
set spef_nets [dict create]
set screen [open $::env(ECO_OUTPUT)/eco_spef_nets.txt r]
while {[gets $screen line] >= 0} {
  dict set spef_nets {*}$line
}
close $screen

# load both corners
define_corners slow fast
read_liberty -corner slow $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $::env(MACRO_LIB_DIR)/${macro}_slow_1p08V_125C.lib
read_liberty -corner fast $kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $::env(MACRO_LIB_DIR)/${macro}_fast_1p32V_m55C.lib
read_db $::env(ECO_INPUT)
set ::MODE flow
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use [list sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_decap_* sg13g2_fill_* \
  sg13g2_antennanp sg13g2_tiehi sg13g2_tielo sg13g2_buf_1]

# Take the fillers out ahead of the estimate: any later edit of the database leaves the
# estimate stale, and the resizer then stops (EST-0104).
remove_fillers

# Note each signal net's pins and their places, to find the nets that the repair touches.
proc cnp_net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set items {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend items "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[[$inst getMaster] getName]"
    }
    dict set pins [$net getName] [lsort $items]
  }
  return $pins
}
set pins_before [cnp_net_pins]
set block [ord::get_db_block]
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}

# A flow variant brings the register leaves into a window on the sign-off parasitics first
# (ECO_LEAF_WINDOW, flow/leaf_balance_eco.tcl); its pads go in after the design repair below.
source $::env(CNP_FLOW_DIR)/clock_wire.tcl
if {[info exists ::env(ECO_LEAF_WINDOW)]} {
  exec openroad -no_init -exit -threads [ord::thread_count] $::env(CNP_FLOW_DIR)/leaf_balance_eco.tcl \
    >@ stdout 2>@ stderr
}

# A flow variant sizes the macro rows on the sign-off parasitics next (ECO_MACRO_LEAD). The
# swap comes ahead of the estimate, because any later edit outside the resizer leaves the
# estimate stale and the resizer stops (EST-0104); the rows' nets count as touched all the same.
if {[info exists ::env(ECO_MACRO_LEAD)]} {
  exec openroad -no_init -exit -threads [ord::thread_count] $::env(CNP_FLOW_DIR)/macro_balance_eco.tcl \
    >@ stdout 2>@ stderr
  set rows [open $::env(ECO_OUTPUT)/macro_rows.txt r]
  foreach line [split [read $rows] "\n"] {
    if {[llength $line] == 2} {
      lassign $line name master
      [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
    }
  }
  close $rows
}

# estimate the wires from the stored global route
source $::env(CNP_FLOW_DIR)/fastroute.tcl
source $::env(CNP_FLOW_DIR)/global_route_hooks.tcl
global_route -start_incremental
source $::env(CNP_FLOW_DIR)/set_rc.tcl
estimate_parasitics -global_routing

# compare the estimate with the extraction on the screened nets
set scene [sta::find_scene slow]
set spef_cap 0.0
set estimate_cap 0.0
dict for {name cap} $spef_nets {
  set net [get_nets -quiet $name]
  if {[llength $net] == 1} {
    set spef_cap [expr {$spef_cap + $cap}]
    set estimate_cap [expr {$estimate_cap + [sta::Net_wire_capacitance $net $scene max]}]
  }
}
puts [format "eco: screened nets %.1f fF extracted, %.1f fF estimated" [expr {$spef_cap * 1e15}] \
  [expr {$estimate_cap * 1e15}]]

puts "eco: estimated timing before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3

# repair slew, load, setup and hold on the estimate
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length $::env(CNP_MAX_WIRE_LENGTH)

# Put in the leaf balance's pads (ECO_LEAF_WINDOW), ahead of the timing repair, which then
# sees the clock that they give. They go in through the resizer, which keeps the incremental
# global route and the estimate in step: pads made in the database stopped the estimate
# (EST-0005), and a global route ended and started again for them left other nets with
# routes to one pin of seven (RSZ-0074).
if {[info exists ::env(ECO_LEAF_WINDOW)]} {
  set pads 0
  set edits [open $::env(ECO_OUTPUT)/leaf_pads.txt r]
  while {[gets $edits line] >= 0} {
    set masters [lassign $line kind name]
    if {$kind eq "shift"} {
      continue
    }
    if {$kind ne "pad"} {
      error "eco: unknown line in leaf_pads.txt: $line"
    }
    set driver [$block findInst $name]
    lassign [$driver getLocation] x y
    set location [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
    foreach master $masters {
      set input [sta::find_pin "$name/A"]
      insert_buffer -buffer_cell $master -load_pins $input \
        -location $location -buffer_name eco_leafpad$pads -net_name eco_leafnet$pads
      incr pads
    }
  }
  close $edits
  puts "eco: leaf balance, $pads pads added"
}

# Repair setup to the flow's margin of 0.46 ns, by which the estimate still reads some long
# coupled paths optimistic against the extraction. A flow variant of a later layout gives its
# own in ECO_SETUP_MARGIN.
set setup_margin 0.46
if {[info exists ::env(ECO_SETUP_MARGIN)]} {
  set setup_margin $::env(ECO_SETUP_MARGIN)
}
repair_timing -setup -setup_margin $setup_margin

# Buffer each pin that the sign-off parasitics put over its slew or load limit, since the
# estimate reads a few of them just inside it (0.618 ns against 0.595 at a macro's data pin,
# 65.2 fF against 64 on a macro output). A load pin gets a buffer of its own beside it, and
# a driver a buffer beside it that takes all of its loads.
set section ""
set pin_buffers 0
set report [open $::env(ECO_OUTPUT)/eco_spef_violators.rpt r]
while {[gets $report line] >= 0} {
  if {[regexp {^max (slew|capacitance|fanout)} $line -> section]} {
    continue
  }
  if {$section eq "fanout" || ![regexp {^(\S+)\s.*VIOLATED} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $pin] != 1 || [llength $net] != 1} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  set dbu [$block getDbUnitsPerMicron]
  if {[get_property $pin direction] eq "input"} {
    set loads $pin
  } else {
    set loads [get_pins -of_objects $net -filter "direction == input"]
  }
  insert_buffer -buffer_cell sg13g2_buf_4 -net $net -load_pins $loads \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name eco_pin_buffer_$pin_buffers -net_name eco_pin_net_$pin_buffers
  puts "eco: buffered $name ($section) at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"
  incr pin_buffers
}
close $report
puts "eco: $pin_buffers pins buffered"

# Give every macro input whose driver stands beyond the wire bound a buffer beside the
# macro, which takes that macro's pins on the net, so that the last driver sits at the macro.
set dbu [$block getDbUnitsPerMicron]
set macro_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set far [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lassign [$driver getAvgXY] found driver_x driver_y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $::env(CNP_MAX_WIRE_LENGTH) * $dbu} {
      dict lappend far [$net getName] [list [$inst getName]/[[$iterm getMTerm] getName] $x $y]
    }
  }
  dict for {name pins} $far {
    lassign [lindex $pins 0] first x y
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $name] \
      -load_pins [get_pins [lmap pin $pins {lindex $pin 0}]] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name eco_macro_buffer_$macro_buffers -net_name eco_macro_net_$macro_buffers
    incr macro_buffers
  }
}
puts "eco: $macro_buffers macro input buffers beside their macros"

repair_timing -hold -hold_margin 0.03

puts "eco: estimated timing after repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3

# count the new and resized cells
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[dict get $cells_before $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
puts "eco: $added cells added, $resized resized"

# Legalize the new and resized cells around the others, which stay where they are.
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name] &&
      [dict get $cells_before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend unchanged $inst
  }
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
cnp_check_clock_wires eco

# Take the wires off every net whose pins changed or moved, and route those again. The nets
# with their own rule (the macro clock branch) are routed again in any case: left with their
# wires, the router reworked them all the same and left macro_clock_row3 in three pieces,
# with no marker, when the branch kept its sizes in the release 1.4 run. So are the nets that
# the extraction read open (eco_open_nets.txt, written by the Makefile with
# flow/spef_open_nets.py).
set open_nets [dict create]
set listed [open $::env(ECO_OUTPUT)/eco_open_nets.txt r]
foreach name [split [string trim [read $listed]] "\n"] {
  if {$name ne ""} {
    dict set open_nets $name 1
  }
}
close $listed
set pins_after [cnp_net_pins]
set rerouted 0
dict for {name items} $pins_after {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $items
      && [[$block findNet $name] getNonDefaultRule] eq "NULL" && ![dict exists $open_nets $name]} {
    continue
  }
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "eco: [llength [$block getInsts]] cells, $rerouted nets to route again, [dict size $open_nets] of them read open"
global_route -end_incremental
detailed_route -output_drc $::env(ECO_OUTPUT)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1

# Repair antennas on the new wires, with a 30% margin on the ratio, because each round costs
# a whole detailed route. Diodes placed between the incremental global route and the first
# detailed route left new nets with guides that missed a pin (DRT-0206).
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  repair_antennas -ratio_margin 30
  detailed_route -output_drc $::env(ECO_OUTPUT)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
}

# stop on any route marker or antenna violation
set drc_report $::env(ECO_OUTPUT)/eco_route_drc.rpt
set antennas [check_antennas]
if {![file exists $drc_report] || [file size $drc_report] > 0 || $antennas != 0} {
  error "eco: route markers in $drc_report or $antennas antenna violations"
}

# fill the rows again and save the stage
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
write_db $::env(ECO_OUTPUT)/6_1_fill.odb
