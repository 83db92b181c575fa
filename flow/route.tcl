# Global route, repair on global routes, detailed route on M2 to M7

source flow/setup.tcl

# Port budgets count from the built tree
set ::clock_tree_built 1
load_stage cts {ss ff}
set_propagated_clock [all_clocks]

set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
set_global_routing_layer_adjustment $route(signal_layers) $route(layer_adjustment)

global_route -congestion_report_file $reports/route_congestion.rpt
estimate_parasitics -global_routing

# Repair on global routes; the changed nets are routed again incrementally
global_route -start_incremental
repair_setup $route(setup_margin)
# The scan inputs are cut in the functional constraints, yet shift mode holds
# them to 0 ps at the chain heads: their false path is lifted for this repair.
unset_case_analysis [get_ports scan_en]
unset_path_exceptions -from [get_ports {scan_in[*]}]
repair_timing -hold -hold_margin $route(hold_margin)
set_false_path -from [get_ports {scan_in[*]}]
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental

repair_antennas -iterations $route(antenna_iterations)

lassign [split $route(signal_layers) -] bottom top
detailed_route \
  -output_drc $reports/route_drc.rpt \
  -bottom_routing_layer $bottom \
  -top_routing_layer $top

check_antennas -report_file $reports/route_antenna.rpt

# Full rule check, with fixed shapes and macros included
drt::check_drc -output_file $reports/route_check_drc.rpt

estimate_parasitics -global_routing
set stage route
source flow/report_timing.tcl

proc count_lines {file pattern} {
  if {![file exists $file]} {
    return 0
  }
  set count 0
  set fh [open $file]
  while {[gets $fh line] >= 0} {
    if {[string match $pattern $line]} {
      incr count
    }
  }
  close $fh
  return $count
}
set fh [open $summary_file a]
puts $fh [format "overflow      %d" [count_lines $reports/route_congestion.rpt "*violation type*"]]
puts $fh [format "router_drc    %d" [count_lines $reports/route_drc.rpt "violation type*"]]
puts $fh [format "check_drc     %d" [count_lines $reports/route_check_drc.rpt "violation type*"]]
close $fh

save_stage route
