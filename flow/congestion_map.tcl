# Wiring of a layout's first global route: the clock-tree stage's database
# routed globally with the route stage's layers and adjustment, as route.tcl
# does before its repair. Writes the global router's overflow report and its
# segments, from which scripts/floorplan_regions.py counts the demand per
# gcell; nothing is saved to the database.
#   CONGESTION_OUT  folder for congestion.rpt and segments.txt

source flow/setup.tcl

set out $::env(CONGESTION_OUT)
file mkdir $out

set ::clock_tree_built 1
load_stage cts {ss ff}
set_propagated_clock [all_clocks]
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
set_global_routing_layer_adjustment $route(signal_layers) $route(layer_adjustment)
global_route -congestion_report_file $out/congestion.rpt
write_global_route_segments $out/segments.txt
