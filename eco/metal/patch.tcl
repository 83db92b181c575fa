# Metal-only change on the routed spare-cell revision: the saturating
# TILES_DROPPED counter and the ID version, each rebuilt from the nearest
# spare gates. No cell is added, removed, moved or resized; only connections
# change. New nets are routed by route.tcl. Nets that lost a pin keep their
# wiring and are trimmed by trim.py; nets that gained a pin get a branch.

source flow/setup.tcl
read_db $build/start.odb
read_timing ss
set block [ord::get_db_block]

# Netlist queries
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc master_of {iterm} {
  return [[[$iterm getInst] getMaster] getName]
}

# A register by its RTL name; synthesis appends its kind after a dollar sign
proc register {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first "$name\$" [string map {\\ {}} [$inst getName]]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "metal: [llength $found] registers named $name"
  }
  return [lindex $found 0]
}

proc qn_net {name} {
  return [[[register $name] findITerm QN] getNet]
}

# A net of the same value as net, past buffers
proc buffered {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [master_of $iterm]]} {
      return [buffered [[[$iterm getInst] findITerm Y] getNet]]
    }
  }
  return $net
}

# The complement of a net that the netlist already has, through buffers on
# either side; empty if there is none
proc inverted {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [master_of $iterm]
    if {[string match INV* $master]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
    if {[string match BUF* $master]} {
      set found [inverted [[[$iterm getInst] findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# Net behind buffers and inverter pairs
proc source_net {net} {
  set driver [driver_of $net]
  if {$driver eq ""} {
    return $net
  }
  set master [master_of $driver]
  if {[string match BUF* $master]} {
    return [source_net [[[$driver getInst] findITerm A] getNet]]
  }
  return $net
}

proc is_register {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# Registers whose D input a net reaches through logic, or "many" past a limit
proc reached_registers {net {limit 400}} {
  set found {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    if {[dict exists $seen $current]} continue
    dict set seen $current 1
    if {[dict size $seen] > $limit} {
      return many
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        if {[[$iterm getMTerm] getName] ne "D"} {
          return many
        }
        lappend found [$inst getName]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [lsort -unique $found]
}

# Spare gates: the nearest free one of a kind
set used_spares {}
set report {}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [centre $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# New nets are routed whole. Nets that lost a pin keep their wiring, which
# trim.py cuts back from the lost pins; nets that gained a pin get a branch
set rerouted [dict create]
set gained [dict create]
set lost [dict create]
proc mark_rerouted {net} {
  dict set ::rerouted [$net getName] 1
}
proc mark_gained {net iterm} {
  dict lappend ::gained [$net getName] [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
}
proc mark_lost {net iterm} {
  dict lappend ::lost [$net getName] $iterm
}

# The pin shapes of an instance's pin, placed: {layer xMin yMin xMax yMax} each
proc pin_shapes {iterm} {
  set shapes {}
  set transform [[$iterm getInst] getTransform]
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq "NULL"} continue
      set rect [odb::Rect]
      $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $transform apply $rect
      lappend shapes [list [[$box getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $shapes
}

# Take a spare of this kind, put its inputs on the given nets and its output
# on a new net of the given name
proc use_spare {kind pins output_name place} {
  global used_spares report
  lassign $place place_x place_y
  set best ""
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_c*_$kind [$inst getName]]} continue
    if {[lsearch -exact $used_spares [$inst getName]] >= 0} continue
    lassign [centre $inst] x y
    set distance [expr {abs($x - $place_x) + abs($y - $place_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "metal: no free spare $kind"
  }
  lappend used_spares [$best getName]
  $best setDoNotTouch 0

  foreach {pin net} $pins {
    set iterm [$best findITerm $pin]
    set tie [$iterm getNet]
    $tie setDoNotTouch 0
    mark_lost $tie $iterm
    $iterm disconnect
    $iterm connect $net
    $tie setDoNotTouch 1
    mark_gained $net $iterm
  }
  set output [odb::dbNet_create [ord::get_db_block] $output_name]
  [$best findITerm Y] connect $output
  mark_rerouted $output
  $best setDoNotTouch 1

  lassign [centre $best] x y
  lappend report [format "%-22s %-26s %-24s %8.2f %8.2f %6.1f" $output_name [$best getName] \
    [[$best getMaster] getName] [dbu_to_um $x] [dbu_to_um $y] [dbu_to_um $best_distance]]
  return $output
}

# Logic value of a net from the values given for some nets, through the
# cells' Liberty functions; a register, a port or a loop on the way stops it
proc logic_value {net values {depth 0}} {
  if {[dict exists $values [$net getName]]} {
    return [dict get $values [$net getName]]
  }
  set driver [driver_of $net]
  if {$driver eq "" || $depth > 40 || [is_register [$driver getInst]]} {
    error "metal: [$net getName] is not decided by the given nets"
  }
  set master [master_of $driver]
  set function [get_property [get_lib_pins */$master/[[$driver getMTerm] getName]] function]
  if {$function eq ""} {
    error "metal: $master has no function for [[$driver getMTerm] getName]"
  }
  set inputs [dict create]
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      dict set inputs [[$iterm getMTerm] getName] [logic_value [$iterm getNet] $values [expr {$depth + 1}]]
    }
  }
  set expression [string map {* & + |} $function]
  set expression [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $expression {[dict get $inputs &]}]
  return [expr [subst $expression]]
}

# TILES_DROPPED holds at 65,535. The counter's enable is the one net shared
# by all sixteen bits that reaches no other register. Synthesis makes it
# either an enable (high for a drop, and in some netlists for the reset) or
# a hold (high when the count stays, low in reset), so its sense is read off
# bit 0's next state out of reset. An enable becomes enable and (not full or
# the reset); a hold becomes hold or (full and not the reset). Either way the
# reset still clears a full counter.
set counter {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend counter [register "u_sequencer.tiles_dropped\[$bit\]"]
}
set counter_names [lsort [lmap inst $counter {$inst getName}]]

set common ""
foreach inst $counter {
  set sources {}
  set root [[driver_of [[$inst findITerm D] getNet]] getInst]
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set net [source_net [$iterm getNet]]
      # Through an inverter pair to the enable's own net
      set driver [driver_of $net]
      if {$driver ne "" && [string match INV* [master_of $driver]]} {
        set before [source_net [[[$driver getInst] findITerm A] getNet]]
        set driver2 [driver_of $before]
        if {$driver2 ne "" && [string match INV* [master_of $driver2]]} {
          set net [source_net [[[$driver2 getInst] findITerm A] getNet]]
        } else {
          set net $before
        }
      }
      lappend sources [$net getName]
    }
  }
  set sources [lsort -unique $sources]
  if {$common eq ""} {
    set common $sources
  } else {
    set common [lmap name $common {expr {[lsearch -exact $sources $name] >= 0 ? $name : [continue]}}]
  }
}
set enable ""
foreach name $common {
  set net [$block findNet $name]
  if {[reached_registers $net] eq $counter_names} {
    lappend enable $net
  }
}
if {[llength $enable] != 1} {
  error "metal: [llength $enable] candidates for the counter's enable among {$common}"
}
puts "metal: counter enable [$enable getName], driven by [master_of [driver_of $enable]]"

# Full is every bit set. The incrementer's own carry is a ripple that
# arrives late in the cycle, so full is built in parallel: a NOR4 on the QN
# outputs of each group of four bits, and a NAND4 on the four groups.
set core_reset [inverted [qn_net {u_core_reset.rst}]]
if {$core_reset eq ""} {
  error "metal: no true output of the core reset"
}

set groups {}
for {set group 0} {$group < 4} {incr group} {
  set flops [lrange $counter [expr {4 * $group}] [expr {4 * $group + 3}]]
  set group_pins {}
  foreach pin {A B C D} flop $flops {
    lappend group_pins $pin [[$flop findITerm QN] getNet]
  }
  lappend groups [use_spare nor4 $group_pins metal_dropped_full_$group [centroid $flops]]
}
set not_full [use_spare nand4 [list A [lindex $groups 0] B [lindex $groups 1] \
  C [lindex $groups 2] D [lindex $groups 3]] metal_dropped_not_full [centroid $counter]]

# Sense of the enable: bit 0 toggles for a drop and keeps its value otherwise
set bit0 [lindex $counter 0]
set bit0_qn [[$bit0 findITerm QN] getNet]
set bit0_d [[$bit0 findITerm D] getNet]
set reset_qn [qn_net u_core_reset.rst]
set sense {}
foreach level {0 1} {
  set next {}
  foreach qn {0 1} {
    set values [dict create [$enable getName] $level [$bit0_qn getName] $qn [$reset_qn getName] 1]
    lappend next [logic_value $bit0_d $values]
  }
  # next holds D for QN = 0 and 1 (Q = 1 and 0): {1 0} keeps Q, {0 1} toggles it
  lappend sense [expr {$next eq {1 0} ? "keep" : $next eq {0 1} ? "toggle" : "other"}]
}
if {$sense eq {keep toggle}} {
  set enable_kind enable
} elseif {$sense eq {toggle keep}} {
  set enable_kind hold
} else {
  error "metal: bit 0 of the counter does not keep or toggle by the enable ($sense)"
}
puts "metal: counter enable [$enable getName] reads as a $enable_kind"

# The gate that drives the enable's loads goes next to them
set old_loads [lmap iterm [$enable getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set loads_centre [centroid [lmap iterm $old_loads {$iterm getInst}]]
if {$enable_kind eq "enable"} {
  set new_enable [use_spare ao22 [list A1 $enable A2 $not_full B1 $enable B2 $core_reset] \
    metal_dropped_enable $loads_centre]
} else {
  set full_running [use_spare nor2 [list A $not_full B $core_reset] metal_dropped_full_running $loads_centre]
  set new_enable [use_spare or2 [list A $enable B $full_running] metal_dropped_enable $loads_centre]
}
foreach iterm $old_loads {
  mark_lost $enable $iterm
  $iterm disconnect
  $iterm connect $new_enable
}

# ID reads version 2: bits 1:0 of the outgoing byte change from 01 to 10
# when the byte carries the low byte of a read of address 0. That is
# position 3 of a read frame, with the ring out of reset.
set ring_out0 [register {u_ring.ring_out_data[0]}]
set ring_out1 [register {u_ring.ring_out_data[1]}]
set address {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend address [qn_net "u_ring.address\[$bit\]"]
}
set position_qn {}
for {set bit 0} {$bit < 3} {incr bit} {
  lappend position_qn [qn_net "u_ring.position\[$bit\]"]
}
set is_read [inverted [qn_net {u_ring.is_read}]]
set position0 [inverted [lindex $position_qn 0]]
set position1 [inverted [lindex $position_qn 1]]
foreach {what net} [list is_read $is_read position0 $position0 position1 $position1] {
  if {$net eq ""} {
    error "metal: no true output of $what"
  }
}
set ring_reset_n [buffered [qn_net {u_ring_reset.rst}]]
set frame [buffered [[$block findBTerm ring_in_frame] getNet]]

set near [centroid [list $ring_out0 $ring_out1]]
set address_low_n [use_spare nand4 [list A [lindex $address 0] B [lindex $address 1] \
  C [lindex $address 2] D [lindex $address 3]] metal_id_address_low_n $near]
set address_high_n [use_spare nand4 [list A [lindex $address 4] B [lindex $address 5] \
  C [lindex $address 6] D [lindex $address 7]] metal_id_address_high_n $near]
set read_n [use_spare nand4 [list A $is_read B [lindex $position_qn 2] C $frame D $ring_reset_n] \
  metal_id_read_n $near]
set position_n [use_spare nand2 [list A $position0 B $position1] metal_id_position_n $near]
set select [use_spare nor4 [list A $address_low_n B $address_high_n C $read_n D $position_n] \
  metal_id_select $near]
set select_n [use_spare inv1 [list A $select] metal_id_select_n $near]

set old0 [[$ring_out0 findITerm D] getNet]
set old1 [[$ring_out1 findITerm D] getNet]
set bit0 [use_spare and2 [list A $old0 B $select_n] metal_id_bit0 $near]
set bit1 [use_spare or2 [list A $old1 B $select] metal_id_bit1 $near]
foreach {flop net old} [list $ring_out0 $bit0 $old0 $ring_out1 $bit1 $old1] {
  set d [$flop findITerm D]
  mark_lost $old $d
  $d disconnect
  $d connect $net
}

# New nets are routed whole. A net that lost a pin keeps its wiring here:
# trim.py cuts it back from the lost pins, with the shapes of every pin that
# the net had, and decides whether its new pins get a branch. A net that only
# gained a pin gets a branch.
set fh [open $build/changed_nets.txt w]
set pins_fh [open $build/trim_pins.txt w]
set routed 0
foreach name [lsort [dict keys $rerouted]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "metal: changed net $name is gone"
  }
  if {[$net getWire] ne "NULL"} {
    error "metal: new net $name has wiring"
  }
  puts $fh "route\t$name"
  incr routed
}
foreach name [lsort [dict keys $lost]] {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} {
    error "metal: $name lost a pin but has no wiring to trim"
  }
  puts $fh "trim\t$name"
  set new_pins [expr {[dict exists $gained $name] ? [dict get $gained $name] : {}}]
  set old_iterms [lmap iterm [$net getITerms] {
    expr {[list [[$iterm getInst] getName] [[$iterm getMTerm] getName]] in $new_pins ? [continue] : $iterm}
  }]
  foreach {status iterms} [list kept $old_iterms lost [dict get $lost $name]] {
    foreach iterm $iterms {
      foreach shape [pin_shapes $iterm] {
        puts $pins_fh [join [concat $name $status [[$iterm getInst] getName] [[$iterm getMTerm] getName] $shape] \t]
      }
    }
  }
}
set branches 0
foreach name [lsort [dict keys $gained]] {
  if {[dict exists $rerouted $name]} continue
  foreach pin [dict get $gained $name] {
    puts $fh "branch\t$name\t[join $pin \t]"
  }
  incr branches
}
close $fh
close $pins_fh

# For trim.py: each via's shapes about its origin, and each routing layer's
# wire width
set fh [open $build/via_layers.txt w]
foreach via [concat [[[ord::get_db] getTech] getVias] [$block getVias]] {
  foreach box [$via getBoxes] {
    puts $fh [join [list via [$via getName] [[$box getTechLayer] getName] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
  }
}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    puts $fh [join [list width [$layer getName] [$layer getWidth]] \t]
  }
}
close $fh

set fh [open $reports/metal_spares.txt w]
puts $fh [format "%-22s %-26s %-24s %8s %8s %6s" net spare cell x_um y_um from_um]
puts $fh [join $report \n]
close $fh
puts [join $report \n]
puts "metal: [llength $used_spares] spares used, $routed new nets to route, [dict size $lost] nets to trim, $branches nets that gain a pin"

write_db $build/patched.odb
write_def $build/patched.def
write_verilog -remove_cells $final(physical_cells) $build/metal.v
