# Routing of the changed nets alone. In a scratch database read from the
# patched DEF, every other net becomes a special net with its own shapes, so
# that the router sees them as fixed and can neither move nor reroute them.

source flow/setup.tcl
read_views
read_def $build/patched.def
set block [ord::get_db_block]

set changed [dict create]
set fh [open $build/changed_nets.txt]
foreach name [split [string trim [read $fh]] \n] {
  dict set changed $name 1
}
close $fh

set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  $net setSpecial
  incr held
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set swire [odb::dbSWire_create $net ROUTED]
  $itr begin $wire
  while {[$itr next $shape]} {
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
puts "metal route: $held nets held, [dict size $changed] to route"

# The changed nets are short and stay on M2 to M4, so M5 and above keep
# their masks
set_routing_layers -signal $metal(route_layers)
global_route -congestion_report_file $reports/metal_congestion.rpt
lassign [split $metal(route_layers) -] bottom top
detailed_route -output_drc $reports/metal_route_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top
check_antennas -report_file $reports/metal_antenna.rpt

write_def $build/routed_changed.def
