# Setup and hold through every spare gate that the change uses, one corner a session

source flow/setup.tcl
set corner $::env(METAL_CORNER)
set ::clock_tree_built 1
read_db $build/metal.odb
read_timing $corner
read_constraints
set_propagated_clock [all_clocks]
read_spef $build/metal.spef

set fh [open $reports/metal_spares.txt]
gets $fh
set used {}
while {[gets $fh line] >= 0} {
  lappend used [lindex $line 1]
}
close $fh

set out [open $reports/metal_timing_$corner.txt w]
set worst_setup 1e9
set worst_hold 1e9
foreach spare $used {
  set pin [get_pins $spare/Y]
  set setup [get_property [lindex [find_timing_paths -through $pin -path_delay max] 0] slack]
  set hold [get_property [lindex [find_timing_paths -through $pin -path_delay min] 0] slack]
  set worst_setup [expr {min($worst_setup, $setup)}]
  set worst_hold [expr {min($worst_hold, $hold)}]
  puts $out [format "%-24s setup %8.1f ps  hold %8.1f ps" $spare $setup $hold]
}
report_checks -through [get_pins spare_*/Y] -path_delay max -digits 1 > $reports/metal_paths_$corner.txt
report_checks -through [get_pins spare_*/Y] -path_delay min -digits 1 >> $reports/metal_paths_$corner.txt
puts $out [format "worst %s setup %.1f ps hold %.1f ps" $corner $worst_setup $worst_hold]
close $out
puts [format "metal timing %s: worst setup %.1f ps, worst hold %.1f ps through %d spares" \
  $corner $worst_setup $worst_hold [llength $used]]
if {$worst_setup < 0 || $worst_hold < 0} {
  puts "FAIL metal timing $corner"
  exit 1
}
