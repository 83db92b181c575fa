# SRAM clock pins back on the register tree, ahead of their flops
#
# Each SRAM clock pin gets a buffer of its own, which keeps its large load off
# the tree. The buffer starts on the leaf net of the nearest flops of the same
# tree and climbs the tree one buffer at a time until the pin leads the mean of
# those flops by cts(sram_advance_ff) at the fast corner, plus
# cts(sram_advance_margin) for what placement and hold repair take back. Fast-corner arrivals
# are the earliest of the two corners loaded.
#
# An SRAM behind a clock gate stops climbing at the gate's output, where its
# lead is only the depth of the gated subtree. A buffer then goes in below the
# gate, which takes every load of the gate but the SRAM clock buffers, and the
# gate's own clock input climbs one buffer up the tree. The flops below the
# gate keep about the arrival they had, and the SRAM gains the new buffer's
# delay. The netlist gains buffers alone, so the gated clock is unchanged.

set block [ord::get_db_block]

proc earliest {iterm} {
  return [get_property [sta::db_to_sta_pin $iterm] arrival_min_rise]
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Net one buffer up the tree, or "" at the root or at a clock gate
proc parent_net {net} {
  set driver [driver_iterm $net]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return ""
  }
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc distance {x y box} {
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  return [expr {abs($cx - $x) + abs($cy - $y)}]
}

# Flops of the tree below a root net, through buffers
proc tree_flops {root} {
  set queue [list $root]
  set flops {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend flops $iterm
      } elseif {[string match BUF* $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return $flops
}

set buffer_master [[ord::get_db] findMaster $cts(sram_clock_buffer)]
set chosen {}
foreach entry $sram_clock_pins {
  lassign $entry iterm root
  lassign [$iterm getAvgXY] found pin_x pin_y

  # The 64 flops of the same tree nearest to the pin
  set flops {}
  foreach load [tree_flops $root] {
    lappend flops [list [distance $pin_x $pin_y [[$load getInst] getBBox]] $load]
  }
  set flops [lrange [lsort -integer -index 0 $flops] 0 63]
  set near {}
  foreach flop $flops {
    lappend near [lindex $flop 1]
  }

  set name "sram_clock_[llength $chosen]"
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  foreach pin [$buffer getITerms] {
    if {[$pin isInputSignal]} {
      set input $pin
      $pin connect [[lindex $near 0] getNet]
    } elseif {[$pin isOutputSignal]} {
      $pin connect $output
    }
  }
  $iterm connect $output
  lappend chosen [list $iterm $input $near]
}

proc lead {entry} {
  lassign $entry iterm input near
  set sum 0.0
  foreach flop $near {
    set sum [expr {$sum + [earliest $flop]}]
  }
  return [expr {$sum / max([llength $near], 1) - [earliest $iterm]}]
}

# A buffer below the clock gate that drives the net of $input, for every load
# but the SRAM clock buffers. Returns 0 where the driver is no clock gate or
# the gate has had cts(sram_gate_buffers) such buffers.
proc split_gate {input} {
  global cts
  set block [ord::get_db_block]
  set net [$input getNet]
  set driver [driver_iterm $net]
  if {$driver eq ""} {
    return 0
  }
  set gate [$driver getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    return 0
  }
  set count [expr {[dict exists $::sram_gate_splits [$gate getName]] ?
                   [dict get $::sram_gate_splits [$gate getName]] : 0}]
  if {$count >= $cts(sram_gate_buffers) || [dict exists $::sram_round_splits [$gate getName]]} {
    return 0
  }
  dict set ::sram_round_splits [$gate getName] 1
  dict set ::sram_gate_splits [$gate getName] [incr count]
  set name "sram_gate_delay_[incr ::sram_gate_buffers]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts(sram_gate_buffer)] $name]
  set output [odb::dbNet_create $block "${name}_net"]
  lassign [$gate getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    if {[string match sram_clock_* [[$load getInst] getName]]} continue
    $load disconnect
    $load connect $output
  }
  foreach pin [$buffer getITerms] {
    if {[$pin isInputSignal]} {
      $pin connect $net
    } elseif {[$pin isOutputSignal]} {
      $pin connect $output
    }
  }
  set clock [$gate findITerm CLK]
  set parent [parent_net [$clock getNet]]
  if {$parent ne ""} {
    $clock disconnect
    $clock connect $parent
  }
  return 1
}

set ::sram_gate_splits [dict create]
set ::sram_gate_buffers 0
for {set round 0} {$round < 12} {incr round} {
  estimate_parasitics -placement
  set moved 0
  # a gate gets one buffer a round; its other SRAM pins are judged next round
  set ::sram_round_splits [dict create]
  foreach entry $chosen {
    if {[lead $entry] >= $cts(sram_advance_ff) + $cts(sram_advance_margin)} continue
    set input [lindex $entry 1]
    set parent [parent_net [$input getNet]]
    if {$parent ne ""} {
      $input disconnect
      $input connect $parent
      incr moved
    } elseif {[split_gate $input]} {
      incr moved
    }
  }
  if {$moved == 0} break
}
puts "buffers below clock gates for SRAM leads: $::sram_gate_buffers"

