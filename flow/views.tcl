# Hand-off views of one corner, each corner in a session of its own

source flow/setup.tcl
set corner $::env(VIEW_CORNER)
set views $build/views
file mkdir $views

read_db $build/final.odb
read_timing $corner

# The clock port's driving cell would count into every arc of the model, so
# the views are written from the constraints without set_driving_cell
set source [open $::env(FUNC_SDC)]
set target [open $views/view.sdc w]
while {[gets $source line] >= 0} {
  if {![string match {set_driving_cell*} [string trim $line]]} {
    puts $target $line
  }
}
close $source
close $target

set ::clock_tree_built 1
read_sdc $views/view.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $build/final.spef

write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib

if {$corner eq "ss"} {
  write_abstract_lef $views/$design.lef
  write_verilog -remove_cells $final(physical_cells) $views/$design.v
  write_sdc $views/$design.sdc
  file copy -force $build/final.spef $views/$design.spef
}
