# Hold buffers sorted by the path each one fixes, on a routed database with its extraction, one corner a session

source flow/setup.tcl

source flow/report_helpers.tcl
set report_name hold_table

# Inputs
set corner [setting HOLD_CORNER ff]
if {![info exists ::env(FLOW_LIBS_[string toupper $corner])]} {
  fail "no Liberty files for corner '$corner'"
}
set database [setting HOLD_DB $build/final.odb]
set spef [setting HOLD_SPEF [file rootname $database].spef]
set run_dir [file dirname $database]
set stage_logs [setting HOLD_LOGS "$run_dir/logs/cts.log $run_dir/logs/route.log"]
foreach file [concat $database $spef $stage_logs] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

set ::clock_tree_built 1
read_db $database
set block [ord::get_db_block]

# Hold buffers, named hold<N> by the repair
set buffers {}
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  if {![regexp {^BUF} [[$inst getMaster] getName]]} {
    fail "[$inst getName] is a [[$inst getMaster] getName], not a buffer"
  }
  lappend buffers $inst
}
if {[llength $buffers] == 0} {
  fail "no hold buffers in $database"
}

# Count against the stage logs
set logged 0
foreach log $stage_logs {
  set fh [open $log]
  while {[gets $fh line] >= 0} {
    if {[regexp {Inserted ([0-9]+) hold buffers} $line -> count]} {
      incr logged $count
    }
  }
  close $fh
}
# Later setup repair may remove a few of them again, never add one
if {[llength $buffers] > $logged} {
  fail "[llength $buffers] hold buffers in $database, but $stage_logs report only $logged inserted"
}

read_timing $corner
read_constraints
set_propagated_clock [all_clocks]
read_spef $spef

# Shift paths are timed as hold repair saw them, with scan_en free and the
# false path from the scan inputs lifted.
unset_case_analysis [get_ports scan_en]
unset_path_exceptions -from [get_ports {scan_in[*]}]

# The database escapes brackets in names and the timer does not
proc plain {name} {
  return [string map {\\ {}} $name]
}

# Scan stitching takes QN or its inverted copy, so traces pass inverters too
proc is_buffer {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Kind of a pin where the trace through buffers stops
proc pin_kind {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {[[$inst getMaster] isBlock]} {
    return [expr {[$iterm isOutputSignal] ? "sram_out" : "sram_in"}]
  }
  if {[string match SDFH* $master]} {
    return [expr {$pin in {QN Q} ? "flop_out" : $pin}]
  }
  if {[string match ICG* $master]} {
    return "gate_$pin"
  }
  return logic
}

# Pins and ports that a net reaches through buffers and inverters
proc trace_forward {net} {
  set ends {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      lappend ends [list port [plain [$bterm getName]]]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend ends [list [pin_kind $iterm] [plain "[$inst getName]/[[$iterm getMTerm] getName]"]]
      }
    }
  }
  return $ends
}

# Pin or port that drives a net through buffers and inverters
proc trace_backward {net} {
  while 1 {
    foreach bterm [$net getBTerms] {
      return [list port [plain [$bterm getName]]]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list none [$net getName]]
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return [list [pin_kind $driver] [plain "[$inst getName]/[[$driver getMTerm] getName]"]]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Clock pin that launches or captures at a sequential pin, or "" at a port
proc clock_pin_of {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  set cell [get_cells -of_objects $pin]
  foreach edge [get_timing_edges -to $pin] {
    set from [get_property $edge from_pin]
    if {[get_full_name [get_cells -of_objects $from]] eq [get_full_name $cell]} {
      return $from
    }
  }
  return ""
}

# Clock gate above a clock net, through the tree's buffers and inverters
proc gate_of {net} {
  global gate_of_net
  set start [$net getName]
  if {[info exists gate_of_net($start)]} {
    return $gate_of_net($start)
  }
  set gate ungated
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} break
    set driver [driver_of $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gate [plain [$inst getName]]
      break
    }
    if {![regexp {^(BUF|INV|HB|CKINV)} $master]} break
    set net [[$inst findITerm A] getNet]
  }
  set gate_of_net($start) $gate
  return $gate
}

