# Imphal-CFI functional mode, times in ps and loads in fF

# Core clock period in ps: 900 for the base revision, or a speed grade's from
# CORE_PERIOD_PS (833 for the 1.2 GHz grade). The crossing and reset bounds
# below are one core period as well.
if {[info exists ::env(CORE_PERIOD_PS)]} {
  set core_period $::env(CORE_PERIOD_PS)
} else {
  set core_period 900
}

# Core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Scan held off
# Shift is not part of this mode, so the scan muxes and the clock gates' test pins are held at their functional value.
set_case_analysis 0 [get_ports scan_en]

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

# Ingress
set ingress_in [get_ports {in_valid in_data[*] in_tag[*] in_last}]
set_input_delay {*}$core_edge -max 360 $ingress_in
set_input_delay {*}$core_edge -min 0 $ingress_in
set_output_delay {*}$core_edge -max 360 [get_ports in_ready]
set_output_delay {*}$core_edge -min 0 [get_ports in_ready]

# Egress
set egress_out [get_ports {out_valid out_data[*] out_tag[*] out_last}]
set_output_delay {*}$core_edge -max 360 $egress_out
set_output_delay {*}$core_edge -min 0 $egress_out
set_input_delay {*}$core_edge -max 360 [get_ports out_ready]
set_input_delay {*}$core_edge -min 0 [get_ports out_ready]

# Register ring
set ring_in [get_ports {ring_in_data[*] ring_in_frame}]
set ring_out [get_ports {ring_out_data[*] ring_out_frame}]
set_input_delay {*}$ring_edge -max 4500 $ring_in
set_input_delay {*}$ring_edge -min 0 $ring_in
set_output_delay {*}$ring_edge -max 4500 $ring_out
set_output_delay {*}$ring_edge -min 0 $ring_out

# Resets
# rst_n is asynchronous at the pin and enters a two-stage synchronizer on clk. The pin-to-first-stage path is bounded to one core period.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_period
# The synchronizer resolves either order of edge, so there is no hold requirement on rst_n.
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n is asynchronous and enters a two-stage synchronizer on ring_clk. The bound is a core period as well, which keeps
# the wire to the synchronizer short rather than letting it stretch over ring_clk's 10 ns.
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] $core_period
# The synchronizer resolves either order of edge, so there is no hold requirement on ring_rst_n.
set_false_path -hold -from [get_ports ring_rst_n]

# Scan ports, referenced to their chain's clock
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_edge 0 [get_ports $core_scan_in]
set_output_delay {*}$core_edge 0 [get_ports $core_scan_out]
set_input_delay {*}$ring_edge 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_edge 0 [get_ports {scan_out[15]}]
# scan_in only reaches the scan inputs of the chain heads, which scan_en = 0 deselects, so it has no functional budget.
set_false_path -from [get_ports {scan_in[*]}]
# scan_out only shows the chain tails, which carry no functional data, so it has no functional budget.
set_false_path -to [get_ports {scan_out[*]}]

# Clock crossings
# clk and ring_clk are asynchronous. The request and acknowledge levels cross through two-stage synchronizers, and the
# configuration and status words that they qualify are held still while the synchronized request is high. Each crossing
# path is bounded to one core period of data path so that held data settles long before the synchronized request can
# sample it.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $core_period
# No hold requirement between asynchronous clocks: the synchronizer or the held-data protocol covers either order.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Bounded as above, ring to core.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $core_period
# No hold requirement between asynchronous clocks, ring to core.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
