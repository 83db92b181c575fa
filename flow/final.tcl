# Fill, extraction, final database, DEF, netlist, SPEF and timing at both corners

source flow/setup.tcl

# Port budgets count from the built tree
set ::clock_tree_built 1
load_stage route {ss ff}
set_propagated_clock [all_clocks]

# Every threshold voltage has its own implant, so each needs its own fillers
set fillers {}
foreach base $final(fill_cells) {
  foreach flavour {L R SL} {
    if {[[ord::get_db] findMaster ${base}_ASAP7_75t_$flavour] ne "NULL"} {
      lappend fillers ${base}_ASAP7_75t_$flavour
    }
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# The platform gives M8 and M9 no resistance, which stops grid analysis
set_layer_rc -layer M8 -resistance $final(m8_resistance)
set_layer_rc -layer M9 -resistance $final(m9_resistance)

save_stage final
write_verilog -remove_cells $final(physical_cells) $build/final.v
write_sdc $build/final.sdc

set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics
write_spef $build/final.spef
read_spef $build/final.spef

set stage final
source flow/report_timing.tcl
