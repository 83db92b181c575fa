# The change order's port budgets (ingress 450 ps, egress 495 ps) timed on a
# routed database that has not had the change, with its own extraction, at
# both corners. For a speed grade this is information, not a limit: the
# table gives each north port's slack and the worst of each.

source flow/setup.tcl
source eco/reports.tcl

foreach file [list $build/final.odb $build/final.spef $::env(FUNC_SDC)] {
  if {![file readable $file]} {
    puts "FAIL eco_budgets: cannot read $file"
    exit 1
  }
}

set ::clock_tree_built 1
load_stage final {ss ff}
set_propagated_clock [all_clocks]
read_spef $build/final.spef
puts [format "clk period %.1f ps, constraints %s" [get_property [get_clocks clk] period] $::env(FUNC_SDC)]

lassign [report_ports $reports/eco_budgets_ports.tsv] worst_setup worst_hold
if {$worst_setup < -1e8 || $worst_hold < -1e8} {
  puts "FAIL eco_budgets: a north port has no timed path"
  exit 1
}
puts [format "eco_budgets: worst setup %.1f ps, worst hold %.1f ps over the north ports at SS and FF" \
  $worst_setup $worst_hold]
