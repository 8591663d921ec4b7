# Estimate of a metal-only change on sign-off parasitics

proc fail {message} {
  puts "eco_estimate: FAIL $message"
  exit 1
}

foreach name {ECO_CHANGE ECO_SPEF ECO_OUT CNP_FLOW_DIR} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set scene [sta::cmd_scene]

proc spef_escape {name} {
  regsub -all {([^A-Za-z0-9_])} $name {\\\1}
}

proc spef_unescape {name} {
  regsub -all {\\(.)} $name {\1}
}

proc words {line} {
  regexp -all -inline {\S+} $line
}

# Database names keep the netlist's escapes, so compare names without them.
proc pin_name {iterm} {
  spef_unescape "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {x y rect} {
  lassign $rect x0 y0 x1 y1
  expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}
}

# read the change table
set new_nets {}
set edits {}
set change [open $::env(ECO_CHANGE)]
while {[gets $change line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] == 0 || [string match "#*" [lindex $fields 0]]} {
    continue
  }
  lassign $fields verb first second
  switch -- $verb/[llength $fields] {
    net/2 {
      lappend new_nets $first
    }
    connect/3 - move/3 {
      lappend edits [list $first $second]
    }
    default {
      fail "cannot read change line: $line"
    }
  }
}
close $change

# find the existing nets that gain or lose a pin
array set gained {}
array set lost {}
foreach edit $edits {
  lassign $edit pin net_name
  if {![regexp {^(.+)/([^/]+)$} $pin -> inst_name pin_name]} {
    fail "cannot read pin $pin"
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
    fail "no pin $pin"
  }
  set iterm [$inst findITerm $pin_name]
  set iterm_of([pin_name $iterm]) $iterm
  set old_net [$iterm getNet]
  if {$old_net ne "NULL"} {
    lappend lost([$old_net getName]) [pin_name $iterm]
  }
  if {$net_name ni $new_nets} {
    if {[$block findNet $net_name] eq "NULL"} {
      fail "no net $net_name"
    }
    lappend gained($net_name) [pin_name $iterm]
  }
}
set touched [lsort -unique [concat [array names gained] [array names lost]]]

# note each touched net's load before the change
foreach name $touched {
  set sta_net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
  if {$sta_net eq ""} {
    fail "net $name unknown to timing"
  }
  set load_before($name) [$sta_net capacitance $scene max]
}

# make the change in the timing session
# The edits go through odb, whose changes the timing network follows.
foreach name $new_nets {
  odb::dbNet_create $block $name
}
foreach edit $edits {
  lassign $edit pin net_name
  regexp {^(.+)/([^/]+)$} $pin -> inst_name pin_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]

  # Lift the spare's dont_touch, or odb refuses the edit (ODB-0370).
  $inst setDoNotTouch 0
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect [$block findNet $net_name]
}

# Take the signal wire RC from the flow's settings. They scale only the fast corner, so the
# typical corner's branches carry the slow corner's capacitance, 12% above its extraction.
source $::env(CNP_FLOW_DIR)/set_rc.tcl
set ohm_per_um [expr {[est::wire_signal_resistance $scene] * 1e-6}]
set farad_per_um [expr {[est::wire_signal_capacitance $scene] * 1e-6}]
puts [format "eco_estimate: signal wire %.3f ohm/um, %.4f fF/um" $ohm_per_um [expr {$farad_per_um * 1e15}]]

