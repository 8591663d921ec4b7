# Parasitics correlation

# Run as: openroad -no_init -threads 2 -exit scripts/correlation.tcl, one view per session.
# A view times CORR_ODB at the slow corner in MODE (default func) with CORR_PARASITICS set to
# spef (CORR_SPEF) or global (global route with CORR_RC_TCL, default the platform's setRC.tcl).
# Without CORR_PATHS it finds the CORR_PATH_COUNT worst setup paths and writes them as the
# path list; with it, it times exactly those paths again. CORR_COMPARE, a list of view names,
# only merges the views already written in CORR_DIR into one table.

proc require_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "correlation: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc require_file {path} {
  if {![file readable $path]} {
    puts stderr "correlation: cannot read $path"
    exit 1
  }
  return $path
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc read_rows {path} {
  set rows {}
  set channel [open [require_file $path]]
  gets $channel
  while {[gets $channel line] >= 0} {
    lappend rows [split $line \t]
  }
  close $channel
  return $rows
}

set out_dir [require_env CORR_DIR]
file mkdir $out_dir

# merge written views
if {[info exists ::env(CORR_COMPARE)]} {
  set views $::env(CORR_COMPARE)
  foreach view $views {
    foreach row [read_rows $out_dir/$view.paths.tsv] {
      lassign $row index slack launch capture start end
      dict set slacks $index $view $slack
      dict set clocks $index $view [list $launch $capture]
      dict set ends $index "$start -> $end"
    }
    foreach row [read_rows $out_dir/$view.nets.tsv] {
      lassign $row index net
      dict set nets [list $index $net] $view [lrange $row 2 end]
    }
  }
  set table [open $out_dir/compare.txt w]
  puts $table "Setup slack (ns), launch and capture clock latency (ns) per view"
  puts $table [format "%-4s %s" path [join [lmap view $views {format "%-24s" $view}] " "]]
  dict for {index by_view} $slacks {
    set cells {}
    foreach view $views {
      if {[dict exists $by_view $view] && [string is double -strict [dict get $by_view $view]]} {
        lassign [dict get $clocks $index $view] launch capture
        lappend cells [format "%8.3f %7.3f %7.3f" [dict get $by_view $view] $launch $capture]
      } else {
        lappend cells [format "%-24s" missing]
      }
    }
    puts $table [format "%-4s %s  %s" $index [join $cells " "] [dict get $ends $index]]
  }
  puts $table ""
  puts $table "Nets per view: fanout, length (um, routed or global route), R (ohm), C (fF), load (fF), slew (ns), stage delay (ns)"
  dict for {key by_view} $nets {
    puts $table "[lindex $key 0] [lindex $key 1]"
    foreach view $views {
      if {[dict exists $by_view $view]} {
        puts $table [format "    %-14s %s" $view [join [dict get $by_view $view] \t]]
      }
    }
  }
  close $table
  puts "correlation: wrote $out_dir/compare.txt"
  exit 0
}

# Fit layer and via RC to an extraction
# CORR_FIT=1 fits each net's total C and summed R in CORR_SPEF to its routed length on each
# layer (and for R its via count) in CORR_ODB, by least squares over the nets routed for at
# least CORR_FIT_MIN_UM. C has no via term, because the estimator gives a via resistance only.
proc solve {matrix vector} {
  set size [llength $vector]
  for {set column 0} {$column < $size} {incr column} {
    set pivot $column
    for {set row $column} {$row < $size} {incr row} {
      if {abs([lindex $matrix $row $column]) > abs([lindex $matrix $pivot $column])} { set pivot $row }
    }
    if {abs([lindex $matrix $pivot $column]) < 1e-12} {
      error "singular fit in column $column"
    }
    set swap [lindex $matrix $column]
    lset matrix $column [lindex $matrix $pivot]
    lset matrix $pivot $swap
    set swap [lindex $vector $column]
    lset vector $column [lindex $vector $pivot]
    lset vector $pivot $swap
    for {set row 0} {$row < $size} {incr row} {
      if {$row == $column} continue
      set factor [expr {[lindex $matrix $row $column] / [lindex $matrix $column $column]}]
      for {set inner $column} {$inner < $size} {incr inner} {
        lset matrix $row $inner [expr {[lindex $matrix $row $inner] - $factor * [lindex $matrix $column $inner]}]
      }
      lset vector $row [expr {[lindex $vector $row] - $factor * [lindex $vector $column]}]
    }
  }
  set result {}
  for {set row 0} {$row < $size} {incr row} {
    lappend result [expr {[lindex $vector $row] / [lindex $matrix $row $row]}]
  }
  return $result
}

