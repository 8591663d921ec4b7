# Hand-off views of the final database

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set out $::env(HANDOFF_DIR)
file mkdir $out/netlist $out/spef $out/work

# Find the physical cells: fill, taps and antenna diodes, and any master without a signal pin.
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name in $physical} {
    continue
  }
  set signals 0
  foreach mterm [$master getMTerms] {
    incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}]
  }
  if {!$signals || [$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP}} {
    lappend physical $name
  }
}
puts "handoff: physical cells [lsort $physical]"

# Write the netlists and the DEF.
write_verilog -remove_cells $physical $out/netlist/cnp.v
write_verilog -include_pwr_gnd -remove_cells $physical $out/netlist/cnp.pg.v
write_verilog -include_pwr_gnd $out/netlist/cnp.physical.pg.v
write_def $out/cnp.def

# Write the abstract's pins, and each layer's pin shapes and spacing for its obstructions.
write_abstract_lef $out/work/abstract.lef
set shapes [open $out/work/pin_shapes.txt w]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts $shapes "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  puts $shapes "spacing $layer [expr {[[$tech findLayer $layer] getSpacing] / double($dbu)}]"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $shapes [format "pin %s %s %s %.3f %.3f %.3f %.3f" [$bterm getName] [$bterm getSigType] \
        [[$box getTechLayer] getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
}
close $shapes

# Extract with the kit's rules and the technology LEF's cut resistances, as sign-off does.
# The flow's fitted via resistances in the database would otherwise stand.
set lef [open $::env(TECH_LEF)]
set layer ""
while {[gets $lef line] >= 0} {
  if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
    set layer $name
  } elseif {[regexp {^\s+TYPE\s+CUT} $line]} {
    set cut($layer) 1
  } elseif {[regexp {^\s+RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms] && [info exists cut($layer)]} {
    [$tech findLayer $layer] setResistance $ohms
    puts "handoff: cut layer $layer $ohms ohm"
  }
}
close $lef
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/work/nominal.spef
puts "handoff: views written to $out"