# read the units, name map and touched nets of the extraction
array set wanted {}
foreach name $touched {
  set wanted([spef_escape [spef_unescape $name]]) $name
}
array set spef_name {}
array set spef_net {}
array set extracted {}
set header {}
set spef [open $::env(ECO_SPEF)]
while {[gets $spef line] >= 0} {
  if {$line eq "*NAME_MAP"} {
    break
  }
  lappend header $line
}
while {[gets $spef line] >= 0} {
  if {[string match "\\*D_NET *" $line]} {
    break
  }
  if {[regexp {^(\*[0-9]+) (\S+)$} $line -> index name]} {
    set spef_name($index) $name
    if {[info exists wanted($name)]} {
      set spef_net($index) $wanted($name)
    }
  }
}
set reading 1
while {$reading} {
  if {[string match "\\*D_NET *" $line]} {
    set index [lindex [words $line] 1]
    if {[info exists spef_net($index)] || [info exists wanted($index)]} {
      set lines [list $line]
      while {[gets $spef line] >= 0 && $line ne "*END"} {
        lappend lines $line
      }
      if {$line ne "*END"} {
        fail "net $index is cut short in $::env(ECO_SPEF)"
      }
      set name [expr {[info exists spef_net($index)] ? $spef_net($index) : $wanted($index)}]
      set extracted($name) $lines
    }
  }
  set reading [expr {[gets $spef line] >= 0}]
}
close $spef
foreach {keyword scale} {C_UNIT {FF 1e-15 PF 1e-12} R_UNIT {OHM 1 KOHM 1e3}} {
  set value ""
  foreach line $header {
    if {[regexp "^\\*$keyword (\\S+) (\\S+)\$" $line -> number unit] && [dict exists $scale $unit]} {
      set value [expr {$number * [dict get $scale $unit]}]
    }
  }
  if {$value eq ""} {
    fail "no $keyword in $::env(ECO_SPEF)"
  }
  set unit_of($keyword) $value
}
foreach name $touched {
  if {![info exists extracted($name)]} {
    fail "net $name has no parasitics in $::env(ECO_SPEF)"
  }
}

# Connect new pins in a rectilinear spanning tree. Each step takes the pin closest to the
# tree's wire or pins. The extraction's internal nodes have no place, so the branch hangs on
# the nearest pin of the tree.
proc grow {nodes rects pins} {
  set edges {}
  while {[llength $pins] > 0} {
    set best ""
    foreach pin $pins {
      lassign $pin token x y
      foreach rect $rects {
        set length [distance $x $y $rect]
        if {$best eq "" || $length < [lindex $best 0]} {
          set best [list $length $pin]
        }
      }
      foreach node $nodes {
        set length [distance $x $y [list {*}[lrange $node 1 2] {*}[lrange $node 1 2]]]
        if {$best eq "" || $length < [lindex $best 0]} {
          set best [list $length $pin]
        }
      }
    }
    lassign $best length pin
    lassign $pin token x y
    set from ""
    foreach node $nodes {
      set reach [distance $x $y [list {*}[lrange $node 1 2] {*}[lrange $node 1 2]]]
      if {$from eq "" || $reach < $nearest} {
        set from [lindex $node 0]
        set nearest $reach
      }
    }
    lappend edges [list $from $token $length]
    lappend nodes $pin
    set pins [lsearch -all -inline -not -exact $pins $pin]
  }
  return $edges
}

# Each branch is a pi section: the resistance in series and half the capacitance at each end.
proc branch_lines {edges cap_count res_count} {
  upvar added_cap added_cap
  set caps {}
  set resistors {}
  foreach edge $edges {
    lassign $edge from to length
    set length_um [expr {max($length, 1) / double($::units)}]
    set half [expr {$length_um * $::farad_per_um / 2 / $::unit_of(C_UNIT)}]
    lappend caps "[incr cap_count] $from $half" "[incr cap_count] $to $half"
    lappend resistors "[incr res_count] $from $to [expr {$length_um * $::ohm_per_um / $::unit_of(R_UNIT)}]"
    set added_cap [expr {$added_cap + 2 * $half}]
  }
  list $caps $resistors
}

proc spef_pin {iterm} {
  return "[spef_escape [spef_unescape [[$iterm getInst] getName]]]:[[$iterm getMTerm] getName]"
}

