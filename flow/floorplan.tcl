# Floorplan: outline, macros, pins, scan flops, taps and power grid

source flow/setup.tcl

read_views
read_timing ss
read_verilog $build/synth.v
link_design $design
read_constraints

# Outline from the cell area at 62%, scan flops at their scan size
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
set core_target [expr {($cell_area + $macro_area) / $floorplan(utilization)}]

# A die of W = aspect * H whose core, inside a fixed margin, holds the target area.
# Rows are 0.27 um and sites 0.054 um, so the core height is rounded up to rows.
set margin $floorplan(core_margin)
set aspect $floorplan(aspect)
set a $aspect
set b [expr {-2.0 * $margin * ($aspect + 1)}]
set c [expr {4.0 * $margin * $margin - $core_target}]
set die_height [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]
set rows [expr {int(ceil(($die_height - 2 * $margin) / $floorplan(row_height)))}]
set core_height [expr {$rows * $floorplan(row_height)}]
set die_height [expr {$core_height + 2 * $margin}]
set die_width [expr {$aspect * $die_height}]
set core_width [expr {$die_width - 2 * $margin}]
set sites [expr {round($core_width / $floorplan(site_width))}]
if {abs($sites * $floorplan(site_width) - $core_width) > 0.0005} {
  error "core width $core_width is not a whole number of sites"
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
