# I/O change order on the routed base: egress group east, port repair, reroute

source flow/setup.tcl
source eco/reports.tcl

# Base, timed with the change order's constraints on its own extraction
set ::clock_tree_built 1
load_stage base {ss ff}
set_propagated_clock [all_clocks]
read_spef $build/base.spef
report_ports $reports/eco_ports_base.tsv

set block [ord::get_db_block]
set start_cells [cell_state]

# Clock tree frozen
# Every clock net, clock cell and clock sink is marked dont_touch so that
# neither repair nor legalization can size, buffer or move them. Sinks count
# too, because resizing a register makes the router take up its clock net.
set clock_network [clock_network]
lassign $clock_network clock_nets clock_cells clock_sinks
dict for {name net} $clock_nets {
  $net setDoNotTouch 1
}
dict for {name inst} [dict merge $clock_cells $clock_sinks] {
  $inst setDoNotTouch 1
}
set start_clock [clock_state $clock_network]
puts "clock network: [dict size $clock_nets] nets, [dict size $clock_cells] cells, [dict size $clock_sinks] sinks"

set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
set_global_routing_layer_adjustment $route(signal_layers) $route(layer_adjustment)

# Detailed route with the clock wires held
# Left alone, the router nudges clock wires at their pin access next to the
# new routes. Marked special for the call, they are obstacles that it keeps.
proc route_around_clocks {clock_nets} {
  lassign [split $::route(signal_layers) -] bottom top
  dict for {name net} $clock_nets {
    $net setSpecial
  }
  detailed_route \
    -output_drc $::reports/eco_route_drc.rpt \
    -bottom_routing_layer $bottom \
    -top_routing_layer $top
  dict for {name net} $clock_nets {
    $net clearSpecial
  }
}

# Egress group east, same layer, same order, on the layer's own tracks
# 40 um is not a whole number of M5 tracks, so the shift is rounded to whole
# tracks (833 of 48 nm, 39.984 um). Every pin stays on a track and the pitch
# of the group is kept.
set layer [[ord::get_db_tech] findLayer $pins(north_layer)]
lassign [[$block findTrackGrid $layer] getGridPatternX 0] track_origin track_count track_pitch
set shift [expr {round([um $pins(egress_shift)] / double($track_pitch)) * $track_pitch}]

global_route -start_incremental
set moved_nets {}
set fh [open $reports/eco_pins.txt w]
puts $fh [format "%-16s %10s %10s" port old_x_um new_x_um]
foreach bterm [$block getBTerms] {
  if {![string match out_* [$bterm getName]]} continue
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[[$box getTechLayer] getName] ne $pins(north_layer)} {
    error "[$bterm getName] is not on $pins(north_layer)"
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {($x - $track_origin) % $track_pitch != 0} {
    error "[$bterm getName] is off the $pins(north_layer) tracks"
  }
  place_pin -pin_name [$bterm getName] -layer $pins(north_layer) \
    -location [list [dbu_to_um [expr {$x + $shift}]] [dbu_to_um $y]] \
    -pin_size [list [dbu_to_um [$box getDX]] [dbu_to_um [$box getDY]]] \
    -force_to_die_boundary
  puts $fh [format "%-16s %10.3f %10.3f" [$bterm getName] [dbu_to_um $x] [dbu_to_um [expr {$x + $shift}]]]
  lappend moved_nets [$bterm getNet]
}
close $fh
puts [format "moved %d ports by %.3f um" [llength $moved_nets] [dbu_to_um $shift]]

# The old wires end at the old pins, so the moved nets are routed afresh
foreach net $moved_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
route_around_clocks $clock_nets

extract_to $build/eco.spef
lassign [report_ports $reports/eco_ports_moved.tsv] worst_setup worst_hold

