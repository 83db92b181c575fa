# North port slack of a routed database at one corner, in a session of its own
# as sign-off times it: Liberty of that corner alone, the extraction read
# before the constraints, so that the budgets count from the register
# nearest the mean clock arrival of this corner on routed wires.

source flow/setup.tcl
source eco/reports.tcl
source flow/report_helpers.tcl
set report_name eco_ports

set corner [setting PORTS_CORNER ss]
set database [setting PORTS_DB $build/eco.odb]
set spef [setting PORTS_SPEF [file rootname $database].spef]
set out [setting PORTS_OUT $reports/eco_ports_$corner.tsv]
if {![info exists ::env(FLOW_LIBS_[string toupper $corner])]} {
  fail "no Liberty files for corner '$corner'"
}
foreach file [list $database $spef $::env(FUNC_SDC)] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# One corner, named as the port table names it
read_db $database
define_corners $corner
foreach lib [concat $::env(FLOW_LIBS_[string toupper $corner]) $::env(FLOW_MACRO_LIBS)] {
  read_liberty -corner $corner $lib
}
read_spef $spef
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $spef

# Reference register of each clock and its arrival, to set beside sign-off's
foreach clock {clk ring_clk} {
  set words [at_mean_arrival $clock]
  set index [lsearch $words -reference_pin]
  if {$index < 0} {
    fail "$clock has no reference register: the clock tree is not seen"
  }
  set pin [lindex $words [expr {$index + 1}]]
  puts [format "reference %s %s: %s, mean arrival %.1f ps" $corner $clock [get_full_name $pin] \
          [mean_clock_arrival $clock]]
}

file mkdir [file dirname $out]
lassign [report_ports $out $corner] worst_setup worst_hold
if {$worst_setup < -1e8 || $worst_hold < -1e8} {
  fail "a north port has no timed path at $corner"
}
