# Clock network table: every cell between the clock ports and the clock pins
#
# Reads CLOCK_ODB and writes CLOCK_TABLE, one row per clock cell: instance, cell, level (cells
# from the port, the first is 1), the instance that drives it, the sinks of its output net
# (clock pins of registers, macros and clock cells), and the net's name. The sign-off
# command's power group "clock" holds the same cells; scripts/clock_power.py joins the two.
# Used by make clock-power.

read_db $::env(CLOCK_ODB)
set block [ord::get_db_block]

# A cell carries the clock from its input to its output when its clock input is driven by
# the clock network: buffers, inverters, delay cells, clock gates and the test clock mux.
proc cnp_clock_output {inst pin_name} {
  set master [[$inst getMaster] getName]
  if {[string match *slgcp* $master] || [string match *lgcp* $master]} {
    return [expr {$pin_name eq "CLK" ? [$inst findITerm GCLK] : "NULL"}]
  }
  if {[regexp {sg13g2_(buf|inv|dlygate|mux2)} $master]} {
    foreach name {X Y} {
      set output [$inst findITerm $name]
      if {$output ne "NULL"} {
        return $output
      }
    }
  }
  return "NULL"
}

set table [open $::env(CLOCK_TABLE) w]
puts $table "instance\tcell\tlevel\tparent\tsinks\tregister_sinks\tmacro_sinks\tnet"
set queue {}
foreach port {clk ring_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "clock network: no net on port $port"
  }
  lappend queue [list [$bterm getNet] 1 $port]
}
set seen [dict create]
set rows 0
while {$queue ne {}} {
  set queue [lassign $queue item]
  lassign $item net level parent
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      continue
    }
    set inst [$pin getInst]
    set output [cnp_clock_output $inst [[$pin getMTerm] getName]]
    if {$output eq "NULL" || [dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    set out_net [$output getNet]
    set sinks 0
    set registers 0
    set macros 0
    if {$out_net ne "NULL"} {
      foreach load [$out_net getITerms] {
        if {[$load isOutputSignal]} {
          continue
        }
        incr sinks
        set load_master [[$load getInst] getMaster]
        if {[$load_master isBlock]} {
          incr macros
        } elseif {[[$load getMTerm] getName] eq "CLK" && [[$load getInst] findITerm GCLK] eq "NULL"} {
          incr registers
        }
      }
      lappend queue [list $out_net [expr {$level + 1}] [$inst getName]]
    }
    puts $table [join [list [$inst getName] [[$inst getMaster] getName] $level $parent $sinks $registers $macros \
      [expr {$out_net eq "NULL" ? "-" : [$out_net getName]}]] \t]
    incr rows
  }
}
close $table
puts "clock network: $rows cells written to $::env(CLOCK_TABLE)"
