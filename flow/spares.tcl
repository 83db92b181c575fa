# Spare cells for later metal-only changes: one cluster to each tile of the
# standard-cell area, placed before legalization
set block [ord::get_db_block]
set core [$block getCoreArea]

# Areas a cluster must stay out of: macros with their halo, and the pin-side
# strips kept free for the SRAMs' hold buffers
set keepouts {}
set clearance [um $spares(macro_clearance)]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
    [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc box_is_free {x1 y1 x2 y2} {
  global keepouts core
  if {$x1 < [$core xMin] || $y1 < [$core yMin] || $x2 > [$core xMax] || $y2 > [$core yMax]} {
    return 0
  }
  foreach keepout $keepouts {
    lassign $keepout kx1 ky1 kx2 ky2
    if {$x1 < $kx2 && $x2 > $kx1 && $y1 < $ky2 && $y2 > $ky1} {
      return 0
    }
  }
  return 1
}

# Cluster contents: name, master and whether the cell keeps dont_touch
set suffix $spares(flavour)
set members {}
foreach {kind cell} $spares(gates) {
  lappend members [list $kind $cell$suffix 1]
}
lappend members [list flop $spares(flop)$suffix 0]
set tie_master [[ord::get_db] findMaster $spares(tie)$suffix]

# Each cluster stands in two rows; its width is half the cells' width
set site_w [um $floorplan(site_width)]
set row_h [um $floorplan(row_height)]
set cluster_w 0
foreach member $members {
  incr cluster_w [[[ord::get_db] findMaster [lindex $member 1]] getWidth]
}
set cluster_w [expr {($cluster_w + [$tie_master getWidth]) / 2 + 4 * $site_w}]
set cluster_h [expr {2 * $row_h}]

# Tiles of about the pitch over the core, and in each the free point nearest
# its centre, searched on a grid of a fifth of the tile
set core_w [expr {[$core xMax] - [$core xMin]}]
set core_h [expr {[$core yMax] - [$core yMin]}]
set columns [expr {max(1, round($core_w / double([um $spares(pitch)])))}]
set rows [expr {max(1, round($core_h / double([um $spares(pitch)])))}]
set tile_w [expr {$core_w / $columns}]
set tile_h [expr {$core_h / $rows}]

set clusters {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set centre_x [expr {[$core xMin] + ($column + 0.5) * $tile_w}]
    set centre_y [expr {[$core yMin] + ($row + 0.5) * $tile_h}]
    set candidates {}
    for {set i -2} {$i <= 2} {incr i} {
      for {set j -2} {$j <= 2} {incr j} {
        set x [expr {$centre_x + $i * $tile_w / 5.0}]
        set y [expr {$centre_y + $j * $tile_h / 5.0}]
        lappend candidates [list $x $y [expr {hypot($x - $centre_x, $y - $centre_y)}]]
      }
    }
    foreach candidate [lsort -real -index 2 $candidates] {
      lassign $candidate x y
      # Snap the lower-left corner to the site grid and to a row
      set x0 [expr {[$core xMin] + round(($x - $cluster_w / 2.0 - [$core xMin]) / $site_w) * $site_w}]
      set y0 [expr {[$core yMin] + round(($y - $row_h - [$core yMin]) / $row_h) * $row_h}]
      if {[box_is_free $x0 $y0 [expr {$x0 + $cluster_w}] [expr {$y0 + $cluster_h}]]} {
        lappend clusters [list $x0 $y0]
        break
      }
    }
  }
}

# Orientation of the row at each height
foreach row [$block getRows] {
  set row_orient([lindex [$row getOrigin] 1]) [$row getOrient]
}
proc row_orient {y} {
  global row_orient
  if {![info exists row_orient($y)]} {
    error "spares: no row at y = $y"
  }
  return $row_orient($y)
}

set index 0
set placed 0
foreach cluster $clusters {
  lassign $cluster x0 y0
  set prefix [format "spare_c%02d" $index]

  set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
  set low [odb::dbNet_create $block ${prefix}_low]
  $low setSigType SIGNAL
  [$tie findITerm L] connect $low

  # Cells side by side, the lower row first
  set x $x0
  set y $y0
  set row_end [expr {$x0 + $cluster_w}]
  foreach member [concat [list [list tie [$tie_master getName] 1]] $members] {
    lassign $member kind master_name keep
    set master [[ord::get_db] findMaster $master_name]
    if {$kind eq "tie"} {
      set inst $tie
    } else {
      set inst [odb::dbInst_create $block $master ${prefix}_$kind]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
    }
    if {$x + [$master getWidth] > $row_end && $y == $y0} {
      set x $x0
      set y [expr {$y0 + $row_h}]
    }
    $inst setOrient [row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {$keep} {
      $inst setDoNotTouch 1
    }
    set x [expr {$x + [$master getWidth]}]
    incr placed
  }
  $low setDoNotTouch 1
  incr index
}
puts "spares: $index clusters of [expr {[llength $members] + 1}] cells on $columns x $rows tiles, $placed cells"
