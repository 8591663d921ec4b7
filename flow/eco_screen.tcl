# ECO screen on extracted parasitics

# Run by flow/eco.tcl in a session of its own, because a resizer estimate can't stand beside
# the SPEF (EST-0104). Writes ECO_OUTPUT/eco_spef_nets.txt: each net that drives a slew or
# load miss, with its extracted wire capacitance at the slow corner in farads.
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macro RM_IHPSG13_1P_64x64_c2_bm_bist

# load both corners with the sign-off command's parasitics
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
read_spef -corner slow $::env(ECO_PARASITICS)/slow_1p08V_125C.spef
read_spef -corner fast $::env(ECO_PARASITICS)/fast_1p32V_m40C.spef

puts "eco screen: extracted timing before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
set violators $::env(ECO_OUTPUT)/eco_spef_violators.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $violators
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3

# list the nets of the pins over their limits
set scene [sta::find_scene slow]
set nets [dict create]
set report [open $violators r]
while {[gets $report line] >= 0} {
  if {![regexp {^(\S+)\s.*VIOLATED} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 1} {
    dict set nets [get_full_name $net] [sta::Net_wire_capacitance $net $scene max]
  }
}
close $report

set out [open $::env(ECO_OUTPUT)/eco_spef_nets.txt w]
dict for {name cap} $nets {
  puts $out "$name $cap"
}
close $out
puts "eco screen: [dict size $nets] nets with slew or load misses"
