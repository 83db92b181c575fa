# Timing and area report of a stage at the slow corner; $stage names the stage

set summary_file $reports/${stage}_summary.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $reports/${stage}_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/${stage}_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt

# Unit of a pin or port: the first level of its flat name
proc unit_of {object} {
  set name [string map {\\ {}} [get_full_name $object]]
  if {[regexp {^([^./]+)\.} $name -> unit]} {
    return $unit
  }
  if {[llength [get_ports -quiet $name]] > 0} {
    return port
  }
  return top
}

# Worst setup paths grouped by the unit of their endpoint
array set unit_worst {}
array set unit_failing {}
array set unit_tns {}
array set unit_path {}
foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 100000 \
                -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set slack [get_property $path slack]
  set unit [unit_of [get_property $path endpoint]]
  if {![info exists unit_worst($unit)]} {
    set unit_worst($unit) $slack
    set unit_failing($unit) 0
    set unit_tns($unit) 0.0
    set unit_path($unit) "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
  }
  if {$slack < 0} {
    incr unit_failing($unit)
    set unit_tns($unit) [expr {$unit_tns($unit) + $slack}]
  }
}
set fh [open $reports/${stage}_units.txt w]
puts $fh [format "%-16s %9s %9s %11s  %s" unit worst_ps failing tns_ps "worst path"]
foreach unit [lsort -dictionary [array names unit_worst]] {
  puts $fh [format "%-16s %9.1f %9d %11.1f  %s" $unit $unit_worst($unit) $unit_failing($unit) \
    $unit_tns($unit) [string map {\\ {}} $unit_path($unit)]]
}
close $fh

# Cell counts, threshold voltages and area
set block [ord::get_db_block]
set cells 0
set slvt 0
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}
set units_per_um [$block getDbUnitsPerMicron]
set cell_area [expr {double($cell_area) / $units_per_um / $units_per_um}]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units_per_um / $units_per_um}]
set die [$block getDieArea]

set fh [open $summary_file w]
puts $fh [format "stage         %s" $stage]
puts $fh [format "die_um        %.3f x %.3f" [dbu_to_um [$die dx]] [dbu_to_um [$die dy]]]
puts $fh [format "wns_ps        %.1f" [sta::worst_slack -max]]
puts $fh [format "tns_ps        %.1f" [sta::total_negative_slack -max]]
puts $fh [format "hold_wns_ps   %.1f" [sta::worst_slack -min]]
puts $fh [format "cells         %d" $cells]
puts $fh [format "slvt_pct      %.1f" [expr {100.0 * $slvt / max($cells, 1)}]]
puts $fh [format "cell_um2      %.1f" $cell_area]
puts $fh [format "core_um2      %.1f" $core_area]
close $fh
puts [exec cat $summary_file]
puts [exec cat $reports/${stage}_units.txt]
