# Scan stitch: 15 chains on clk in bands south to north, one on ring_clk.
# Before the clock tree the flops are ordered by location. Once the tree is
# built (scan_order leaf) the chains are stitched again, leaf cluster by leaf
# cluster, so that neighbours in a chain share a clock buffer and their short
# QN to SI paths need no hold buffer.
if {![info exists scan_order]} {
  set scan_order location
}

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
# Spare flops (spare_*) stay off the chains: their clock is tied low.
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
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

# Flops of one leaf clock net, with their centre
proc leaf_clusters {insts} {
  set clusters [dict create]
  foreach inst $insts {
    dict lappend clusters [[$inst findITerm CLK] getNet] $inst
  }
  set result {}
  dict for {net members} $clusters {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [centre $inst] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $members]
    lappend result [list $members [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  return $result
}

# Order of one band of leaf clusters: east along its lower half, back west
# along its upper half, each cluster's flops in the direction of travel
proc serpentine_clusters {clusters} {
  set clusters [lsort -integer -index 2 $clusters]
  set total 0
  foreach cluster $clusters {
    incr total [llength [lindex $cluster 0]]
  }
  set lower {}
  set upper {}
  set seen 0
  foreach cluster $clusters {
    if {$seen < $total / 2} {
      lappend lower $cluster
    } else {
      lappend upper $cluster
    }
    incr seen [llength [lindex $cluster 0]]
  }
  set order {}
  foreach cluster [lsort -integer -index 1 $lower] {
    foreach inst [sort_by_x [lindex $cluster 0] increasing] {
      lappend order $inst
    }
  }
  foreach cluster [lsort -integer -decreasing -index 1 $upper] {
    foreach inst [sort_by_x [lindex $cluster 0] decreasing] {
      lappend order $inst
    }
  }
  return $order
}

proc sort_by_x {insts direction} {
  set points {}
  foreach inst $insts {
    lappend points [list $inst [lindex [centre $inst] 0]]
  }
  set order {}
  foreach point [lsort -integer -$direction -index 1 $points] {
    lappend order [lindex $point 0]
  }
  return $order
}

# Leaf clusters cut into bands from south to north, each band ending at the
# cluster boundary nearest to an equal share of the flops
proc cluster_bands {insts bands} {
  set clusters [lsort -integer -index 2 [leaf_clusters $insts]]
  set total [llength $insts]
  set result {}
  set band {}
  set seen 0
  set next 1
  foreach cluster $clusters {
    set size [llength [lindex $cluster 0]]
    set aim [expr {$next * $total / double($bands)}]
    if {$next < $bands && [llength $band] > 0 && abs($seen - $aim) <= abs($seen + $size - $aim)} {
      lappend result $band
      set band {}
      incr next
    }
    lappend band $cluster
    incr seen $size
  }
  lappend result $band
  if {[llength $result] != $bands} {
    error "[llength $result] bands of leaf clusters, $bands wanted"
  }
  return $result
}

set chains {}
if {$scan_order eq "leaf"} {
  set chain 0
  foreach band [cluster_bands $chain_flops(clk) $scan(clk_chains)] {
    lappend chains [list $chain clk [end_on_safe_flop [serpentine_clusters $band]]]
    incr chain
  }
  lappend chains [list $scan(clk_chains) ring_clk \
    [end_on_safe_flop [serpentine_clusters [leaf_clusters $chain_flops(ring_clk)]]]]
} else {
  # Chains 0 to 14: clk flops cut into bands of equal count from south to north
  set core_flops {}
  foreach inst $chain_flops(clk) {
    lassign [centre $inst] x y
    lappend core_flops [list $inst $y $x]
  }
  set core_flops [lsort -integer -index 1 $core_flops]
  set count [llength $core_flops]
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
}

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

  # Through the port buffer, where placement repair has put one
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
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

# Buffers that drove only scan inputs before a re-stitch. Spare buffers,
# whose outputs are open by design, stay.
set removed 1
while {$removed > 0} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
}

# Tie cells left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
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