proc odb_iterm {pin} {
  set name [get_full_name $pin]
  set slash [string last / $name]
  set inst_name [string map {[ {\[} ] {\]}} [string range $name 0 [expr {$slash - 1}]]]
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    fail "no instance $inst_name in the database"
  }
  return [$inst findITerm [string range $name [expr {$slash + 1}] end]]
}

proc clock_arrival {pin} {
  set arrival [get_property $pin arrival_min_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  return $arrival
}

proc skew_bucket {skew} {
  if {$skew eq "-"} {
    return "no clock"
  }
  if {$skew < 0} {
    return "<0"
  }
  foreach {low high} {0 10 10 20 20 40} {
    if {$skew < $high} {
      return "$low-$high"
    }
  }
  return ">40"
}

# One row per buffer
set rows {}
foreach inst $buffers {
  set name [$inst getName]
  set ends [trace_forward [[$inst findITerm Y] getNet]]
  set start [trace_backward [[$inst findITerm A] getNet]]

  set path [lindex [find_timing_paths -through [get_pins $name/Y] -path_delay min -group_path_count 1] 0]
  if {$path eq ""} {
    fail "$name: no hold path through its output"
  }
  set start_pin [get_property $path startpoint]
  set end_pin [get_property $path endpoint]
  set start_name [get_full_name $start_pin]
  set end_name [get_full_name $end_pin]
  set slack [get_property $path slack]

  # Ends by the timer, and whether tracing through buffers and inverters reaches them
  if {[get_property $start_pin is_port]} {
    set start_kind port
  } else {
    set start_kind [pin_kind [odb_iterm $start_pin]]
  }
  if {[get_property $end_pin is_port]} {
    set end_kind port
  } else {
    set end_kind [pin_kind [odb_iterm $end_pin]]
  }
  set via net
  if {[lindex $start 1] ne $start_name || [lsearch -exact -index 1 $ends $end_name] < 0} {
    set via logic
  }

  # Delay of this buffer and of every hold buffer on the path
  set delay {}
  set chain 0
  set chain_delay 0.0
  set previous ""
  foreach point [get_property $path points] {
    set pin_name [get_full_name [get_property $point pin]]
    set arrival [get_property $point arrival]
    if {[regexp {^(hold[0-9]+)/Y$} $pin_name -> buffer] && $previous ne ""} {
      set step [expr {$arrival - $previous}]
      incr chain
      set chain_delay [expr {$chain_delay + $step}]
      if {$buffer eq $name} {
        set delay $step
      }
    }
    set previous $arrival
  }
  if {$delay eq ""} {
    fail "$name: not found on its own hold path $start_name -> $end_name"
  }
  set required [expr {$arrival - $slack}]

  # Class
  if {$end_kind eq "SI"} {
    set class shift
  } elseif {$start_kind eq "port" || $end_kind eq "port"} {
    set class port
  } elseif {$start_kind eq "flop_out" && $end_kind eq "D"} {
    set class flop_to_flop
  } elseif {$start_kind eq "flop_out" && $end_kind eq "sram_in"} {
    set class flop_to_sram
  } elseif {$start_kind in {flop_out sram_out} && $end_kind in {D SE sram_in gate_ENA gate_SE}} {
    set class other
  } else {
    fail "$name: cannot classify $start_kind $start_name -> $end_kind $end_name"
  }

  # Clocks at both ends
  set launch -
  set capture -
  set skew -
  set need -
  set same_leaf -
  set same_gate -
  set launch_gate -
  set capture_gate -
  set launch_pin [clock_pin_of $start_pin]
  set capture_pin [clock_pin_of $end_pin]
  if {$launch_pin eq "" && $start_kind ne "port" || $capture_pin eq "" && $end_kind ne "port"} {
    fail "$name: no clock pin found for $start_name -> $end_name"
  }
  if {$launch_pin ne ""} {
    set launch [clock_arrival $launch_pin]
  }
  if {$capture_pin ne ""} {
    set capture [clock_arrival $capture_pin]
    set need [expr {$required - $capture}]
  }
  if {$launch_pin ne "" && $capture_pin ne ""} {
    set skew [expr {$capture - $launch}]
    set launch_net [[odb_iterm $launch_pin] getNet]
    set capture_net [[odb_iterm $capture_pin] getNet]
    set same_leaf [expr {[$launch_net getName] eq [$capture_net getName] ? "same" : "diff"}]
    set launch_gate [gate_of $launch_net]
    set capture_gate [gate_of $capture_net]
    set same_gate [expr {$launch_gate eq $capture_gate ? "same" : "diff"}]
  }

  lappend rows [dict create name $name master [[$inst getMaster] getName] class $class \
    start $start_name end $end_name end_kind $end_kind launch $launch capture $capture skew $skew \
    bucket [skew_bucket $skew] leaf $same_leaf gate $same_gate launch_gate $launch_gate \
    capture_gate $capture_gate need $need delay $delay chain $chain chain_delay $chain_delay \
    slack $slack bare [expr {$slack - $chain_delay}] via $via]
}

if {[llength [lsearch -all -not -exact [lmap row $rows {dict get $row skew}] -]] == 0} {
  fail "no hold path has clock arrivals at both ends"
}

# Table
proc number {value} {
  return [expr {[string is double -strict $value] ? [format %.1f $value] : $value}]
}

set table [setting HOLD_TABLE $run_dir/reports/hold_buffers.txt]
file mkdir [file dirname $table]
set out [open $table w]
puts $out "hold buffers of $database at corner $corner, extracted wires, scan_en free"
puts $out ""
puts $out [format "%-10s %-18s %-12s %-7s %9s %10s %7s %-4s %-4s %7s %8s %5s %8s %8s %8s %-5s %s" \
  buffer master class end launch_ps capture_ps skew_ps leaf gate need_ps delay_ps chain chain_ps \
  slack_ps bare_ps via path]
foreach row [lsort -command {apply {{a b} {
    set order [string compare [dict get $a class] [dict get $b class]]
    if {$order != 0} {
      return $order
    }
    return [string compare [dict get $a end] [dict get $b end]]
  }}} $rows] {
  puts $out [format "%-10s %-18s %-12s %-7s %9s %10s %7s %-4s %-4s %7s %8s %5d %8s %8s %8s %-5s %s -> %s" \
    [dict get $row name] [dict get $row master] [dict get $row class] [dict get $row end_kind] \
    [number [dict get $row launch]] [number [dict get $row capture]] [number [dict get $row skew]] \
    [dict get $row leaf] [dict get $row gate] [number [dict get $row need]] [number [dict get $row delay]] \
    [dict get $row chain] [number [dict get $row chain_delay]] [number [dict get $row slack]] \
    [number [dict get $row bare]] [dict get $row via] [dict get $row start] [dict get $row end]]
}
puts $out ""
puts $out "launch_ps and capture_ps are early clock arrivals at the two ends, and skew_ps is capture minus launch."
puts $out "need_ps is the hold requirement past the early capture arrival: late derate not credited back,"
puts $out "uncertainty and the library hold time. chain counts the hold buffers on the path and chain_ps is"
puts $out "their delay. bare_ps is the slack less chain_ps, the slack without them if their load is ignored."
puts $out "via is logic where tracing through buffers and inverters does not reach the ends of the worst hold path."
close $out

# Summary
set classes {shift flop_to_flop flop_to_sram port other}

proc mean {values} {
  if {[llength $values] == 0} {
    return -
  }
  return [format %.1f [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]]
}

set lines {}
lappend lines "hold-table on $database, $spef, corner $corner"
lappend lines "hold buffers: [llength $buffers] in the database, $logged inserted by [join [lmap log $stage_logs {file tail $log}] {, }]"
lappend lines ""

# By class, with the paths counted once each
lappend lines [format "%-13s %7s %6s %8s %8s %8s %9s %9s %10s %8s" class buffers paths skew_ps need_ps \
  delay_ps chain_ps slack_ps bare_ps bare>=0]
set classified 0
foreach class $classes {
  set count 0
  set paths {}
  foreach row $rows {
    if {[dict get $row class] ne $class} continue
    incr count
    lappend delays($class) [dict get $row delay]
    if {![dict exists $paths [dict get $row end]]} {
      dict set paths [dict get $row end] $row
    }
  }
  if {$count == 0} {
    lappend lines [format "%-13s %7d %6d %8s %8s %8s %9s %9s %10s %8s" $class 0 0 - - - - - - -]
    continue
  }
  incr classified $count
  set skews {}
  set needs {}
  set chains {}
  set slacks {}
  set bares {}
  set met 0
  dict for {end row} $paths {
    if {[dict get $row skew] ne "-"} {
      lappend skews [dict get $row skew]
    }
    if {[dict get $row need] ne "-"} {
      lappend needs [dict get $row need]
    }
    lappend chains [dict get $row chain_delay]
    lappend slacks [dict get $row slack]
    lappend bares [dict get $row bare]
    if {[dict get $row bare] >= 0} {
      incr met
    }
  }
  lappend lines [format "%-13s %7d %6d %8s %8s %8s %9s %9s %10s %8d" $class $count [dict size $paths] \
    [mean $skews] [mean $needs] [mean $delays($class)] [mean $chains] [mean $slacks] [mean $bares] $met]
}
if {$classified != [llength $rows]} {
  fail "classes hold $classified of [llength $rows] buffers"
}
lappend lines [format "%-13s %7d" all [llength $rows]]
lappend lines "Each column but buffers and delay_ps averages over paths, counted once each (the worst hold path's endpoint)."
lappend lines ""

# Buffers by skew bucket, leaf net and clock gate, against class
proc cross {title key values rows classes} {
  set header [format "%-10s" $title]
  foreach class $classes {
    append header [format " %12s" $class]
  }
  lappend lines "$header [format %7s all]"
  set total 0
  foreach value $values {
    set line [format "%-10s" $value]
    set all 0
    foreach class $classes {
      set count 0
      foreach row $rows {
        if {[dict get $row $key] eq $value && [dict get $row class] eq $class} {
          incr count
        }
      }
      append line [format " %12d" $count]
      incr all $count
    }
    incr total $all
    lappend lines "$line [format %7d $all]"
  }
  if {$total != [llength $rows]} {
    fail "the $title section counts $total of [llength $rows] buffers"
  }
  return $lines
}

lappend lines {*}[cross skew_ps bucket {<0 0-10 10-20 20-40 >40 {no clock}} $rows $classes] ""
lappend lines {*}[cross leaf_net leaf {same diff -} $rows $classes] ""
lappend lines {*}[cross clock_gate gate {same diff -} $rows $classes] ""

# Shift paths by clock gate
set groups {}
foreach row $rows {
  if {[dict get $row class] ne "shift"} continue
  dict set groups [dict get $row gate] [dict get $row end] $row
}
lappend lines [format "%-16s %6s %8s %8s %9s %10s %8s" "shift, gate" paths skew_ps need_ps chain_ps bare_ps bare>=0]
foreach gate {same diff -} {
  set skews {}
  set needs {}
  set chains {}
  set bares {}
  set met 0
  if {[dict exists $groups $gate]} {
    dict for {end row} [dict get $groups $gate] {
      if {[dict get $row skew] ne "-"} {
        lappend skews [dict get $row skew]
      }
      lappend needs [dict get $row need]
      lappend chains [dict get $row chain_delay]
      lappend bares [dict get $row bare]
      if {[dict get $row bare] >= 0} {
        incr met
      }
    }
  }
  lappend lines [format "%-16s %6d %8s %8s %9s %10s %8d" $gate [llength $chains] [mean $skews] [mean $needs] \
    [mean $chains] [mean $bares] $met]
}
lappend lines ""

# Scan links of the whole design, with and without hold buffers
set links {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SI] getNet]
  set buffered 0
  set driver ""
  while {$net ne ""} {
    if {[llength [$net getBTerms]] > 0} break
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} break
    if {[string match hold* [[$driver getInst] getName]]} {
      set buffered 1
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$driver eq "" || [pin_kind $driver] ne "flop_out"} {
    dict lappend links head $buffered
    continue
  }
  set launch_net [[[$driver getInst] findITerm CLK] getNet]
  set capture_net [[$inst findITerm CLK] getNet]
  set leaf [expr {[$launch_net getName] eq [$capture_net getName] ? "same leaf" : "diff leaf"}]
  set gate [expr {[gate_of $launch_net] eq [gate_of $capture_net] ? "same gate" : "diff gate"}]
  set skew [expr {[get_property [get_pins "[$inst getName]/CLK"] arrival_min_rise] -
    [get_property [get_pins "[[$driver getInst] getName]/CLK"] arrival_min_rise]}]
  set path [lindex [find_timing_paths -to [get_pins "[$inst getName]/SI"] -path_delay min] 0]
  if {$path eq ""} {
    fail "no hold path to [plain [$inst getName]]/SI"
  }
  set arrival [get_property [lindex [get_property $path points] end] arrival]
  set need [expr {$arrival - [get_property $path slack] -
    [get_property [get_pins "[$inst getName]/CLK"] arrival_min_rise]}]
  dict lappend links "$leaf, $gate" [list $buffered $skew $need]
}
if {[dict size $links] == 0} {
  fail "no scan flop found"
}
lappend lines [format "%-22s %7s %9s %7s %8s %8s" "scan links" links buffered share skew_ps need_ps]
foreach kind {"same leaf, same gate" "diff leaf, same gate" "same leaf, diff gate" "diff leaf, diff gate" head} {
  set entries [expr {[dict exists $links $kind] ? [dict get $links $kind] : {}}]
  set buffered [tcl::mathop::+ 0 {*}[lmap entry $entries {lindex $entry 0}]]
  set share -
  if {[llength $entries] > 0} {
    set share [format %.1f%% [expr {100.0 * $buffered / [llength $entries]}]]
  }
  set skews [lmap entry $entries {lindex $entry 1}]
  set needs [lmap entry $entries {lindex $entry 2}]
  lappend lines [format "%-22s %7d %9d %7s %8s %8s" $kind [llength $entries] $buffered $share \
    [mean [lsearch -all -inline -not $skews {}]] [mean [lsearch -all -inline -not $needs {}]]]
}
lappend lines ""

# Clock gate pairs of the shift buffers
set pairs {}
foreach row $rows {
  if {[dict get $row class] ne "shift" || [dict get $row skew] eq "-"} continue
  dict incr pairs "[dict get $row launch_gate] -> [dict get $row capture_gate]"
}
lappend lines [format "%7s  %s" shift "launch gate -> capture gate, the ten largest of [dict size $pairs]"]
foreach {pair count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $pairs] 0 19] {
  lappend lines [format "%7d  %s" $count $pair]
}
if {[dict size $pairs] == 0} {
  lappend lines "      -  no shift buffer between two flops"
}

set summary [file rootname $table]_summary.txt
set fh [open $summary w]
puts $fh [join $lines \n]
close $fh
puts [join $lines \n]
puts "PASS hold_table: $table, $summary"
