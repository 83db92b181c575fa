# Routing of the changed nets alone. In a scratch database read from the
# patched DEF, every other net becomes a special net with its own shapes, so
# that the router sees them as fixed and can neither move nor reroute them.

source flow/setup.tcl
read_views
read_def $build/trimmed.def
set block [ord::get_db_block]

# Nets to route again whole, and nets that keep their wiring and get a
# branch to their new pins
set rerouted [dict create]
set branch_pins [dict create]
set fh [open $build/routes.txt]
while {[gets $fh line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "route"} {
    dict set rerouted [lindex $fields 1] 1
  } else {
    dict lappend branch_pins [lindex $fields 1] [lrange $fields 2 3]
  }
}
close $fh

set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
proc hold_wiring {net owner {left_out ""}} {
  global itr shape
  set wire [$net getWire]
  if {$wire eq "NULL"} return
  set swire [odb::dbSWire_create $owner ROUTED]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {![$shape isVia] && [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] eq $left_out} continue
    if {[$shape isVia]} {
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
}

# A branch runs from the net's old wiring to its new pins. The old M2 to M4
# segment nearest the new pins becomes a pin of the net, the rest of the old
# wiring stays as fixed shapes of a stand-in net, and the old pins leave the
# net, so that the router connects only that segment and the new pins. Its
# via lands on the old wire, not beside the old via on a cell pin.
lassign [split $metal(route_layers) -] bottom top
set route_levels {}
foreach layer [list $bottom $top] {
  lappend route_levels [[[[ord::get_db] getTech] findLayer $layer] getRoutingLevel]
}
set index 0
dict for {name new_pins} $branch_pins {
  set net [$block findNet $name]
  if {[llength [$net getBTerms]] > 0} {
    error "metal route: $name reaches a port, which a branch does not handle"
  }
  set new_iterms {}
  set sum_x 0
  set sum_y 0
  foreach pin $new_pins {
    set iterm [[$block findInst [lindex $pin 0]] findITerm [lindex $pin 1]]
    lappend new_iterms $iterm
    lassign [$iterm getAvgXY] ok x y
    incr sum_x $x
    incr sum_y $y
  }
  set centre_x [expr {$sum_x / [llength $new_pins]}]
  set centre_y [expr {$sum_y / [llength $new_pins]}]

  # A short piece between two vias may leave the router no access point:
  # pieces of the tap length or more come first, unless a shorter one (such
  # as the landing left under a held via by trim.py) is nearer by more than
  # the tap shortcut. A short piece on the lowest layer is the landing of a
  # cell pin's via and is never taken, because the held via above it shuts it
  # in.
  set found [dict create]
  foreach shortest [list [um $metal(tap_length)] 0] {
    set tap ""
    set best 0
    $itr begin [$net getWire]
    while {[$itr next $shape]} {
      if {[$shape isVia]} continue
      set level [[$shape getTechLayer] getRoutingLevel]
      if {$level < [lindex $route_levels 0] || $level > [lindex $route_levels 1]} continue
      set length [expr {max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])}]
      if {$length < $shortest} continue
      if {$level == [lindex $route_levels 0] && $length < [um $metal(tap_length)]} continue
      set x [expr {max([$shape xMin], min($centre_x, [$shape xMax]))}]
      set y [expr {max([$shape yMin], min($centre_y, [$shape yMax]))}]
      set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
      if {$tap eq "" || $distance < $best} {
        set tap [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        set best $distance
      }
    }
    if {$tap ne ""} {
      dict set found $shortest [list $tap $best]
    }
  }
  lassign [list "" 0] tap best
  if {[dict exists $found [um $metal(tap_length)]]} {
    lassign [dict get $found [um $metal(tap_length)]] tap best
  }
  if {[dict exists $found 0]} {
    lassign [dict get $found 0] short short_best
    if {$tap eq "" || $short_best + [um $metal(tap_shortcut)] < $best} {
      lassign [list $short $short_best] tap best
    }
  }
  if {$tap eq ""} {
    error "metal route: $name has no wiring on $metal(route_layers) to branch from"
  }

  set stand_in [odb::dbNet_create $block metal_held_$index]
  $stand_in setSpecial
  hold_wiring $net $stand_in $tap
  foreach iterm [$net getITerms] {
    if {[lsearch -exact $new_iterms $iterm] < 0} {
      $iterm disconnect
    }
  }
  set bterm [odb::dbBTerm_create $net metal_tap_$index]
  $bterm setIoType INPUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin {*}$tap
  $bpin setPlacementStatus FIRM
  puts [format "metal route: branch of %s from its %s wire, %.1f um" $name [[lindex $tap 0] getName] \
    [dbu_to_um $best]]
  incr index
}

set held 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [dict exists $rerouted $name] || [dict exists $branch_pins $name]} continue
  $net setSpecial
  hold_wiring $net $net
  incr held
}
puts "metal route: $held nets held, [dict size $rerouted] to route again, [dict size $branch_pins] to branch"

# The changed nets are short and stay on M2 to M4
set_routing_layers -signal $metal(route_layers)
global_route -congestion_report_file $reports/metal_congestion.rpt
detailed_route -output_drc $reports/metal_route_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top
check_antennas -report_file $reports/metal_antenna.rpt

write_def $build/routed_changed.def
