# Clock tree timing report, one mode and corner

# Run as: openroad -exit flow/report_tree.tcl with TREE_ODB, REPORT_DIR, MACRO_LIB_DIR, SDC_FILE,
# MODE and CORNER (slow, fast or typ) set, GLOBAL_ROUTE=1 for a globally routed database,
# EXTRACT=1 for a routed one, or TREE_SPEF naming the parasitics to read (make report-tree).

# Load one corner alone, as sign-off does.
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(CORNER)
source $::env(CNP_FLOW_DIR)/corner_libraries.tcl
cnp_read_corner $corner
read_db $::env(TREE_ODB)

# Read the SDC with the tree built, so that the port budgets follow it.
set ::MODE $::env(MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(CNP_FLOW_DIR)/set_rc.tcl
if {[info exists ::env(TREE_SPEF)] && $::env(TREE_SPEF) ne ""} {
  if {![file readable $::env(TREE_SPEF)]} {
    puts stderr "report_tree: cannot read $::env(TREE_SPEF); run make signoff first"
    exit 1
  }
  read_spef $::env(TREE_SPEF)
  report_parasitic_annotation
  set parasitics "sign-off ([file tail $::env(TREE_SPEF)])"
} elseif {[info exists ::env(EXTRACT)] && $::env(EXTRACT)} {
  # Extract through a SPEF, because the timer reads no parasitics from the extractor itself.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  file mkdir $::env(REPORT_DIR)
  set spef $::env(REPORT_DIR)/tree_${::MODE}_${corner}.spef
  write_spef $spef
  read_spef $spef
  report_parasitic_annotation
  set parasitics extracted
} elseif {[info exists ::env(GLOBAL_ROUTE)] && $::env(GLOBAL_ROUTE)} {
  # Route again for the parasitics, because guides read from a file give none.
  set_routing_layers -signal Metal2-Metal5
  source $::env(CNP_FLOW_DIR)/global_route_hooks.tcl
  global_route
  estimate_parasitics -global_routing
  set parasitics "global route"
} else {
  estimate_parasitics -placement
  set parasitics placement
}
puts "tree timing: mode $::MODE, corner $corner, $parasitics parasitics"

source $::env(CNP_FLOW_DIR)/clock_arrivals.tcl
file mkdir $::env(REPORT_DIR)
set ::cnp_report_file $::env(REPORT_DIR)/tree_timing_${::MODE}_$corner.rpt
set ::cnp_report_corners $corner
source $::env(CNP_FLOW_DIR)/report_tree_timing.tcl

# Name the parasitics at the end of the report.
set report [open $::cnp_report_file a]
puts $report "\nParasitics: $parasitics"
close $report
