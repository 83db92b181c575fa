# Macro placement: bank field south-west, register file south-centre, lane SRAMs east

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [dbu_to_um [$core xMin]]
set core_y0 [dbu_to_um [$core yMin]]
set core_x1 [dbu_to_um [$core xMax]]
set core_y1 [dbu_to_um [$core yMax]]
set core_h [expr {$core_y1 - $core_y0}]

# Snap to the placement grid, counted from the core corner
proc snap_x {x} {
  global core_x0 floorplan
  return [expr {$core_x0 + ceil(($x - $core_x0) / $floorplan(site_width) - 1e-6) * $floorplan(site_width)}]
}
proc snap_x_down {x} {
  global core_x0 floorplan
  return [expr {$core_x0 + floor(($x - $core_x0) / $floorplan(site_width) + 1e-6) * $floorplan(site_width)}]
}
proc snap_y {y} {
  global core_y0 floorplan
  return [expr {$core_y0 + ceil(($y - $core_y0) / $floorplan(row_height) - 1e-6) * $floorplan(row_height)}]
}

proc index_of {inst pattern} {
  if {![regexp $pattern [string map {\\ {}} [$inst getName]] -> index]} {
    error "no index in [$inst getName]"
  }
  return $index
}

proc master_size {inst} {
  set master [$inst getMaster]
  return [list [dbu_to_um [$master getWidth]] [dbu_to_um [$master getHeight]]]
}

# M4 track pattern, on which the macro pins must land
set m4 [[[ord::get_db] getTech] findLayer M4]
lassign [[$block findTrackGrid $m4] getGridPatternY 0] m4_origin m4_count m4_step

# Lowest row at or above y that puts the macro's signal pins on M4 tracks
proc on_track_y {inst y orient} {
  global m4_origin m4_step floorplan
  set master [$inst getMaster]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} break
  }
  set box [$mterm getBBox]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$orient eq "MX" || $orient eq "R180"} {
    set pin_y [expr {[$master getHeight] - $pin_y}]
  }
  for {set row 0} {$row < 16} {incr row} {
    set candidate [expr {[um $y] + [um [expr {$row * $floorplan(row_height)}]]}]
    if {($candidate + $pin_y - $m4_origin) % $m4_step == 0} {
      return [dbu_to_um $candidate]
    }
  }
  error "no row puts [$inst getName] on the M4 tracks"
}

# Every macro pin is on the master's west edge, so R0 and MX face west and
# MY and R180 face east. Macros are never turned by 90 degrees.
proc put_macro {inst x y orient} {
  set y [on_track_y $inst $y $orient]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

set banks [find_insts fakeram7_256x32 *u_corner_turn*gen_bank*u_bank*u_ram*]
set regfiles [find_insts fakeregfile_32x46 *u_spectral*u_fft*u_delay*u_ram*]
set lanes [find_insts fakeram7_64x28 *gen_lane*u_lane*u_spectrum*u_ram*]
if {[llength $banks] != 16 || [llength $regfiles] != 1 || [llength $lanes] < 2} {
  error "macros found: [llength $banks] banks, [llength $regfiles] register files, [llength $lanes] lane SRAMs"
}
set placed_macros [expr {[llength $banks] + [llength $regfiles] + [llength $lanes]}]
set all_macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr all_macros
  }
}
if {$all_macros != $placed_macros} {
  error "$all_macros macros in the netlist, $placed_macros matched by name"
}

# Bank field: two rows of four facing pairs. Bank 8r + 2p + s sits in row r,
# pair p, side s (0 west, 1 east); the pins of a pair face their channel.
foreach inst $banks {
  set bank_inst([index_of $inst {gen_bank\[(\d+)\]}]) $inst
}
lassign [master_size [lindex $banks 0]] bank_w bank_h
set bank_y(0) [on_track_y [lindex $banks 0] [snap_y $core_y0] R0]
set bank_y(1) [snap_y [expr {$bank_y(0) + $bank_h}]]
set x [snap_x [expr {$core_x0 + $macros(west_strip)}]]
for {set pair 0} {$pair < 4} {incr pair} {
  set west_x $x
  set east_x [snap_x [expr {$west_x + $bank_w + $macros(bank_channel)}]]
  foreach row {0 1} {
    set west_bank $bank_inst([expr {8 * $row + 2 * $pair}])
    set east_bank $bank_inst([expr {8 * $row + 2 * $pair + 1}])
    put_macro $west_bank $west_x $bank_y($row) [expr {$row == 0 ? "MY" : "R180"}]
    put_macro $east_bank $east_x $bank_y($row) [expr {$row == 0 ? "R0" : "MX"}]
  }
  set x [snap_x [expr {$east_x + $bank_w + $macros(bank_back_gap)}]]
}
set bank_field_x1 $x

# Register file against the south edge, east of the banks, pins east to the FFT
set regfile [lindex $regfiles 0]
put_macro $regfile [snap_x [expr {$bank_field_x1 + $macros(regfile_gap)}]] [snap_y $core_y0] MY

# Lane SRAMs in two rows over the east half, each at the east end of its
# lane's column with its pins facing west into the lane
foreach inst $lanes {
  set lane_inst([index_of $inst {gen_lane\[(\d+)\]}]) $inst
}
set lane_count [llength $lanes]
set columns [expr {($lane_count + 1) / 2}]
lassign [master_size [lindex $lanes 0]] ram_w ram_h
set lane_x0 [expr {$core_x0 + $macros(lane_x0_share) * ($core_x1 - $core_x0)}]
set column_w [expr {($core_x1 - $lane_x0) / $columns}]
set row_centre(0) [expr {$core_y0 + 0.25 * $core_h}]
set row_centre(1) [expr {$core_y0 + 0.65 * $core_h}]
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set row [expr {$lane / $columns}]
  set column [expr {$lane % $columns}]
  set x [expr {min($lane_x0 + ($column + 1) * $column_w, $core_x1) - $ram_w}]
  put_macro $lane_inst($lane) [snap_x_down $x] [snap_y [expr {$row_centre($row) - $ram_h / 2}]] R0
}

# Soft blockages along each macro's pin edge keep global placement out of the
# strip where hold buffers for the SRAM inputs will go.
proc keep_pin_strip {inst width} {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient eq "R0" || $orient eq "MX"} {
    set x1 [expr {[$box xMin] - [um $width]}]
    set x2 [$box xMin]
  } else {
    set x1 [$box xMax]
    set x2 [expr {[$box xMax] + [um $width]}]
  }
  set blockage [odb::dbBlockage_create [ord::get_db_block] $x1 [$box yMin] $x2 [$box yMax]]
  $blockage setSoft
}
foreach inst $banks {
  keep_pin_strip $inst $macros(bank_pin_keepout)
}
foreach inst $lanes {
  keep_pin_strip $inst $macros(ram_pin_keepout)
}
keep_pin_strip $regfile $macros(regfile_pin_keepout)

set fh [open $reports/macros.txt w]
foreach inst [concat $banks $regfiles $lanes] {
  set box [$inst getBBox]
  puts $fh [format "%-44s %-18s %-5s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [dbu_to_um [$box xMin]] [dbu_to_um [$box yMin]]]
}
close $fh
