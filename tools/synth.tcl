# Synthesis of the whole block to a flat netlist

set design $::env(DESIGN)
set out    $::env(SYNTH_OUT)

read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)
read_liberty {*}$::env(FLOW_MACRO_LIBS)
set_thread_count $::env(THREADS)

read_rtl -top $design {*}$::env(RTL_FILES)

# Registers stay as written, so that the sign-off check pairs them with the
# RTL by name and every flop of the RTL gets its scan twin.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units are kept only for naming: logic is optimised across their borders and
# the flat netlist carries each cell's unit in its name (u_whiten.*).
set_keep_hierarchy -all -across
set_flatten_separator .

link_design

# The RTL's own clock gates stay, even where a gate is always open.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}
puts "clock gates kept: [llength $clock_gates]"

read_sdc -read_dir /opt/signoff $::env(FUNC_SDC)

synthesize -stages $::env(SYNTH_STAGES)

report_design_area
report_wns
report_tns
report_estimate > $::env(SYNTH_REPORTS)/synth_estimate.txt
report_cell_usage -flat > $::env(SYNTH_REPORTS)/synth_cell_usage.txt
report_checks -path_count 20 > $::env(SYNTH_REPORTS)/synth_paths.txt

write_netlist -flat -paths $out
