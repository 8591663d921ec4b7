# Macro lead on the sign-off parasitics

# Run by flow/eco.tcl in a session of its own, with the slow corner and its sign-off SPEF
# alone, ahead of the ECO's timing repair, so that the hold repair at both corners sees the
# final lead. This is the one stage after the tree that sets the macro branch: its rows, pin
# buffers and delay cells are sized on the extraction, and the combination whose macros lie
# closest together stays among those whose lead lies within 0.05 ns of ECO_MACRO_LEAD. The
# sizes go to ECO_OUTPUT/macro_rows.txt, which flow/eco.tcl applies.
source $::env(CNP_FLOW_DIR)/corner_libraries.tcl
cnp_read_corner slow
read_db $::env(ECO_INPUT)
set ::MODE func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(ECO_PARASITICS)/slow_1p08V_125C.spef
source $::env(CNP_FLOW_DIR)/clock_arrivals.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set lead_target $::env(ECO_MACRO_LEAD)

# find the branch's rows, pin buffers and delay cells
set row_buffers {}
set pin_buffers {}
set delay_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match macro_clock_row*_buffer $name]} {
    lappend row_buffers $inst
  } elseif {[string match macro_clock_u_*_buffer $name]} {
    lappend pin_buffers $inst
  } elseif {[string match macro_clock_delay*_cell $name]} {
    lappend delay_cells $inst
  }
}
if {[llength $row_buffers] != 4 || [llength $pin_buffers] != 8} {
  error "macro balance: [llength $row_buffers] row and [llength $pin_buffers] pin buffers, expected 4 and 8"
}
set delay_cells [lrange [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $delay_cells] 0 1]

# The row sizes leave the registers' arrivals as they are; the leaf balance, when it runs,
# moves their mean by the shift that it writes.
lassign [cnp_register_arrivals clk] ::register_mean
if {[info exists ::env(ECO_LEAF_WINDOW)]} {
  set shift ""
  set edits [open $::env(ECO_OUTPUT)/leaf_pads.txt r]
  while {[gets $edits line] >= 0} {
    if {[lindex $line 0] eq "shift"} {
      set shift [lindex $line 1]
    }
  }
  close $edits
  if {$shift eq ""} {
    error "macro balance: no shift line in $::env(ECO_OUTPUT)/leaf_pads.txt"
  }
  set ::register_mean [expr {$::register_mean + $shift}]
  puts [format "macro balance: registers' mean %.3f ns after the leaf balance's shift of %.3f ns" $::register_mean $shift]
}
proc macro_balance_measure {} {
  lassign [cnp_macro_arrivals] mean low high
  return [list [expr {$::register_mean - $mean}] [expr {$high - $low}]]
}

set branch [concat $row_buffers $pin_buffers $delay_cells]
set start [lmap inst $branch {[$inst getMaster] getName}]
lassign [macro_balance_measure] lead spread
puts [format "macro balance: lead %.3f ns, macros within %.3f ns on the sign-off parasitics, %d delay cells" \
  $lead $spread [llength $delay_cells]]

# Keep the branch while the macros lie within 0.05 ns of each other and the lead within
# 0.05 ns of the target, so that its nets are not routed again for nothing.
if {$spread <= 0.05 && abs($lead - $lead_target) <= 0.05} {
  set out [open $::env(ECO_OUTPUT)/macro_rows.txt w]
  close $out
  puts "macro balance: branch kept"
  exit 0
}

# Time every combination: each row sg13g2_buf_8 or sg13g2_buf_16, which its 400 um of wire each
# way needs, one size for the eight pin buffers, and a size for each of the first two delay
# cells. A combination is better when its lead lies within 0.05 ns of the target and the
# other's does not, and then when its macros lie closer together.
set row_sizes {sg13g2_buf_8 sg13g2_buf_16}
set pin_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set delay_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd3_1}
set choices {}
foreach row $row_buffers {
  lappend choices $row_sizes
}
lappend choices $pin_sizes
foreach cell $delay_cells {
  lappend choices $delay_sizes
}
set total 1
foreach choice $choices {
  set total [expr {$total * [llength $choice]}]
}
set best $start
set best_lead $lead
set best_spread $spread
for {set code 0} {$code < $total} {incr code} {
  set rest $code
  set combination {}
  foreach choice $choices {
    lappend combination [lindex $choice [expr {$rest % [llength $choice]}]]
    set rest [expr {$rest / [llength $choice]}]
  }
  set masters [concat [lrange $combination 0 3] [lrepeat 8 [lindex $combination 4]] [lrange $combination 5 end]]
  foreach inst $branch master $masters {
    $inst swapMaster [$db findMaster $master]
  }
  lassign [macro_balance_measure] lead spread
  set near [expr {abs($lead - $lead_target) <= 0.05}]
  set best_near [expr {abs($best_lead - $lead_target) <= 0.05}]
  if {($near && !$best_near) || ($near == $best_near && ($near ? $spread < $best_spread - 0.001 :
      abs($lead - $lead_target) < abs($best_lead - $lead_target)))} {
    set best $masters
    set best_lead $lead
    set best_spread $spread
  }
}
foreach inst $branch master $best {
  $inst swapMaster [$db findMaster $master]
}
lassign [macro_balance_measure] lead spread
puts [format "macro balance: %d combinations, branch %s stays, lead %.3f ns, macros within %.3f ns" \
  $total $best $lead $spread]
if {abs($lead - $lead_target) > 0.10 || $spread > 0.10} {
  error [format "macro balance: no combination brings the lead within 0.10 ns of %.2f ns with the macros within 0.10 ns" $lead_target]
}

# write the sizes for the ECO
set out [open $::env(ECO_OUTPUT)/macro_rows.txt w]
foreach inst $branch master $best {
  puts $out "[$inst getName] $master"
}
close $out
