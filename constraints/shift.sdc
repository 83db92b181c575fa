# Imphal-CFI scan shift mode, times in ps and loads in fF

# Core clock period in ps: 900 for the base revision, or a speed grade's from
# CORE_PERIOD_PS (833 for the 1.2 GHz grade). The crossing and reset bounds
# below are one core period as well.
if {[info exists ::env(CORE_PERIOD_PS)]} {
  set core_period $::env(CORE_PERIOD_PS)
} else {
  set core_period 900
}

# Core clock during shift
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register ring clock during shift
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Shift enabled
# This mode times the chains alone, so every scan mux selects its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Memories with a typical view only
# The SRAM and register file Liberty files have no slow or fast corner, so their arcs get twice the cell derate.
set typical_only [get_lib_cells {*/fakeram7_256x32 */fakeram7_64x28 */fakeregfile_32x46}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers once the tree is built
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# Ports on clk
set core_in [get_ports {in_valid in_data[*] in_tag[*] in_last out_ready}]
set core_out [get_ports {in_ready out_valid out_data[*] out_tag[*] out_last}]
set_input_delay {*}$core_edge -max 4500 $core_in
set_input_delay {*}$core_edge -min 0 $core_in
set_output_delay {*}$core_edge -max 4500 $core_out
set_output_delay {*}$core_edge -min 0 $core_out

# Chains 0 to 14 on clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_edge -max 4500 [get_ports $core_scan_in]
set_input_delay {*}$core_edge -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_edge -max 4500 [get_ports $core_scan_out]
set_output_delay {*}$core_edge -min 0 [get_ports $core_scan_out]

# Ports on ring_clk
set ring_in [get_ports {ring_in_data[*] ring_in_frame}]
set ring_out [get_ports {ring_out_data[*] ring_out_frame}]
set_input_delay {*}$ring_edge -max 4500 $ring_in
set_input_delay {*}$ring_edge -min 0 $ring_in
set_output_delay {*}$ring_edge -max 4500 $ring_out
set_output_delay {*}$ring_edge -min 0 $ring_out

# Chain 15 on ring_clk
set_input_delay {*}$ring_edge -max 4500 [get_ports {scan_in[15]}]
set_input_delay {*}$ring_edge -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_edge -max 4500 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_edge -min 0 [get_ports {scan_out[15]}]

# Resets
# rst_n stays asynchronous during shift and enters its two-stage synchronizer on clk. The bound is the functional one.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_period
# The synchronizer resolves either order of edge, so there is no hold requirement on rst_n.
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n stays asynchronous during shift and enters its two-stage synchronizer on ring_clk. The bound is the functional one.
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] $core_period
# The synchronizer resolves either order of edge, so there is no hold requirement on ring_rst_n.
set_false_path -hold -from [get_ports ring_rst_n]

# Clock crossings
# The clocks stay asynchronous during shift, and no chain mixes them. Functional crossing paths keep the bound of the
# functional mode, which is far inside the shift period.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $core_period
# No hold requirement between asynchronous clocks, core to ring.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Bounded as above, ring to core.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $core_period
# No hold requirement between asynchronous clocks, ring to core.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
