# Before the clock tree

# Take the macros' A_CLK pins off the clock net, so that the tree builder balances the
# registers alone. The post-tree hook hangs them on a branch of their own from the root,
# which clocks them ahead of the lane registers.
set ::cnp_macro_clock_net clk
set ::cnp_macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm A_CLK]
    set ::cnp_macro_clock_net [[$pin getNet] getName]
    $pin disconnect
    lappend ::cnp_macros $inst
  }
}
puts "cts hooks: took A_CLK of [llength $::cnp_macros] macros off $::cnp_macro_clock_net"

source $::env(CNP_FLOW_DIR)/clock_tree.tcl
