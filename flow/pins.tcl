# Pin placement: data on the north edge in the dwell buffer's order, the rest west

set block [ord::get_db_block]
set die [$block getDieArea]
set die_w [dbu_to_um [$die xMax]]
set die_h [dbu_to_um [$die yMax]]

# Ports of a bus, lowest bit first
proc bus_ports {name} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^${name}\\\[(\\d+)\\\]\$" [$bterm getName] -> bit]} {
      lappend found [list $bit [$bterm getName]]
    }
  }
  set ordered {}
  foreach pair [lsort -integer -index 0 $found] {
    lappend ordered [lindex $pair 1]
  }
  return $ordered
}

proc handshake_group {prefix} {
  set data [bus_ports ${prefix}_data]
  set tag [bus_ports ${prefix}_tag]
  if {[llength $data] != 128 || [llength $tag] != 8} {
    error "${prefix}_data or ${prefix}_tag has the wrong width"
  }
  return [concat $data $tag ${prefix}_last ${prefix}_valid ${prefix}_ready]
}

proc track {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

proc put_pins {names layer positions edge} {
  global die_w die_h
  foreach name $names position $positions {
    if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
      error "no port $name"
    }
    if {$edge eq "north"} {
      set location [list $position $die_h]
    } else {
      set location [list 0 $position]
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
  }
}

# North edge. M5 tracks start at 0.012 um with a 0.048 um pitch.
set ingress [handshake_group in]
set egress [handshake_group out]
set positions {}
for {set i 0} {$i < [llength $ingress]} {incr i} {
  lappend positions [track [expr {$pins(ingress_x0) + $i * $pins(ingress_pitch)}] 0.012 0.048]
}
put_pins $ingress $pins(north_layer) $positions north
set ingress_x0 [lindex $positions 0]
set ingress_x1 [lindex $positions end]

# The egress pitch is the widest whole number of M5 tracks that keeps the group
# within its width and, after the change order's shift east, off the corner.
set egress_room [expr {min($pins(egress_max_width), \
  $die_w - $pins(corner_clearance) - $pins(egress_shift) - $pins(egress_x0))}]
set tracks [expr {int(floor($egress_room / ([llength $egress] - 1) / 0.048))}]
set tracks [expr {min($tracks, int(round($pins(egress_pitch) / 0.048)))}]
if {$tracks < 4} {
  error "no room for the egress group: [format %.1f $egress_room] um for [llength $egress] pins"
}
set egress_pitch [expr {$tracks * 0.048}]
set positions {}
for {set i 0} {$i < [llength $egress]} {incr i} {
  lappend positions [track [expr {$pins(egress_x0) + $i * $egress_pitch}] 0.012 0.048]
}
set egress_x0 [lindex $positions 0]
set egress_x1 [lindex $positions end]
put_pins $egress $pins(north_layer) $positions north

# West edge, south to north: eight scan chain pairs, clock, reset and scan
# enable, the ring, then the other eight pairs
set west {}
for {set i 0} {$i < 8} {incr i} {
  lappend west "scan_in\[$i\]" "scan_out\[$i\]"
}
lappend west clk rst_n scan_en ring_clk ring_rst_n ring_in_frame
lappend west {*}[bus_ports ring_in_data] {*}[bus_ports ring_out_data] ring_out_frame
for {set i 8} {$i < 16} {incr i} {
  lappend west "scan_in\[$i\]" "scan_out\[$i\]"
}
set core [$block getCoreArea]
set y0 [dbu_to_um [$core yMin]]
set step [expr {([dbu_to_um [$core yMax]] - $y0) / ([llength $west] + 1)}]
set positions {}
for {set i 0} {$i < [llength $west]} {incr i} {
  lappend positions [track [expr {$y0 + ($i + 1) * $step}] 0.012 0.048]
}
put_pins $west $pins(west_layer) $positions west

# Every signal port must have been placed here
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[lsearch -exact [concat $ingress $egress $west] [$bterm getName]] < 0} {
    error "port [$bterm getName] has no place"
  }
}

set fh [open $reports/pins.txt w]
puts $fh [format "ingress %.3f to %.3f um" $ingress_x0 $ingress_x1]
puts $fh [format "egress  %.3f to %.3f um at %.3f um, %.3f um after the shift, die %.3f um" \
  $egress_x0 $egress_x1 $egress_pitch [expr {$egress_x1 + $pins(egress_shift)}] $die_w]
close $fh
