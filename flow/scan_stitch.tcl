# Scan stitch by location: 15 chains on clk in bands south to north, one on ring_clk

set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer_or_inverter {master} {
  return [regexp {^(BUF|INV|HB|CKINV)} [$master getName]]
}

# Clock port behind a net, through buffers, inverters and clock gates
proc clock_port {net} {
  global clock_of_net
  set start $net
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[info exists clock_of_net($net)]} {
      set clock_of_net($start) $clock_of_net($net)
      return $clock_of_net($net)
    }
    foreach bterm [$net getBTerms] {
      set clock_of_net($start) [$bterm getName]
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer_or_inverter $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# Flop or port behind a net, through buffers and inverters
proc source_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return port
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return $inst
    }
    if {![is_buffer_or_inverter [$inst getMaster]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Sort the scan flops by clock
array set chain_flops {}
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
foreach inst $flops {
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {[lsearch -exact $scan(clock_ports) $port] < 0} {
    error "[$inst getName] is clocked from '$port'"
  }
  set clock_of($inst) $port
  lappend chain_flops($port) $inst
}

# A chain must not end on the first stage of a synchronizer: a flop fed
# straight from a port or from a flop on the other clock.
foreach inst $flops {
  set d_net [[$inst findITerm D] getNet]
  set from [expr {$d_net eq "NULL" ? "" : [source_of $d_net]}]
  set first_stage($inst) [expr {$from eq "port" || ($from ne "" && $clock_of($from) ne $clock_of($inst))}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order of one chain: east along the lower half of its band, back west along
# the upper half, so that it starts and ends near the west edge
proc serpentine {insts} {
  set points {}
  foreach inst $insts {
    lassign [centre $inst] x y
    lappend points [list $inst $x $y]
  }
  set points [lsort -integer -index 2 $points]
  set half [expr {[llength $points] / 2}]
  set lower [lsort -integer -index 1 [lrange $points 0 [expr {$half - 1}]]]
  set upper [lsort -integer -decreasing -index 1 [lrange $points $half end]]
  set order {}
  foreach point [concat $lower $upper] {
    lappend order [lindex $point 0]
  }
  return $order
}

proc end_on_safe_flop {order} {
  global first_stage
  for {set i [expr {[llength $order] - 1}]} {$i >= 0} {incr i -1} {
    if {!$first_stage([lindex $order $i])} {
      set last [lindex $order $i]
      return [concat [lreplace $order $i $i] [list $last]]
    }
  }
  error "no flop of the chain may end it"
}

# Chains 0 to 14: clk flops cut into bands of equal count from south to north
set core_flops {}
foreach inst $chain_flops(clk) {
  lassign [centre $inst] x y
  lappend core_flops [list $inst $y $x]
}
set core_flops [lsort -integer -index 1 $core_flops]
set count [llength $core_flops]
set chains {}
for {set chain 0} {$chain < $scan(clk_chains)} {incr chain} {
  set first [expr {$chain * $count / $scan(clk_chains)}]
  set last [expr {($chain + 1) * $count / $scan(clk_chains) - 1}]
  set band {}
  foreach item [lrange $core_flops $first $last] {
    lappend band [lindex $item 0]
  }
  lappend chains [list $chain clk [end_on_safe_flop [serpentine $band]]]
}
lappend chains [list $scan(clk_chains) ring_clk [end_on_safe_flop [serpentine $chain_flops(ring_clk)]]]

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getId]_qn"]
    $iterm connect $net
  }
  return $net
}

# Wire each chain from scan_in[i] to scan_out[i]
foreach entry $chains {
  lassign $entry chain clock order
  if {[llength $order] > $scan(max_chain)} {
    error "chain $chain has [llength $order] flops, more than $scan(max_chain)"
  }
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $in_port connect $net
  }
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [output_net $inst]
  }

  # The RTL ties scan_out low, through a port buffer or straight from a tie
  # cell; the chain's last flop takes over the buffer's input or the port.
  set old [$out_port getNet]
  set driver [driver_of $old]
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    $input disconnect
    $input connect $net
  } else {
    $out_port disconnect
    $out_port connect $net
  }
}

# Tie cells left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
  }
  if {$loads == 0} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Chain list for the scan shift simulation. Every SDFH has only QN, so each
# flop inverts what it passes on.
set fh [open $build/scan_chains.tsv w]
puts $fh "chain\tclock\tposition\tinstance"
set summary [open $reports/scan_chains.txt w]
foreach entry $chains {
  lassign $entry chain clock order
  set position 0
  foreach inst $order {
    puts $fh "$chain\t$clock\t$position\t[string map {\\ {}} [$inst getName]]"
    incr position
  }
  puts $summary [format "chain %2d %-8s %5d flops, last %s" $chain $clock [llength $order] \
    [string map {\\ {}} [[lindex $order end] getName]]]
}
close $fh
close $summary