# Port repair, only where a north port now misses its budget
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0}]
set repaired 0
if {$worst_setup < $setup_margin || $worst_hold < $hold_margin} {
  set repaired 1
  remove_fillers
  global_route -start_incremental

  if {![hook eco_repair]} {
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning \
      -skip_buffer_removal -skip_last_gasp -match_cell_footprint
    repair_timing -hold -hold_margin $hold_margin -match_cell_footprint
  }

  # Cells that kept their master are locked, so only new and resized cells move
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} continue
    if {[lindex [dict get $start_cells [$inst getName]] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental

  route_around_clocks $clock_nets

  # Fill again, each threshold voltage with its own fillers
  set fillers {}
  foreach base $final(fill_cells) {
    foreach flavour {L R SL} {
      if {[[ord::get_db] findMaster ${base}_ASAP7_75t_$flavour] ne "NULL"} {
        lappend fillers ${base}_ASAP7_75t_$flavour
      }
    }
  }
  filler_placement $fillers
  extract_to $build/eco.spef
}
global_connect
check_placement -verbose

# Rule checks on the routed result
check_antennas -report_file $reports/eco_antenna.rpt
drt::check_drc -output_file $reports/eco_check_drc.rpt

dict for {name net} $clock_nets {
  $net setDoNotTouch 0
}
dict for {name inst} [dict merge $clock_cells $clock_sinks] {
  $inst setDoNotTouch 0
}

save_stage eco
write_verilog -remove_cells $final(physical_cells) $build/eco.v
write_sdc $build/eco.sdc

lassign [report_ports $reports/eco_ports.tsv] worst_setup worst_hold
set stage eco
source flow/report_timing.tcl
set fh [open $summary_file a]
puts $fh [format "router_drc    %d" [count_violations $reports/eco_route_drc.rpt]]
puts $fh [format "check_drc     %d" [count_violations $reports/eco_check_drc.rpt]]
close $fh

# Touched cells against the base
set end_cells [cell_state]
set added {}
set removed {}
set resized {}
set moved {}
dict for {name state} $end_cells {
  if {![dict exists $start_cells $name]} {
    lappend added $name
    continue
  }
  set before [dict get $start_cells $name]
  if {[lindex $before 0] ne [lindex $state 0]} {
    lappend resized $name
  }
  if {[lrange $before 1 end] ne [lrange $state 1 end]} {
    lappend moved $name
  }
}
dict for {name state} $start_cells {
  if {![dict exists $end_cells $name]} {
    lappend removed $name
  }
}
set touched [lsort -unique [concat $added $resized $moved $removed]]
set base_count [dict size $start_cells]

# Clock network against the base
set end_clock [clock_state $clock_network]
set clock_changes {}
foreach kind {cell net} {
  dict for {name state} [dict get $start_clock $kind] {
    set now [expr {[dict exists $end_clock $kind $name] ? [dict get $end_clock $kind $name] : "gone"}]
    if {$now ne $state} {
      lappend clock_changes "$kind $name"
    }
  }
}

set fh [open $reports/eco_touched.txt w]
puts $fh [format "base_cells      %d" $base_count]
puts $fh [format "added           %d" [llength $added]]
puts $fh [format "resized         %d" [llength $resized]]
puts $fh [format "moved           %d" [llength $moved]]
puts $fh [format "removed         %d" [llength $removed]]
puts $fh [format "touched         %d" [llength $touched]]
puts $fh [format "touched_pct     %.3f" [expr {100.0 * [llength $touched] / $base_count}]]
puts $fh [format "repaired        %d" $repaired]
puts $fh [format "moved_ports     %d" [llength $moved_nets]]
puts $fh [format "shift_um        %.3f" [dbu_to_um $shift]]
puts $fh [format "clock_changes   %d" [llength $clock_changes]]
puts $fh [format "port_setup_ps   %.1f" $worst_setup]
puts $fh [format "port_hold_ps    %.1f" $worst_hold]
foreach {kind names} [list added $added resized $resized moved $moved removed $removed clock $clock_changes] {
  foreach name [lsort -dictionary $names] {
    puts $fh "$kind $name"
  }
}
close $fh
puts [exec head -13 $reports/eco_touched.txt]

if {[llength $clock_changes] > 0} {
  error "the clock network changed: [lrange $clock_changes 0 9]"
}