proc fit {samples} {
  set size [llength [lindex $samples 0 0]]
  set matrix [lrepeat $size [lrepeat $size 0.0]]
  set vector [lrepeat $size 0.0]
  foreach sample $samples {
    lassign $sample terms value
    for {set row 0} {$row < $size} {incr row} {
      set term [lindex $terms $row]
      if {$term == 0} continue
      lset vector $row [expr {[lindex $vector $row] + $term * $value}]
      for {set column 0} {$column < $size} {incr column} {
        lset matrix $row $column [expr {[lindex $matrix $row $column] + $term * [lindex $terms $column]}]
      }
    }
  }
  return [solve $matrix $vector]
}

if {[env_or CORR_FIT 0]} {
  set odb_file [require_file [require_env CORR_ODB]]
  set spef_file [require_file [require_env CORR_SPEF]]
  set layers {Metal2 Metal3 Metal4 Metal5}
  puts "correlation fit: reading $odb_file"
  read_db $odb_file

  # collect lengths and vias of routed nets
  set length_file $out_dir/fit.length.csv
  set routed {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      lappend routed [$net getName]
    }
  }
  suppress_message GRT 240
  report_wire_length -net $routed -detailed_route -verbose -file $length_file
  set channel [open [require_file $length_file]]
  set columns [split [string trim [gets $channel]]]
  set routes {}
  while {[gets $channel line] >= 0} {
    set row {}
    foreach column $columns field $line { dict set row $column $field }
    set name [string map {\\ {}} [dict get $row net]]
    set terms [lmap layer $layers { dict get $row ${layer}_wl }]
    lappend terms [dict get $row #vias]
    if {[dict get $row Metal1_wl] > 0 || [dict get $row TopMetal1_wl] > 0} continue
    dict set routes $name $terms
  }
  close $channel
  puts "correlation fit: [dict size $routes] nets routed on Metal2-Metal5"

  # read net totals from the extraction
  puts "correlation fit: reading $spef_file"
  set channel [open $spef_file]
  set scale 1.0
  set ohms 1.0
  set names {}
  set totals {}
  set net ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> number unit]} {
      set scale [expr {$number * [dict get {PF 1000.0 FF 1.0} [string toupper $unit]]}]
    } elseif {[regexp {^\*R_UNIT\s+(\S+)\s+(\S+)} $line -> number unit]} {
      set ohms [expr {$number * [dict get {OHM 1.0 KOHM 1000.0} [string toupper $unit]]}]
    } elseif {[regexp {^\*(\d+)\s+(\S+)$} $line -> id name]} {
      dict set names *$id [string map {\\ {}} $name]
    } elseif {[regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> key total]} {
      set net [expr {[dict exists $names $key] ? [dict get $names $key] : [string map {\\ {}} $key]}]
      set capacitance [expr {$total * $scale}]
      set resistance 0.0
      set section ""
    } elseif {$net ne ""} {
      if {[string match {\*RES*} $line]} {
        set section res
      } elseif {[string match {\*END*} $line]} {
        dict set totals $net [list $capacitance $resistance]
        set net ""
      } elseif {[string match {\**} $line]} {
        set section ""
      } elseif {$section eq "res" && [llength $line] == 4} {
        set resistance [expr {$resistance + [lindex $line 3] * $ohms}]
      }
    }
  }
  close $channel

  # fit over nets found in both
  set shortest [env_or CORR_FIT_MIN_UM 5.0]
  set c_samples {}
  set r_samples {}
  dict for {name terms} $routes {
    if {![dict exists $totals $name] || [tcl::mathop::+ {*}[lrange $terms 0 end-1]] < $shortest} continue
    lassign [dict get $totals $name] capacitance resistance
    lappend c_samples [list [lrange $terms 0 end-1] $capacitance]
    lappend r_samples [list $terms $resistance]
  }
  set c_fit [fit $c_samples]
  set r_fit [fit $r_samples]

  # measure the spread of the fit
  foreach kind {c r} {
    set error 0.0
    set sum 0.0
    foreach sample [set ${kind}_samples] {
      lassign $sample terms value
      set model 0.0
      foreach term $terms coefficient [set ${kind}_fit] { set model [expr {$model + $term * $coefficient}] }
      set error [expr {$error + ($model - $value) ** 2}]
      set sum [expr {$sum + $value}]
    }
    set count [llength [set ${kind}_samples]]
    set spread($kind) [format "rms %.3g, mean %.3g" [expr {sqrt($error / $count)}] [expr {$sum / $count}]]
  }
  set report [open $out_dir/fit.txt w]
  foreach out [list stdout $report] {
    puts $out "fit over [llength $c_samples] nets of at least $shortest um in $spef_file"
    foreach layer $layers c $c_fit r [lrange $r_fit 0 end-1] {
      puts $out [format "  %-7s C %.4f fF per um  R %.4f ohm per um" $layer $c $r]
    }
    puts $out [format "  via     R %.4f ohm per via" [lindex $r_fit end]]
    puts $out "  C $spread(c) fF, R $spread(r) ohm"
  }
  close $report
  exit 0
}