proc conn_line {iterm} {
  set direction [expr {[$iterm isOutputSignal] ? "O" : "I"}]
  return "*I [spef_pin $iterm] $direction *D [[[$iterm getInst] getMaster] getName]"
}

# wire segments of a routed net, in database units
proc wire_rects {net} {
  set rects {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $rects
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VWIRE]} {
      set last {}
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne {}} {
        lassign $last x0 y0
        lassign $point x1 y1
        lappend rects [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] \
          [expr {max($y0, $y1)}]]
      }
      set last $point
    }
  }
  return $rects
}

# write each touched net again with its new branches
set out_spef [file rootname $::env(ECO_OUT)].spef
set blocks {}
foreach name $touched {
  set net [$block findNet $name]
  set lines $extracted($name)
  lassign [words [lindex $lines 0]] - net_token total

  # sort the extracted net's lines by section
  set section ""
  array unset body
  foreach line [lrange $lines 1 end] {
    if {[regexp {^\*(CONN|CAP|RES|INDUC)$} $line -> section]} {
      continue
    }
    lappend body($section) $line
  }
  foreach section {CONN CAP RES} {
    if {![info exists body($section)]} {
      set body($section) {}
    }
  }

  # match the extracted pins to the database
  array unset node_of
  foreach line $body(CONN) {
    lassign [words $line] kind token
    if {$kind eq "*I" && [regexp {^(.+):([^:]+)$} $token -> inst_token pin]} {
      if {[info exists spef_name($inst_token)]} {
        set inst_token $spef_name($inst_token)
      }
      set node_of([spef_unescape $inst_token]/$pin) $token
    } elseif {$kind eq "*P"} {
      set node_of([spef_unescape [expr {[info exists spef_name($token)] ? $spef_name($token) : $token}]]) $token
    } else {
      fail "cannot read connection of $name: $line"
    }
  }

  # turn each pin that left the net into an internal node
  set last_node 0
  foreach line [concat $body(CAP) $body(RES)] {
    foreach token [lrange [words $line] 1 end-1] {
      set number [string range $token [string length $net_token:] end]
      if {[string first $net_token: $token] == 0 && [string is digit -strict $number]} {
        set last_node [expr {max($last_node, $number)}]
      }
    }
  }
  set nodes {}
  set rects [wire_rects $net]
  array unset renamed
  foreach pin [expr {[info exists lost($name)] ? $lost($name) : {}}] {
    if {![info exists node_of($pin)]} {
      fail "pin $pin not in the parasitics of $name"
    }
    set renamed($node_of($pin)) $net_token:[incr last_node]
    lappend nodes [list $renamed($node_of($pin)) {*}[center [$iterm_of($pin) getBBox]]]
    set body(CONN) [lmap line $body(CONN) {
      if {[lindex [words $line] 1] eq $node_of($pin)} {
        continue
      }
      set line
    }]
  }
  if {[array size renamed] > 0} {
    foreach section {CAP RES} {
      set body($section) [lmap line $body($section) {
        join [lmap token [words $line] {expr {[info exists renamed($token)] ? $renamed($token) : $token}}]
      }]
    }
  }

  # hang each new pin on the nearest wire or pin of the net
  set pins {}
  foreach iterm [$net getITerms] {
    set pin [pin_name $iterm]
    if {[info exists gained($name)] && $pin in $gained($name)} {
      lappend pins [list [spef_pin $iterm] {*}[center [$iterm getBBox]]]
      lappend body(CONN) [conn_line $iterm]
      continue
    }
    if {![info exists node_of($pin)]} {
      fail "pin $pin of $name not in its parasitics"
    }
    set box [$iterm getBBox]
    lappend nodes [list $node_of($pin) {*}[center $box]]
    lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    if {![info exists node_of([spef_unescape [$bterm getName]])]} {
      fail "port [$bterm getName] of $name not in its parasitics"
    }
    set box [$bterm getBBox]
    lappend nodes [list $node_of([spef_unescape [$bterm getName]]) {*}[center $box]]
    lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set edges [grow $nodes $rects $pins]
  set added_cap 0.0
  lassign [branch_lines $edges [llength $body(CAP)] [llength $body(RES)]] caps resistors
  foreach edge $edges {
    puts [format "eco_estimate: %s gains %s, %.1f um of branch" $name [lindex $edge 1] \
      [expr {[lindex $edge 2] / double($units)}]]
  }
  if {[info exists lost($name)]} {
    puts "eco_estimate: $name loses [join $lost($name) {, }], its wire kept"
  }
  set total [expr {$total + $added_cap}]
  set written($name) $total
  lappend blocks [list "*D_NET $net_token $total" *CONN {*}$body(CONN) *CAP {*}$body(CAP) {*}$caps \
    *RES {*}$body(RES) {*}$resistors *END]
}

# write each new net from its driver to its loads
foreach name $new_nets {
  set net [$block findNet $name]
  set nodes {}
  set pins {}
  set conn {}
  foreach iterm [$net getITerms] {
    lappend conn [conn_line $iterm]
    set point [list [spef_pin $iterm] {*}[center [$iterm getBBox]]]
    if {[$iterm isOutputSignal]} {
      lappend nodes $point
    } else {
      lappend pins $point
    }
  }
  if {[llength $nodes] != 1 || [llength $pins] == 0} {
    fail "new net $name needs one driver and a load"
  }
  set edges [grow $nodes {} $pins]
  set added_cap 0.0
  lassign [branch_lines $edges 0 0] caps resistors
  set length [expr {[tcl::mathop::+ {*}[lmap edge $edges {lindex $edge 2}]] / double($units)}]
  puts [format "eco_estimate: %s, %.1f um of new wire" $name $length]
  set written($name) $added_cap
  lappend blocks [list "*D_NET [spef_escape $name] $added_cap" *CONN {*}$conn *CAP {*}$caps \
    *RES {*}$resistors *END]
}

# keep the name map entries that the written nets use
set text [join [lmap lines $blocks {join $lines \n}] \n\n]
set map_lines {}
foreach index [lsort -unique [regexp -all -inline {\*[0-9]+} $text]] {
  if {![info exists spef_name($index)]} {
    fail "name $index not in the name map of $::env(ECO_SPEF)"
  }
  lappend map_lines "$index $spef_name($index)"
}
set file [open $out_spef w]
puts $file [join $header \n]
puts $file "*NAME_MAP\n[join $map_lines \n]\n"
puts $file $text
close $file

# Annotate the written nets on top of the extraction. A net's set_load would replace its
# extracted network in delay calculation, and set_load takes no instance pin, so the new
# wire and pin loads reach the drivers only as parasitics.
read_spef $out_spef
foreach name [concat $touched $new_nets] {
  set sta_net [get_nets [string map {[ \\[ ] \\]} $name]]
  set wire [$sta_net wire_capacitance $scene max]
  set expected [expr {$written($name) * $unit_of(C_UNIT)}]
  if {abs($wire - $expected) > 1e-3 * $expected + 1e-18} {
    fail [format "%s carries %.2f fF of wire in timing, %.2f fF written" $name [expr {$wire * 1e15}] \
      [expr {$expected * 1e15}]]
  }
  set after [$sta_net capacitance $scene max]
  if {[info exists load_before($name)]} {
    puts [format "eco_estimate: %s load %.1f to %.1f fF" $name [expr {$load_before($name) * 1e15}] \
      [expr {$after * 1e15}]]
  } else {
    puts [format "eco_estimate: %s load %.1f fF" $name [expr {$after * 1e15}]]
  }
}
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found 0 partially unannotated drivers} $annotation]} {
  fail "the timing network has partially annotated drivers: [string trim $annotation]"
}
puts "eco_estimate: annotated [llength $touched] changed and [llength $new_nets] new nets from $out_spef"
