# Power estimate of a database before sign-off, to judge a clock tree at the tree stage and at
# global route
#
# Run as: openroad -exit flow/clock_power_estimate.tcl with ESTIMATE_ODB, ACTIVITY (the sign-off
# command's activity/activity.tcl of a built release), MACRO_LIB_DIR, SDC_FILE, and
# GLOBAL_ROUTE=1 for a globally routed database (else placement parasitics). Typical corner and
# func mode, as the sign-off power check. Pins that the activity file names get its switching;
# the others, new clock buffers among them, get what the timer propagates. The groups are the
# sign-off command's: clock holds each cell with a clock on an output pin, sequential the
# registers and macros. The estimate reads the flow's layer RC, fitted at the slow corner, so
# compare it with the same estimate of the release database, not with sign-off.

set corner typ
source $::env(CNP_FLOW_DIR)/corner_libraries.tcl
cnp_read_corner $corner
read_db $::env(ESTIMATE_ODB)
set ::MODE func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(CNP_FLOW_DIR)/set_rc.tcl
if {[info exists ::env(GLOBAL_ROUTE)] && $::env(GLOBAL_ROUTE)} {
  set_routing_layers -signal Metal2-Metal5
  source $::env(CNP_FLOW_DIR)/global_route_hooks.tcl
  global_route
  estimate_parasitics -global_routing
  set parasitics "global route"
} else {
  estimate_parasitics -placement
  set parasitics placement
}

if {![file readable $::env(ACTIVITY)]} {
  error "clock power estimate: no activity file $::env(ACTIVITY)"
}
namespace eval ::so {}
source $::env(ACTIVITY)
set annotated 0
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[info exists ::so::activity($name)]} {
    sta::set_power_pin_activity $pin {*}$::so::activity($name)
    incr annotated
  }
}
foreach port [get_ports *] {
  set name [string map {\\ {} / .} [get_full_name $port]]
  if {[info exists ::so::activity($name)]} {
    sta::set_power_input_port_activity $port {*}$::so::activity($name)
  }
}

set clock_cells [dict create]
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
  if {[llength [get_property $pin clocks]]} {
    dict set clock_cells [get_full_name [$pin instance]] 1
  }
}
set registers [dict create]
foreach inst [all_registers -cells] {
  dict set registers [get_full_name $inst] 1
}
set sums [dict create clock 0.0 sequential 0.0 other 0.0]
set masters [dict create]
set hold_count 0
set hold_power 0.0
foreach inst [sta::network_leaf_instances] {
  set name [get_full_name $inst]
  set power [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  if {[dict exists $clock_cells $name]} {
    dict set sums clock [expr {[dict get $sums clock] + $power}]
    dict incr masters [get_property $inst ref_name]
  } elseif {[dict exists $registers $name]} {
    dict set sums sequential [expr {[dict get $sums sequential] + $power}]
  } else {
    dict set sums other [expr {[dict get $sums other] + $power}]
    if {[string match hold* $name]} {
      incr hold_count
      set hold_power [expr {$hold_power + $power}]
    }
  }
}
set total [expr {[dict get $sums clock] + [dict get $sums sequential] + [dict get $sums other]}]
puts [format "clock power estimate: %s parasitics, %d pins annotated" $parasitics $annotated]
puts [format "clock power estimate: total %.3f mW, clock %.3f mW, sequential %.3f mW, other %.3f mW" \
  [expr {$total * 1e3}] [expr {[dict get $sums clock] * 1e3}] [expr {[dict get $sums sequential] * 1e3}] \
  [expr {[dict get $sums other] * 1e3}]]
puts [format "clock power estimate: %d hold buffers, %.3f mW" $hold_count [expr {$hold_power * 1e3}]]
set list {}
dict for {master count} $masters {
  lappend list "$count $master"
}
puts "clock power estimate: clock cells [dict size $clock_cells]: [join [lsort -integer -decreasing -index 0 $list] {, }]"
