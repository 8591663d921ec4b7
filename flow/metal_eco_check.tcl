# Rule check around the nets of a metal-only ECO

# Run as: openroad -no_init -exit flow/metal_eco_check.tcl with ECO_CHECK_ODB (the changed
# database), ECO_CHECK_NETS (the rerouted nets) and ECO_OUTPUT (folder for the reports).
# flow/metal_eco.tcl runs it in a session of its own, so that the router's checker reads the
# wires as written. Exits 1 on a marker or an unrouted net.
read_db $::env(ECO_CHECK_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc wire_box {wire} {
  set xs {}
  set ys {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$code in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] x y
      lappend xs $x
      lappend ys $y
    }
  }
  $decoder -delete
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# check a box 5 um around each net's wires
set margin [expr {5 * $units}]
set checks 0
set markers 0
foreach name $::env(ECO_CHECK_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "metal eco check: FAIL no net $name"
    exit 1
  }
  if {[$net getWire] eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      puts "metal eco check: FAIL net $name was not routed"
      exit 1
    }
    continue
  }
  lassign [wire_box [$net getWire]] x1 y1 x2 y2
  set box [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
  set report $::env(ECO_OUTPUT)/metal_eco_check_[incr checks].rpt
  drt::check_drc -box $box -output_file $report -marker_name metal_eco_$checks
  set found [[$block findMarkerCategory metal_eco_$checks] getMarkerCount]
  puts [format "metal eco check: net %s, %.1f by %.1f um, %d rule markers" $name \
    [expr {($x2 - $x1) / double($units)}] [expr {($y2 - $y1) / double($units)}] $found]
  incr markers $found
}
puts "metal eco check: $checks nets, $markers rule markers"
if {$checks == 0 || $markers > 0} {
  puts "metal eco check: FAIL"
  exit 1
}
