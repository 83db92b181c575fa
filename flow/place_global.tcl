# Global placement, scan stitch, then timing-driven global placement

source flow/setup.tcl
load_stage floorplan

set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
set_global_routing_layer_adjustment $route(signal_layers) $route(layer_adjustment)

# Wire-length placement to find where the flops are
global_placement -density $place(density)

source flow/scan_stitch.tcl

# Placement again with the chains in, now weighted by timing
global_placement -timing_driven -density $place(density)

# Spare cells of the spare-cell revision, legalized with the rest
if {[info exists ::env(FLOW_SPARES)]} {
  source flow/spares.tcl
}

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage place_global
