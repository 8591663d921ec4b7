# Scan chain stitching

# Stitch the scan flip-flops into eight chains by location, once global placement has placed
# them. The core registers run in a serpentine through horizontal bands from north to south,
# and the ring domain closes the last chain behind a lockup latch, because in shift its test
# clock comes through the test clock mux later than the core registers' clock.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8
set band_height 30.0

# find the test clock
set clock_net [[$block findBTerm clk] getNet]
set ring_clock_net ""
foreach iterm [[[$block findBTerm ring_clk] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "A0"} {
    set ring_clock_net [[[$iterm getInst] findITerm X] getNet]
  }
}
if {$ring_clock_net eq ""} {
  utl::error FLW 940 "scan stitch: no test clock mux on ring_clk"
}

# Return the domain of a flip-flop's clock net, through any clock gates.
proc cnp_clock_domain {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    if {$net eq $::cnp_ring_clock_net} {
      return ring
    }
    if {$net eq $::cnp_clock_net} {
      return core
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match *slgcp* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
  utl::error FLW 941 "scan stitch: clock net [$net getName] reaches neither clock"
}
set ::cnp_clock_net $clock_net
set ::cnp_ring_clock_net $ring_clock_net

# collect the flip-flops and their domains
set flops {}
set domain [dict create]
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    lappend flops $inst
    dict set domain $inst [cnp_clock_domain [[$inst findITerm CLK] getNet]]
  }
}

# Keep each synchronizer's second stage behind its first, so that a first stage feeds its
# second stage and nothing else, and never ends a chain.
set second_stage [dict create]
set follows_first [dict create]
foreach inst $flops {
  if {![string match *sync_stage1* [$inst getName]]} {
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1} {
    utl::error FLW 942 "scan stitch: [$inst getName] feeds [llength $loads] flip-flops"
  }
  dict set second_stage $inst [lindex $loads 0]
  dict set follows_first [lindex $loads 0] $inst
}

# Return flip-flops in serpentine order: bands from north to south, west to east in the
# first band and alternating after it.
proc cnp_serpentine {insts band_height dbu} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {int((($::cnp_top - $y) / double($dbu)) / $band_height)}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}
set ::cnp_top [[$block getCoreArea] yMax]

# order the units, core first and the ring domain last
set order {}
foreach group {core ring} {
  set members {}
  foreach inst $flops {
    if {[dict get $domain $inst] eq $group && ![dict exists $follows_first $inst]} {
      lappend members $inst
    }
  }
  foreach inst [cnp_serpentine $members $band_height $dbu] {
    lappend order $inst
    if {[dict exists $second_stage $inst]} {
      set stage [dict get $second_stage $inst]
      if {[dict get $domain $stage] ne $group} {
        utl::error FLW 943 "scan stitch: [$inst getName] and [$stage getName] lie in two domains"
      }
      lappend order $stage
    }
  }
}
set total [llength $order]
if {$total != [llength $flops]} {
  utl::error FLW 944 "scan stitch: ordered $total of [llength $flops] flip-flops"
}

# Cut the order into chains that differ by at most one flip-flop. Where a cut would end a
# chain on a first stage, move the synchronizer pair ahead of the flip-flop before it.
set base [expr {$total / $chain_count}]
set longer [expr {$total % $chain_count}]
set ends {}
set end -1
for {set chain 0} {$chain < $chain_count} {incr chain} {
  incr end [expr {$base + ($chain < $longer ? 1 : 0)}]
  if {[dict exists $second_stage [lindex $order $end]]} {
    set before [lindex $order [expr {$end - 1}]]
    if {[dict exists $follows_first $before] || [dict exists $second_stage $before]} {
      utl::error FLW 945 "scan stitch: two synchronizers meet at the end of chain $chain"
    }
    set order [lreplace $order [expr {$end - 1}] [expr {$end + 1}] \
      [lindex $order $end] [lindex $order [expr {$end + 1}]] $before]
  }
  lappend ends $end
}

# Return a new cell placed at a point, with its input and output on the given nets.
proc cnp_add_buffer {name master input output x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Return the centre of a port's pin.
proc cnp_pin_point {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {max([$box yMin], $::cnp_bottom)}]]
}
set ::cnp_bottom [[$block getCoreArea] yMin]

# stitch each chain
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# Scan chains written by flow/scan_stitch.tcl: chain, position, instance, cell"
set start 0
set latches 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end [lindex $ends $chain]

  # buffer the scan input
  set in_bterm [$block findBTerm "scan_in\[$chain\]"]
  set previous [odb::dbNet_create $block scan_in_buffered_$chain]
  lassign [cnp_pin_point $in_bterm] x y
  cnp_add_buffer scan_in_buffer_$chain sg13g2_buf_2 [$in_bterm getNet] $previous $x $y
  set previous_domain core

  set position 0
  foreach inst [lrange $order $start $end] {
    # lock up the hand-over from the core clock to the ring domain's test clock
    if {[dict get $domain $inst] ne $previous_domain} {
      if {$previous_domain ne "core"} {
        utl::error FLW 946 "scan stitch: chain $chain returns from the ring domain"
      }
      set name scan_lockup_$chain
      set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] $name]
      set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] ${name}_tie]
      set tie_net [odb::dbNet_create $block ${name}_reset_n]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $previous
      [$latch findITerm GATE_N] connect $clock_net
      set previous [odb::dbNet_create $block ${name}_q]
      [$latch findITerm Q] connect $previous
      lassign [$inst getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      puts $chain_file "$chain $position $name sg13g2_dllrq_1"
      set previous_domain ring
      incr latches
    }

    set scan_input [$inst findITerm SCD]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm Q] getNet]
    puts $chain_file "$chain $position [$inst getName] [[$inst getMaster] getName]"
    incr position
  }

  # drive the scan output from the last flip-flop in place of its tie cell
  set out_bterm [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$out_bterm getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    if {![string match *tielo* [[$tie getMaster] getName]] || [llength [$out_net getITerms]] != 1} {
      utl::error FLW 947 "scan stitch: scan_out\[$chain\] is not tied off alone"
    }
    odb::dbInst_destroy $tie
  }
  lassign [cnp_pin_point $out_bterm] x y
  cnp_add_buffer scan_out_buffer_$chain sg13g2_buf_2 $previous $out_net $x $y
  puts [format "scan stitch: chain %d, %d flip-flops" $chain [expr {$end - $start + 1}]]
  set start [expr {$end + 1}]
}
close $chain_file
puts "scan stitch: $total flip-flops in $chain_count chains, $latches lockup latches"
