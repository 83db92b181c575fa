# Clock tree with the SRAM clock advance, setup and hold repair at both corners

source flow/setup.tcl
load_stage place {ss ff}

set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
set_global_routing_layer_adjustment $route(signal_layers) $route(layer_adjustment)
estimate_parasitics -placement

# Each SRAM clock pin is built ahead of the flops around it, because its
# inputs need more hold than the flops give. The latency set on the pin is the
# lead the tree builder aims at, at the slow corner; it removes the setting once
# the tree gives it.
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[lsearch -exact {clk rclk wclk} [[$iterm getMTerm] getName]] < 0} continue
    set_clock_latency -$cts(sram_advance) [sta::db_to_sta_pin $iterm]
  }
}

if {![hook clock_tree]} {
  clock_tree_synthesis -root_buf $cts(root_buffer) -buf_list $cts(buffers) -sink_clustering_enable
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# Chains again, in the order of the tree's leaf clusters
set scan_order leaf
source flow/scan_stitch.tcl

# Port budgets follow the mean clock arrival once the tree is built
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_setup $cts(setup_margin)

# Hold repair also covers the shift paths into SI, which the functional
# constraints switch off with scan_en held at 0. The scan inputs are cut there
# too, yet shift mode holds them at the chain heads, so their false path is
# lifted for this repair.
unset_case_analysis [get_ports scan_en]
unset_path_exceptions -from [get_ports {scan_in[*]}]
repair_timing -hold -hold_margin $cts(hold_margin)
set_false_path -from [get_ports {scan_in[*]}]
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew > $reports/cts_skew.txt

set stage cts
source flow/report_timing.tcl

save_stage cts
