# Floorplan: outline, macros, pins, scan flops, taps and power grid

source flow/setup.tcl

read_views
read_timing ss
read_verilog $build/synth.v
link_design $design
read_constraints

# Cell area with the flops at their scan size
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
    continue
  }
  regsub {^DFFHQN} [$master getName] SDFH twin_name
  set twin [[ord::get_db] findMaster $twin_name]
  if {$twin ne "NULL"} {
    set master $twin
  }
  set cell_area [expr {$cell_area + [dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
}

lassign $floorplan(die) die_width die_height
set margin $floorplan(core_margin)
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
foreach {length pitch name} [list $core_width $floorplan(site_width) sites $core_height $floorplan(row_height) rows] {
  if {abs(round($length / $pitch) * $pitch - $length) > 0.0005} {
    error "core of $core_width x $core_height um is not a whole number of $name"
  }
}

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
  -site $floorplan(site)
source $platform/openRoad/make_tracks.tcl

set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set fh [open $reports/floorplan.txt w]
puts $fh [format "die_um        %.3f x %.3f" $die_width $die_height]
puts $fh [format "core_um       %.3f x %.3f" $core_width $core_height]
puts $fh [format "cell_um2      %.1f" $cell_area]
puts $fh [format "macro_um2     %.1f" $macro_area]
puts $fh [format "utilization   %.4f" $utilization]
close $fh
puts [format "floorplan: die %.3f x %.3f um, utilization %.1f%%" $die_width $die_height [expr {100 * $utilization}]]

# The outline is fixed, so a netlist that has grown must fail here rather than
# overfill the placement
if {$utilization > $place(density)} {
  error [format "cells and SRAMs fill %.1f%% of the fixed core, more than the placement density of %.0f%%" \
    [expr {100 * $utilization}] [expr {100 * $place(density)}]]
}

source flow/macros.tcl
source flow/pins.tcl
source flow/scan_swap.tcl

# Taps, with rows cut around the macros
tapcell \
  -distance $taps(distance) \
  -tapcell_master $taps(master) \
  -endcap_master $taps(master) \
  -halo_width_x $macros(row_halo) \
  -halo_width_y $macros(row_halo)

source flow/pdn.tcl

save_stage floorplan
