# Setup endpoints of a routed database by unit and slack band, and the path
# classes behind them, at the slow corner on the database's extraction.
#   SLACK_DB     database (default: the build's final.odb), with its .spef beside it
#   SLACK_OUT    report file (default: reports/slack_bands_<period>.txt)
#   CORE_PERIOD_PS, read by the constraints, sets the period that is judged
# A class is a start register group and an end register group, their bit
# indices folded, so that one class stands for one path of the RTL.

source flow/setup.tcl

source flow/report_helpers.tcl
set report_name slack_bands

set database [setting SLACK_DB $build/final.odb]
set spef [file rootname $database].spef
foreach file [list $database $spef $::env(FUNC_SDC)] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
set period [setting CORE_PERIOD_PS 900]
set out [setting SLACK_OUT $reports/slack_bands_$period.txt]

set ::clock_tree_built 1
read_db $database
read_timing ss
read_constraints
set_propagated_clock [all_clocks]
read_spef $spef

set clock_period [get_property [get_clocks clk] period]
if {abs($clock_period - $period) > 0.01} {
  fail "clk period is $clock_period, not $period"
}

# Unit: the first level of a flat name; ports are their own unit
proc unit_of {name} {
  if {[regexp {^([^./]+)\.} $name -> unit]} {
    return $unit
  }
  return port
}

# Register group of a pin: the instance name with bit indices and the
# synthesized suffix folded, or the port's bus name
proc group_of {name} {
  set name [string map {\\ {}} $name]
  regsub {/[^/]+$} $name {} name
  regsub {\$_[A-Za-z0-9_]+$} $name {} name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  regsub -all {_[0-9]+$} $name {_*} name
  return $name
}

set bands {0 -25 -50 -75}
proc band_of {slack} {
  if {$slack < -75} { return 3 }
  if {$slack < -50} { return 2 }
  if {$slack < -25} { return 1 }
  return 0
}

array set unit_count {}
array set unit_worst {}
array set unit_total {}
array set class_count {}
array set class_worst {}
array set class_path {}
set failing 0
set endpoints 0

foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1000000 \
                -endpoint_path_count 1 -unique_paths_to_endpoint] {
  incr endpoints
  set slack [get_property $path slack]
  set end [get_full_name [get_property $path endpoint]]
  set unit [unit_of [string map {\\ {}} $end]]
  if {![info exists unit_total($unit)]} {
    set unit_total($unit) 0
    set unit_worst($unit) $slack
    foreach band {0 1 2 3} { set unit_count($unit,$band) 0 }
  }
  incr unit_total($unit)
  if {$slack >= 0} continue
  incr failing
  incr unit_count($unit,[band_of $slack])
  set start [get_full_name [get_property $path startpoint]]
  set class "[group_of $start] -> [group_of $end]"
  if {![info exists class_count($class)]} {
    set class_count($class) 0
    set class_worst($class) $slack
    set class_path($class) [list $start $end]
  }
  incr class_count($class)
}

set fh [open $out w]
puts $fh "Setup at the slow corner, clk at $period ps, on $database"
puts $fh "endpoints timed: $endpoints, below 0 ps: $failing, worst: [format %.1f [sta::worst_slack -max]] ps"
puts $fh ""
puts $fh [format "%-16s %9s %9s %8s %8s %8s %8s" unit endpoints worst_ps "0..-25" "-25..-50" "-50..-75" "< -75"]
foreach unit [lsort -dictionary [array names unit_total]] {
  puts $fh [format "%-16s %9d %9.1f %8d %8d %8d %8d" $unit $unit_total($unit) $unit_worst($unit) \
    $unit_count($unit,0) $unit_count($unit,1) $unit_count($unit,2) $unit_count($unit,3)]
}
puts $fh ""
puts $fh "Path classes below 0 ps, worst first"
puts $fh [format "%9s %9s  %s" worst_ps endpoints class]
set classes [lsort -command {apply {{a b} {
  expr {$::class_worst($a) < $::class_worst($b) ? -1 : ($::class_worst($a) > $::class_worst($b) ? 1 : 0)}
}}} [array names class_count]]
foreach class $classes {
  puts $fh [format "%9.1f %9d  %s" $class_worst($class) $class_count($class) $class]
}
close $fh

proc pin_or_port {name} {
  set port [get_ports -quiet $name]
  if {[llength $port] > 0} {
    return $port
  }
  return [get_pins $name]
}

# The worst path of each of the first classes, with the clock paths expanded
set detail [file rootname $out]_paths.txt
set fd [open $detail w]
close $fd
foreach class [lrange $classes 0 29] {
  lassign $class_path($class) start end
  set fd [open $detail a]
  puts $fd "\n#### $class"
  close $fd
  report_checks -path_delay max -from [pin_or_port $start] -to [pin_or_port $end] \
    -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $detail
}
puts "slack bands written to $out and $detail"
