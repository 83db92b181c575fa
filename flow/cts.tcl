# Clock tree, SRAM clock advance, setup and hold repair at both corners

source flow/setup.tcl
load_stage place {ss ff}

set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
set_global_routing_layer_adjustment $route(signal_layers) $route(layer_adjustment)
estimate_parasitics -placement

# SRAM clock pins leave the nets before the tree is built, because the tree
# builder would balance them against the flops. They are hung back on the
# register tree afterwards, earlier than the flops that drive them.
set sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[lsearch -exact {clk rclk wclk} [[$iterm getMTerm] getName]] < 0} continue
    lappend sram_clock_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "SRAM clock pins taken off the tree: [llength $sram_clock_pins]"

if {![hook clock_tree]} {
  clock_tree_synthesis -root_buf $cts(root_buffer) -buf_list $cts(buffers) -sink_clustering_enable
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
source flow/sram_clock.tcl
detailed_placement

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

# Lead of each SRAM clock pin over its flops at the fast corner
set fh [open $reports/sram_clock.txt w]
puts $fh [format "%-46s %-5s %8s %8s  %s" instance pin lead_ps aim_ps net]
foreach entry $chosen {
  lassign $entry iterm input near
  puts $fh [format "%-46s %-5s %8.1f %8.1f  %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [lead $entry] $cts(sram_advance_ff) [[$input getNet] getName]]
}
close $fh
set stage cts
source flow/report_timing.tcl

save_stage cts
