# Slack at ECO taps and endpoints

# Run as: openroad -no_init -exit flow/eco_slack.tcl, one corner and mode a session, with
# ECO_ODB, ECO_SPEF, ECO_CORNER (slow, typ or fast), MODE, ECO_NETS (tap nets), ECO_PINS
# (endpoint pins such as a register's D) and ECO_OUT (a TSV file to write). FLOW_HOME,
# MACRO_LIB_DIR and CNP_FLOW_DIR as for the flow. Every tap is reported with its driver,
# place and load, and with the worst setup and hold slack of each endpoint behind it.
# With ECO_ESTIMATE=1 the change table ECO_CHANGE is first made in the session
# (flow/eco_estimate.tcl), to judge a change before it is routed.
foreach name {ECO_ODB ECO_SPEF ECO_CORNER MODE ECO_NETS ECO_PINS ECO_OUT CNP_FLOW_DIR} {
  if {![info exists ::env($name)]} {
    puts "eco_slack: FAIL $name is not set"
    exit 1
  }
}

# read one corner, the database and the extraction
foreach name {ECO_ODB ECO_SPEF} {
  if {![file readable $::env($name)]} {
    puts "eco_slack: FAIL cannot read $::env($name)"
    exit 1
  }
}
source $::env(CNP_FLOW_DIR)/corner_libraries.tcl
cnp_read_corner $::env(ECO_CORNER)
read_db $::env(ECO_ODB)
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc [file normalize $::env(CNP_FLOW_DIR)/../constraints/cnp.sdc]
if {[info exists ::env(ECO_ESTIMATE)] && $::env(ECO_ESTIMATE)} {
  source $::env(CNP_FLOW_DIR)/eco_estimate.tcl
}
set block [ord::get_db_block]
set ::units [$block getDbUnitsPerMicron]
set out [open $::env(ECO_OUT) w]
puts $out "kind\tname\tdriver\tx_um\ty_um\tloads\tendpoint\tsetup_ns\thold_ns"

proc place_of {iterm} {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]
}

proc worst {paths} {
  if {[llength $paths] == 0} {
    return "none"
  }
  format %.3f [expr {[[lindex $paths 0] slack] * 1e9}]
}

# each tap net: its endpoints and their worst slack through it
foreach name $::env(ECO_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "eco_slack: FAIL net $name not found"
    exit 1
  }
  set driver ""
  set place {0 0}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set place [place_of $iterm]
    } else {
      incr loads
    }
  }
  set sta_net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
  if {$sta_net eq ""} {
    puts "eco_slack: FAIL net $name unknown to timing"
    exit 1
  }
  set ends [find_timing_paths -through $sta_net -path_delay max -group_path_count 1000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {[llength $ends] == 0} {
    puts "eco_slack: FAIL no timed path through $name"
    exit 1
  }
  # take the figures before the next search frees the paths
  set rows {}
  foreach path $ends {
    lappend rows [list [get_full_name [$path pin]] [format %.3f [expr {[$path slack] * 1e9}]]]
  }
  foreach row $rows {
    lassign $row end setup
    set hold [find_timing_paths -through $sta_net -to [get_pins -quiet $end] -path_delay min \
      -group_path_count 1]
    if {[llength $hold] == 0} {
      set hold [find_timing_paths -through $sta_net -to [get_ports -quiet $end] -path_delay min \
        -group_path_count 1]
    }
    puts $out [join [list tap $name $driver {*}[lmap v $place {format %.1f $v}] $loads $end $setup \
      [worst $hold]] \t]
  }
}

# each endpoint pin
foreach name $::env(ECO_PINS) {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts "eco_slack: FAIL pin $name not found"
    exit 1
  }
  set iterm [sta::sta_to_db_pin $pin]
  set place [place_of $iterm]
  set setup [worst [find_timing_paths -to $pin -path_delay max -group_path_count 1]]
  set hold [worst [find_timing_paths -to $pin -path_delay min -group_path_count 1]]
  puts $out [join [list pin $name - {*}[lmap v $place {format %.1f $v}] - $name $setup $hold] \t]
}
close $out
puts "eco_slack: wrote $::env(ECO_OUT) for $::env(MODE) at $::env(ECO_CORNER)"
