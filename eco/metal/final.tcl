# The metal-only change's layout from its spliced DEF: database, netlist and SPEF

source flow/setup.tcl
read_views
read_def $build/metal.def
read_timing ss
read_constraints

set_layer_rc -layer M8 -resistance $final(m8_resistance)
set_layer_rc -layer M9 -resistance $final(m9_resistance)

write_db $build/metal.odb
write_verilog -remove_cells $final(physical_cells) $build/metal.v
write_sdc $build/metal.sdc

set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics
write_spef $build/metal.spef

# Full rule check of the spliced layout: the scratch routing saw the held
# wiring only as fixed shapes of other nets
drt::check_drc -output_file $reports/metal_check_drc.rpt
set fh [open $reports/metal_check_drc.rpt]
set violations [regexp -all -line {^violation type} [read $fh]]
close $fh
puts "metal check_drc: $violations violations"
