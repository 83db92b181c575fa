# Hand-off views of one corner, each corner in a session of its own

source flow/setup.tcl
set corner $::env(VIEW_CORNER)

# The base's final layout unless another stage is named (eco for the change order)
set stage final
if {[info exists ::env(VIEW_STAGE)]} {
  set stage $::env(VIEW_STAGE)
}
set views $build/views
if {[info exists ::env(VIEW_DIR)]} {
  set views $::env(VIEW_DIR)
}
file mkdir $views

read_db $build/$stage.odb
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
read_spef $build/$stage.spef

# The writer's first line names the tool and its build. It is dropped so
# that the committed copies stay the same when the tool changes.
proc drop_banner {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set first [string range $text 0 [string first "\n" $text]]
  if {[regexp {^(#|/\*)} $first]} {
    set file [open $path w]
    puts -nonewline $file [string range $text [string length $first] end]
    close $file
  }
}

write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
drop_banner $views/${design}_$corner.lib

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  drop_banner $views/$design.lef
  write_verilog -remove_cells $final(physical_cells) $views/$design.v
  write_sdc $views/$design.sdc
  drop_banner $views/$design.sdc
  file copy -force $build/$stage.spef $views/$design.spef
}
