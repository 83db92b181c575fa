# Pictures of a saved stage: the layout and the placement density

set build  $::env(FLOW_BUILD)
set stage  $::env(PICTURE_STAGE)
set images $build/images
file mkdir $images

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(FLOW_CELL_LEFS) $::env(FLOW_MACRO_LEFS)] {
  read_lef $lef
}
read_def $build/$stage.def

# Revisions with spare cells: the image covers the die and 3 um around it, so
# that flow/mark_spares.py can place its marks from the spare cells' boxes
# listed in ${stage}_spares.txt
set view {}
if {[info exists ::env(PICTURE_SPARES)]} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set view [list [expr {[$die xMin] / $units - 3}] [expr {[$die yMin] / $units - 3}] \
    [expr {[$die xMax] / $units + 3}] [expr {[$die yMax] / $units + 3}]]
  set fh [open $images/${stage}_spares.txt w]
  puts $fh "area $view"
  foreach inst [$block getInsts] {
    if {![regexp {^spare_c[0-9]+_} [$inst getName]]} continue
    set box [$inst getBBox]
    puts $fh [format "%s %.3f %.3f %.3f %.3f" [$inst getName] [expr {[$box xMin] / $units}] \
      [expr {[$box yMin] / $units}] [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
  }
  close $fh
  set view [list -area $view]
}

save_image -width 2400 {*}$view \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $images/$stage.png

# Cell area per bin of the standard cells, for flow/density.py; bins under
# macros are marked -1
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set bin [expr {round(2.16 * $units)}]
set die [$block getDieArea]
set columns [expr {([$die xMax] + $bin - 1) / $bin}]
set rows [expr {([$die yMax] + $bin - 1) / $bin}]
array set area {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    for {set x [expr {[$box xMin] / $bin}]} {$x <= ([$box xMax] - 1) / $bin} {incr x} {
      for {set y [expr {[$box yMin] / $bin}]} {$y <= ([$box yMax] - 1) / $bin} {incr y} {
        set area($x,$y) -1
      }
    }
    continue
  }
  if {[$master getType] ne "CORE"} continue
  set x [expr {([$box xMin] + [$box xMax]) / 2 / $bin}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 / $bin}]
  if {![info exists area($x,$y)]} {
    set area($x,$y) 0
  }
  if {$area($x,$y) >= 0} {
    set area($x,$y) [expr {$area($x,$y) + double([$box getDX]) * [$box getDY]}]
  }
}
set fh [open $images/${stage}_density.csv w]
puts $fh "$columns $rows"
for {set y [expr {$rows - 1}]} {$y >= 0} {incr y -1} {
  set line {}
  for {set x 0} {$x < $columns} {incr x} {
    if {![info exists area($x,$y)]} {
      lappend line 0
    } elseif {$area($x,$y) < 0} {
      lappend line -1
    } else {
      lappend line [format %.3f [expr {$area($x,$y) / double($bin) / $bin}]]
    }
  }
  puts $fh [join $line ,]
}
close $fh
