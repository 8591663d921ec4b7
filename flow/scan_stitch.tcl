# Scan chain stitching

# Stitch the scan flip-flops into eight chains by location, once global placement has placed
# them. The core registers are ordered in columns through horizontal bands, and the ring
# domain runs as one segment inside a chain, entered through a lockup latch, because in
# shift its test clock comes through the test clock mux later than the core registers' clock.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8
set column_width 20.0
set band_heights {60 75 90 105 120 135 150 165 180}
set ring_band_heights {30 60 90 120 150 180 210 240 10000}
set band_offset_step 15

# The floorplan check counts hops of 250 um or more. Count from 200 um here, so that
# legalization and repair can move the flip-flops without tipping a hop over.
set ::cnp_long_hop 200.0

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

# collect the flip-flops, their domains and places
set flops {}
set domain [dict create]
set ::cnp_point [dict create]
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    lappend flops $inst
    dict set domain $inst [cnp_clock_domain [[$inst findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    dict set ::cnp_point $inst [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}

# Keep each synchronizer's second stage behind its first, so that a first stage feeds its
# second stage and nothing else, and never ends a chain.
set ::cnp_second_stage [dict create]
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
  set stage [lindex $loads 0]
  if {[dict get $domain $stage] ne [dict get $domain $inst]} {
    utl::error FLW 943 "scan stitch: [$inst getName] and [$stage getName] lie in two domains"
  }
  dict set ::cnp_second_stage $inst $stage
  dict set follows_first $stage $inst
}
set ::cnp_top [expr {[[$block getCoreArea] yMax] / double($dbu)}]
set ::cnp_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]

# Return units in column order: bands from north to south, each band cut into columns that
# run west to east in the first band and alternate after it, and each column run north to
# south or back in turn.
proc cnp_column_order {units height offset width} {
  set keyed {}
  foreach inst $units {
    lassign [dict get $::cnp_point $inst] x y
    set band [expr {int(($::cnp_top + $offset - $y) / $height)}]
    set column [expr {int(($x - $::cnp_left) / $width)}]
    if {$band % 2} {
      set column [expr {-$column}]
    }
    lappend keyed [list $band $column [expr {$column % 2 ? $y : -$y}] $inst]
  }
  set sorted [lsort -integer -index 0 [lsort -integer -index 1 [lsort -real -index 2 $keyed]]]
  return [lmap item $sorted {lindex $item 3}]
}

# Return the flip-flops of a unit order, each second stage behind its first.
proc cnp_flops {units} {
  set order {}
  foreach inst $units {
    lappend order $inst
    if {[dict exists $::cnp_second_stage $inst]} {
      lappend order [dict get $::cnp_second_stage $inst]
    }
  }
  return $order
}

# Return the distance between two flip-flops in microns.
proc cnp_distance {first second} {
  lassign [dict get $::cnp_point $first] x0 y0
  lassign [dict get $::cnp_point $second] x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# Return the long hops and the wire length of an order.
proc cnp_order_cost {order} {
  set long 0
  set length 0.0
  set previous [lindex $order 0]
  foreach inst [lrange $order 1 end] {
    set hop [cnp_distance $previous $inst]
    if {$hop >= $::cnp_long_hop} {
      incr long
    }
    set length [expr {$length + $hop}]
    set previous $inst
  }
  return [list $long $length]
}

# Return whether one cost beats another: fewer long hops first, then less wire.
proc cnp_better {cost best} {
  if {$best eq ""} {
    return 1
  }
  lassign $cost long length
  lassign $best best_long best_length
  return [expr {$long < $best_long || ($long == $best_long && $length < $best_length)}]
}

# split the units by domain
set core_units {}
set ring_units {}
foreach inst $flops {
  if {[dict exists $follows_first $inst]} {
    continue
  }
  if {[dict get $domain $inst] eq "core"} {
    lappend core_units $inst
  } else {
    lappend ring_units $inst
  }
}

# Order the core domain with each band height and offset, and keep the order with the
# fewest long hops, because a fixed band grid crosses empty stretches that the placement
# leaves in different places from run to run.
set core_order {}
set core_cost ""
foreach height $band_heights {
  for {set offset 0} {$offset < $height} {incr offset $band_offset_step} {
    set order [cnp_flops [cnp_column_order $core_units $height $offset $column_width]]
    set cost [cnp_order_cost $order]
    if {[cnp_better $cost $core_cost]} {
      set core_order $order
      set core_cost $cost
      set core_grid "$height um bands at offset $offset um"
    }
  }
}
puts [format "scan stitch: core order in %s, %d hops of %.0f um or more, %.0f um" $core_grid \
  [lindex $core_cost 0] $::cnp_long_hop [lindex $core_cost 1]]

# cut points of chains that differ by at most one flip-flop
set total [llength $flops]
set base [expr {$total / $chain_count}]
set longer [expr {$total % $chain_count}]
set starts {}
set ends {}
set end -1
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend starts [expr {$end + 1}]
  incr end [expr {$base + ($chain < $longer ? 1 : 0)}]
  lappend ends $end
}

# Insert the ring domain as one segment where it adds the fewest long hops and the least
# wire. It stands at least two flip-flops inside a chain, so that no chain starts or ends
# in the ring domain and a synchronizer moved at a cut cannot push it to the end.
set order $core_order
set ring_count [expr {$total - [llength $core_order]}]
if {$ring_count > 0} {
  set gaps {}
  for {set gap 0} {$gap < [llength $core_order] - 1} {incr gap} {
    foreach start $starts end $ends {
      if {$gap + 1 >= $start + 2 && $gap + $ring_count <= $end - 2} {
        lappend gaps $gap
        break
      }
    }
  }
  set gap_length {}
  foreach gap $gaps {
    lappend gap_length [cnp_distance [lindex $core_order $gap] [lindex $core_order [expr {$gap + 1}]]]
  }
  set ring_cost ""
  foreach height $ring_band_heights {
    for {set offset 0} {$offset < min($height, 240)} {incr offset $band_offset_step} {
      set forward [cnp_column_order $ring_units $height $offset $column_width]
      foreach segment [list [cnp_flops $forward] [cnp_flops [lreverse $forward]]] {
        lassign [cnp_order_cost $segment] inner_long inner_length
        set first [lindex $segment 0]
        set last [lindex $segment end]
        foreach gap $gaps length $gap_length {
          set entry [cnp_distance [lindex $core_order $gap] $first]
          set exit [cnp_distance $last [lindex $core_order [expr {$gap + 1}]]]
          set cost [list [expr {$inner_long + ($entry >= $::cnp_long_hop) + ($exit >= $::cnp_long_hop)}] \
            [expr {$inner_length + $entry + $exit - $length}]]
          if {[cnp_better $cost $ring_cost]} {
            set ring_cost $cost
            set ring_segment $segment
            set ring_gap $gap
          }
        }
      }
    }
  }
  if {$ring_cost eq ""} {
    utl::error FLW 944 "scan stitch: no chain holds the $ring_count ring flip-flops"
  }
  set order [linsert $core_order [expr {$ring_gap + 1}] {*}$ring_segment]
  puts [format "scan stitch: ring domain at position %d, %d long hops and %.0f um added" \
    [expr {$ring_gap + 1}] {*}$ring_cost]
}
if {[llength $order] != $total} {
  utl::error FLW 944 "scan stitch: ordered [llength $order] of $total flip-flops"
}

# Where a cut would end a chain on a first stage, move the synchronizer pair ahead of the
# flip-flop before it.
foreach end $ends {
  if {[dict exists $::cnp_second_stage [lindex $order $end]]} {
    set before [lindex $order [expr {$end - 1}]]
    if {[dict exists $follows_first $before] || [dict exists $::cnp_second_stage $before]} {
      utl::error FLW 945 "scan stitch: two synchronizers meet at a chain end"
    }
    set order [lreplace $order [expr {$end - 1}] [expr {$end + 1}] \
      [lindex $order $end] [lindex $order [expr {$end + 1}]] $before]
  }
}

# check that each first stage feeds its own second stage inside a chain
dict for {first second} $::cnp_second_stage {
  set index [lsearch -exact $order $first]
  if {[lindex $order [expr {$index + 1}]] ne $second || $index in $ends} {
    utl::error FLW 948 "scan stitch: [$first getName] is not followed by [$second getName] in its chain"
  }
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
set latches 0
set long_hops 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set start [lindex $starts $chain]
  set end [lindex $ends $chain]
  foreach inst [list [lindex $order $start] [lindex $order $end]] {
    if {[dict get $domain $inst] ne "core"} {
      utl::error FLW 946 "scan stitch: chain $chain starts or ends on [$inst getName] in the ring domain"
    }
  }

  # buffer the scan input
  set in_bterm [$block findBTerm "scan_in\[$chain\]"]
  set previous [odb::dbNet_create $block scan_in_buffered_$chain]
  lassign [cnp_pin_point $in_bterm] x y
  cnp_add_buffer scan_in_buffer_$chain sg13g2_buf_2 [$in_bterm getNet] $previous $x $y
  set previous_domain core

  set position 0
  foreach inst [lrange $order $start $end] {
    # Lock up the hand-over from the core clock to the ring domain's later test clock. The
    # way back needs no latch, because there the later clock launches.
    if {[dict get $domain $inst] eq "ring" && $previous_domain eq "core"} {
      set name scan_lockup_${chain}_$position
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
      incr latches
    }
    set previous_domain [dict get $domain $inst]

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
  lassign [cnp_order_cost [lrange $order $start $end]] long length
  incr long_hops $long
  puts [format "scan stitch: chain %d, %d flip-flops, %d long hops, %.0f um, %s to %s" $chain \
    [expr {$end - $start + 1}] $long $length [[lindex $order $start] getName] [[lindex $order $end] getName]]
}
close $chain_file
puts [format "scan stitch: %d flip-flops in %d chains, %d lockup latches, %d hops of %.0f um or more" \
  $total $chain_count $latches $long_hops $::cnp_long_hop]
