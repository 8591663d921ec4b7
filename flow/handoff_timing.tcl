# Hand-off timing report, one mode and corner

source $::env(CNP_FLOW_DIR)/corner_libraries.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
cnp_read_corner $corner
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# Read the constraints with the tree built, so that the port budgets count from its arrival.
set ::MODE $mode
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Write the mode's constraints as the block is timed, before the report's path groups.
if {[info exists ::env(HANDOFF_SDC)]} {
  write_sdc -digits 4 $::env(HANDOFF_SDC)
  puts "handoff: wrote $::env(HANDOFF_SDC)"
}

# Group the port paths by interface; register paths stay in their clock's group.
set port_groups {
  adc_in      from {adc_data[*] adc_strobe}
  stream_in   from {m_axis_tready}
  ring_in     from {ring_in[*]}
  scan_in     from {scan_in[*]}
  reset_in    from {rst_n ring_rst_n}
  dac_out     to   {dac_carrier[*] dac_nuller[*] dac_strobe}
  stream_out  to   {m_axis_tdata[*] m_axis_tvalid}
  ring_out    to   {ring_out[*]}
  scan_out    to   {scan_out[*]}
}
foreach {group side ports} $port_groups {
  group_path -name $group -$side [get_ports $ports]
}

source $::env(CNP_FLOW_DIR)/clock_arrivals.tcl
set report_file $::env(HANDOFF_REPORT)
set out [open $report_file w]
puts $out "Sistrum-CNP hand-off timing, mode $mode, corner $corner"
puts $out "Database $::env(HANDOFF_ODB)"
puts $out "Parasitics $::env(HANDOFF_SPEF)"
puts $out ""

proc worst_slack {delay args} {
  set paths [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1 {*}$args]
  if {$paths eq ""} {
    return "none"
  }
  return [format "%.3f" [get_property [lindex $paths 0] slack]]
}

proc failing_endpoints {delay} {
  return [llength [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0.0]]
}

# summary
puts $out "Summary (ns)"
puts $out [format "  worst setup slack %s, setup TNS %.3f, failing endpoints %d" [worst_slack max] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [failing_endpoints max]]
puts $out [format "  worst hold slack %s, hold TNS %.3f, failing endpoints %d" [worst_slack min] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd min]] [failing_endpoints min]]
puts $out ""

# worst slack of each path group
set groups [lmap clock [all_clocks] {get_name $clock}]
foreach {group side ports} $port_groups {
  lappend groups $group
}
puts $out "Worst slack by path group (ns)"
puts $out [format "  %-12s %9s %9s" group setup hold]
foreach group $groups {
  puts $out [format "  %-12s %9s %9s" $group [worst_slack max -path_group $group] [worst_slack min -path_group $group]]
}
puts $out ""

# clock insertion delay and spread at the registers
puts $out "Clock arrival at register clock pins, late rising edge (ns), clock gates and macros aside"
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
  lassign [cnp_register_arrivals $clock] mean low high count
  puts $out [format "  %-8s mean %.3f  min %.3f  max %.3f  spread %.3f  registers %d" \
    $clock $mean $low $high [expr {$high - $low}] $count]
}
lassign [cnp_macro_arrivals] macro_mean macro_low macro_high
puts $out [format "  macros   mean %.3f  min %.3f  max %.3f" $macro_mean $macro_low $macro_high]
puts $out ""

# clock latency that the chip's tree must balance at each clock port
puts $out "Clock latency at each clock port (ns): the port budgets count from the mean"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set port [get_full_name [lindex [get_property $clock sources] 0]]
  puts $out [format "  %-8s port %-8s mean register arrival %.3f" $name $port [mean_clock_arrival $name]]
}
close $out

# worst path of each group
foreach delay {max min} {
  report_checks -path_delay $delay -group_path_count 1 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 >> $report_file
}
puts "handoff: wrote $report_file"
