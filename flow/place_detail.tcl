# Detailed placement and the placed timing report

source flow/setup.tcl
load_stage place_repair

set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
set stage place
source flow/report_timing.tcl

save_stage place
