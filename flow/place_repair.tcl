# Port buffers, design repair with the scan enable tree, setup repair

source flow/setup.tcl
load_stage place_global

set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
set_global_routing_layer_adjustment $route(signal_layers) $route(layer_adjustment)
estimate_parasitics -placement

# The constraints hold scan_en at 0, which would leave it one net with every
# flop on it. Lift that here so it gets a port buffer and a buffer tree.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 [get_ports scan_en]

repair_setup $place(setup_margin)

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

save_stage place_repair
