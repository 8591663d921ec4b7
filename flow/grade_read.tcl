# Grade path table, one mode at the slow corner

# Run as: openroad -exit flow/grade_read.tcl with READ_ODB, READ_OUT, MODE, MACRO_LIB_DIR,
# FLOW_HOME, CNP_FLOW_DIR, SDC_FILE and CNP_PERIOD_NS set, READ_PARASITICS placement or global,
# and READ_TREE=1 once the tree is built (make grade-read).

# Load the slow corner alone, as sign-off does.
source $::env(CNP_FLOW_DIR)/corner_libraries.tcl
cnp_read_corner slow
read_db $::env(READ_ODB)
set ::MODE $::env(MODE)
if {$::env(READ_TREE)} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
if {$::env(READ_TREE)} {
  set_propagated_clock [all_clocks]
}
source $::env(CNP_FLOW_DIR)/set_rc.tcl

# parasitics of the stage
switch $::env(READ_PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global {
    # Route again, because guides read back from a file carry no parasitics.
    set_routing_layers -signal Metal2-Metal5
    source $::env(CNP_FLOW_DIR)/global_route_hooks.tcl
    global_route
    estimate_parasitics -global_routing
  }
  default {
    error "grade_read: READ_PARASITICS must be placement or global"
  }
}

set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
puts [format "grade read %s: period %s ns, setup WNS %.3f ns, TNS %.3f ns" \
  $::MODE $::env(CNP_PERIOD_NS) $setup_wns $setup_tns]

# Write the worst path to every endpoint with its depth, wire share and clock skew. A load pin's
# step is its net's delay, a driver pin's step the cell's. Pin arrivals are read only after the
# walk, because a pin query during it frees the paths.
set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 \
  -sort_by_slack]
proc object_name {object missing} {
  if {$object eq "" || $object eq "NULL"} {
    return $missing
  }
  return [get_full_name $object]
}
# clock pin of a register or macro pin, none for a port or a gate
proc clock_pin {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  set instance [get_cells -of_objects $pin]
  set master [get_property $instance ref_name]
  if {[regexp {RM_IHPSG13} $master]} {
    return "[get_full_name $instance]/A_CLK"
  }
  if {[regexp {dfrbp|sdfrbp} $master]} {
    return "[get_full_name $instance]/CLK"
  }
  return ""
}

set rows {}
foreach path $paths {
  set points [get_property $path points]
  set levels 0
  set wire 0.0
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin is_port]} {
      set previous $arrival
      continue
    }
    set instance [get_cells -of_objects $pin]
    if {[get_property $pin direction] eq "input"} {
      if {$previous ne ""} {
        set wire [expr {$wire + $arrival - $previous}]
      }
    } elseif {![regexp {dfrbp|sdfrbp|RM_IHPSG13} [get_property $instance ref_name]]} {
      incr levels
    }
    set previous $arrival
  }
  set start [get_property $path startpoint]
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  set end [get_property $path endpoint]
  set launch_pin [clock_pin $start]
  set capture_pin [clock_pin $end]
  lappend rows [list [get_property $path slack] [get_full_name $start] [get_full_name $end] \
    [object_name $start_clock -] [object_name $end_clock -] \
    $levels [get_property [lindex $points end] arrival] $wire $capture_pin \
    $launch_pin]
}

# clock arrivals at both ends
proc clock_arrival {name} {
  if {$name eq ""} {
    return 0.0
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    return 0.0
  }
  set arrival [get_property $pin arrival_max_rise]
  return [expr {$arrival eq "" ? 0.0 : $arrival}]
}
set out [open $::env(READ_OUT) w]
puts $out [join {slack start end launch capture levels data_ns wire_ns skew_ns} "\t"]
foreach row $rows {
  lassign $row slack start end launch capture levels arrival wire capture_pin launch_pin
  set launch_time [clock_arrival $launch_pin]
  set capture_time [clock_arrival $capture_pin]
  puts $out [join [list [format %.4f $slack] $start $end $launch $capture $levels \
    [format %.4f [expr {$arrival - $launch_time}]] [format %.4f $wire] [format %.4f [expr {$capture_time - $launch_time}]]] "\t"]
}
close $out
puts "grade read: [llength $rows] endpoints in $::env(READ_OUT)"
