# Leaf balancing after the group balancing
#
# The group balancing brings each group's middle arrival to the latest one's, in steps of a
# whole buffer (0.14 to 0.16 ns at the slow corner), and the tree builder leaves its leaves
# spread by up to 0.23 ns inside a group. Every leaf whose mean register arrival lies more
# than the tolerance under the latest group middle gets buffers ahead of its leaf buffer,
# as many steps as round the shortfall. CNP_LEAF_PAD gives the buffer, its step and the
# tolerance in ns. Sourced by flow/post_cts_hooks.tcl with $target, the latest group middle,
# and the placement parasitics estimated.

lassign $::env(CNP_LEAF_PAD) pad_master pad_step pad_tolerance
set arrivals [dict create]
foreach pin [all_registers -clock_pins] {
  dict set arrivals [sta::sta_to_db_pin $pin] [get_property $pin arrival_max_rise]
}
set pads 0
set leaves 0
foreach net [$block getNets] {
  set driver NULL
  set times {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver [$pin getInst]
      continue
    }
    set inst [$pin getInst]
    if {[[$pin getMTerm] getName] ne "CLK" || [$inst findITerm GCLK] ne "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    if {![dict exists $arrivals $pin]} {
      continue
    }
    set arrival [dict get $arrivals $pin]
    if {$arrival ne "" && $arrival < 1e9} {
      lappend times $arrival
    }
  }
  if {$driver eq "NULL" || $times eq {} || [[$driver getMaster] getName] ni {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}} {
    continue
  }
  incr leaves
  set sum 0.0
  foreach time $times {
    set sum [expr {$sum + $time}]
  }
  set mean [expr {$sum / [llength $times]}]
  if {$mean >= $target - $pad_tolerance} {
    continue
  }
  set count [expr {round(($target - $mean) / $pad_step)}]
  set input [$driver findITerm A]
  lassign [$input getAvgXY] found x y
  for {set index 0} {$index < $count} {incr index} {
    set upstream [$input getNet]
    $input disconnect
    set pad_net [odb::dbNet_create $block clock_leafpad$pads]
    $pad_net setSigType CLOCK
    set buffer [odb::dbInst_create $block [$db findMaster $pad_master] clock_leafpad${pads}_buffer]
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm X] connect $pad_net
    $input connect $pad_net
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    incr pads
  }
}
detailed_placement
estimate_parasitics -placement
lassign [cnp_register_arrivals clk] mean low high count
puts [format "post cts hooks: %d leaves, %d leaf pads, registers %.3f to %.3f ns, spread %.3f ns" \
  $leaves $pads $low $high [expr {$high - $low}]]