set view [require_env CORR_VIEW]
set odb_file [require_file [require_env CORR_ODB]]
set sdc_file [require_file [require_env SDC_FILE]]
set macro_dir [require_env MACRO_LIB_DIR]
set parasitics [require_env CORR_PARASITICS]
if {$parasitics ni {spef global}} {
  puts stderr "correlation: CORR_PARASITICS must be spef or global, not '$parasitics'"
  exit 1
}
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
set rc_file [require_file [env_or CORR_RC_TCL $kit/setRC.tcl]]
if {$parasitics eq "spef"} {
  set spef_file [require_file [require_env CORR_SPEF]]
}
set path_count [env_or CORR_PATH_COUNT 20]
set paths_file [env_or CORR_PATHS ""]
if {$paths_file ne ""} {
  require_file $paths_file
}

# load the slow corner
puts "correlation $view: reading $odb_file"
read_liberty [require_file $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
read_liberty [require_file $macro_dir/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib]
read_db $odb_file
source $rc_file

# Annotate before the SDC and again after it, because the port budgets read the clock
# arrivals and a net's reduced model is kept from the first timing.
proc annotate {} {
  if {$::parasitics eq "spef"} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::spef_file] 1]
    read_spef $::spef_file
    sta::set_path_divider /
  } else {
    estimate_parasitics -global_routing -spef_file $::out_dir/$::view.spef
  }
}
if {$parasitics eq "global"} {
  puts "correlation $view: global route"
  set_routing_layers -signal Metal2-Metal5
  source [require_file [env_or CNP_FLOW_DIR [file dirname [info script]]/../flow]/global_route_hooks.tcl]
  global_route -allow_congestion
}
annotate

# read constraints as sign-off does
set ::MODE [env_or MODE func]
set ::clock_tree_built 1
set root [file normalize [file dirname $sdc_file]/..]
set here [pwd]
cd $root
source $sdc_file
cd $here
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
annotate
set_cmd_units -time ns -capacitance fF -resistance kohm
puts [format "correlation %s: setup WNS %.3f ns" $view [sta::time_sta_ui [sta::worst_slack_cmd max]]]

# pick the paths
set paths {}
if {$paths_file eq ""} {
  set ends [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 \
    -sort_by_slack]
  foreach end [lrange $ends 0 [expr {$path_count - 1}]] {
    set pins {}
    foreach point [get_property $end points] {
      lappend pins [get_full_name [get_property $point pin]]
    }
    lappend paths $pins
  }
} else {
  foreach row [read_rows $paths_file] {
    lappend paths [lrange $row 6 end]
  }
}
puts "correlation $view: timing [llength $paths] paths"

# Time each path through its own pins, so that every view reports the same stages.
set path_out [open $out_dir/$view.paths.tsv w]
puts $path_out "index\tslack\tlaunch\tcapture\tstart\tend\tpins"
set stage_out [open $out_dir/$view.stages.tsv w]
puts $stage_out "index\tpin\tfanout\tload\tslew\tdelay\tarrival"
set path_nets {}
set index 0
foreach pins $paths {
  incr index
  set start [lindex $pins 0]
  set end [lindex $pins end]

  # Skip a path whose pins this database lacks, because the flow can change cells late.
  set through {}
  set lost {}
  foreach pin [lrange $pins 1 end-1] {
    if {[llength [get_pins -quiet $pin]]} {
      lappend through -through [get_pins $pin]
    } else {
      lappend lost $pin
    }
  }
  if {[llength $lost]} {
    puts "correlation $view: path $index has no pin [join $lost {, }] here"
    puts $path_out [join [concat [list $index missing "" "" $start $end] $pins] \t]
    continue
  }
  set from [expr {[llength [get_pins -quiet $start]] ? [get_pins $start] : [get_ports $start]}]
  set to [expr {[llength [get_pins -quiet $end]] ? [get_pins $end] : [get_ports $end]}]
  sta::redirect_string_begin
  report_checks -path_delay max -from $from {*}$through -to $to -format full \
    -fields {input_pin fanout cap slew} -digits 4
  set text [sta::redirect_string_end]
  set slack ""
  set launch ""
  set capture ""
  set driver ""
  foreach line [split $text \n] {
    if {[regexp {^\s+(\S+)\s+\S+\s+clock network delay} $line -> latency]} {
      if {$launch eq ""} { set launch $latency } else { set capture $latency }
    } elseif {[regexp {^\s+(\S+)\s+slack} $line -> slack]} {
    } elseif {[regexp {^\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+[\^v]\s+(\S+)} $line -> \
        fanout load slew delay arrival pin]} {
      puts $stage_out [join [list $index $pin $fanout $load $slew $delay $arrival] \t]
      set driver $pin
      set driver_row [list $fanout $load $slew $delay]
    } elseif {[regexp {^\s+(\S+)\s+(\S+)\s+(\S+)\s+[\^v]\s+(\S+)} $line -> slew delay arrival pin]} {
      puts $stage_out [join [list $index $pin "" "" $slew $delay $arrival] \t]
      if {$driver ne ""} {
        # Take an input port's own net, because a path can start at a port.
        if {[llength [get_pins -quiet $driver]]} {
          set net [get_full_name [get_nets -of_objects [get_pins $driver]]]
        } else {
          set net [get_full_name [get_nets $driver]]
        }
        lassign $driver_row fanout load driver_slew cell_delay
        # Give the stage as the driving cell's delay plus the wire's, and the slew at the load.
        lappend path_nets [list $index $net $fanout $load $slew [expr {$cell_delay + $delay}]]
        set driver ""
      }
    }
  }
  # A path that runs through cells that this database lacks, such as a later change's, is
  # written as missing, and the statistics name it.
  if {$slack eq ""} {
    puts "correlation $view: path $index from $start to $end is not timed here"
    puts $path_out [join [concat [list $index missing "" "" $start $end] $pins] \t]
    continue
  }
  puts $path_out [join [concat [list $index $slack $launch $capture $start $end] $pins] \t]
}
close $path_out
close $stage_out

