# Estimate of a metal-only change on sign-off parasitics

# flow/eco_slack.tcl sources it with ECO_ESTIMATE=1 and ECO_CHANGE (change table), once the
# session holds the database and its extraction. The change is made in the session only.
# Every existing net keeps its extracted parasitics, and each new net gets a wire load of its
# pins' half perimeter times ECO_WIRE_FF_PER_UM (default 0.2). A tap's new branch is not
# extracted, so its load is counted only by the spare pin. The database on disk is not changed.
if {![info exists ::env(ECO_CHANGE)]} {
  puts "eco_estimate: FAIL ECO_CHANGE is not set"
  exit 1
}
set wire_ff_per_um 0.2
if {[info exists ::env(ECO_WIRE_FF_PER_UM)]} {
  set wire_ff_per_um $::env(ECO_WIRE_FF_PER_UM)
}
set block [ord::get_db_block]

# make the change in the timing session
# The edits go through odb, whose changes the timing network follows.
set new_nets {}
set change [open $::env(ECO_CHANGE)]
while {[gets $change line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] == 0 || [string match "#*" [lindex $fields 0]]} {
    continue
  }
  lassign $fields verb first second
  switch -- $verb/[llength $fields] {
    net/2 {
      odb::dbNet_create $block $first
      lappend new_nets $first
    }
    connect/3 - move/3 {
      regexp {^(.+)/([^/]+)$} $first -> inst_name pin_name
      set inst [$block findInst $inst_name]
      set net [$block findNet $second]
      if {$inst eq "NULL" || $net eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
        puts "eco_estimate: FAIL no pin $first or no net $second"
        exit 1
      }
      set iterm [$inst findITerm $pin_name]

      # Lift the spare's dont_touch, or odb refuses the edit (ODB-0370).
      $inst setDoNotTouch 0
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
    }
    default {
      puts "eco_estimate: FAIL cannot read change line: $line"
      exit 1
    }
  }
}
close $change

# give each new net the wire load of its pins' half perimeter
set units [$block getDbUnitsPerMicron]
foreach name $new_nets {
  set xs {}
  set ys {}
  foreach iterm [[$block findNet $name] getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  }
  set length [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set_load [expr {$length * $wire_ff_per_um * 1e-3}] [get_nets $name]
  puts [format "eco_estimate: net %s, %.1f um of wire, %.1f fF" $name $length [expr {$length * $wire_ff_per_um}]]
}