# Read R and C of the path nets from the SPEF that this view was timed with.
proc spef_nets {path wanted} {
  set channel [open [require_file $path]]
  set scale 1.0
  set ohms 1.0
  set ids {}
  set found {}
  set net ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> number unit]} {
      set scale [expr {$number * [dict get {PF 1000.0 FF 1.0} [string toupper $unit]]}]
    } elseif {[regexp {^\*R_UNIT\s+(\S+)\s+(\S+)} $line -> number unit]} {
      set ohms [expr {$number * [dict get {OHM 1.0 KOHM 1000.0} [string toupper $unit]]}]
    } elseif {[regexp {^\*(\d+)\s+(\S+)$} $line -> id name]} {
      set name [string map {\\ {}} $name]
      if {[dict exists $wanted $name]} { dict set ids *$id $name }
    } elseif {[regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> key total]} {
      set net ""
      if {[dict exists $ids $key]} {
        set net [dict get $ids $key]
      } elseif {[dict exists $wanted [string map {\\ {}} $key]]} {
        set net [string map {\\ {}} $key]
      }
      if {$net ne ""} { dict set found $net [list [expr {$total * $scale}] 0.0] }
      set section ""
    } elseif {$net ne ""} {
      if {[string match {\*RES*} $line]} {
        set section res
      } elseif {[string match {\*END*} $line]} {
        set net ""
      } elseif {[string match {\**} $line]} {
        set section ""
      } elseif {$section eq "res" && [llength $line] == 4} {
        lassign [dict get $found $net] total resistance
        dict set found $net [list $total [expr {$resistance + [lindex $line 3] * $ohms}]]
      }
    }
  }
  close $channel
  return $found
}
set wanted {}
foreach row $path_nets {
  dict set wanted [lindex $row 1] 1
}
if {$parasitics eq "spef"} {
  set rc [spef_nets $spef_file $wanted]
} else {
  set rc [spef_nets $out_dir/$view.spef $wanted]
}

# read wire lengths of path nets
set length_file $out_dir/$view.length.csv
set kinds [expr {$parasitics eq "global" ? "-global_route" : "-detailed_route"}]
report_wire_length -net [dict keys $wanted] {*}$kinds -file $length_file
set lengths {}
set channel [open [require_file $length_file]]
gets $channel
while {[gets $channel line] >= 0} {
  lassign $line tool name length
  dict set lengths [string map {\\ {}} $name] $length
}
close $channel

set net_out [open $out_dir/$view.nets.tsv w]
puts $net_out "index\tnet\tfanout\tlength_um\tR_ohm\tC_fF\tload_fF\tslew_ns\tstage_ns"
foreach row $path_nets {
  lassign $row index net fanout load slew stage
  set length [expr {[dict exists $lengths $net] ? [dict get $lengths $net] : ""}]
  lassign [expr {[dict exists $rc $net] ? [dict get $rc $net] : {{} {}}}] capacitance resistance
  if {$capacitance ne ""} {
    set capacitance [format %.2f $capacitance]
    set resistance [format %.1f $resistance]
  }
  puts $net_out [join [list $index $net $fanout $length $resistance $capacitance $load $slew \
    [format %.4f $stage]] \t]
}
close $net_out
puts "correlation $view: wrote $out_dir/$view.paths.tsv, $view.stages.tsv and $view.nets.tsv"
