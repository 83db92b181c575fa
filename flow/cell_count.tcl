# Cells, flops and area of a flat netlist by unit
# usage: tclsh flow/cell_count.tcl NETLIST OUTPUT LEF...

lassign $argv netlist output
set lefs [lrange $argv 2 end]

# Cell sizes from LEF
array set size {}
foreach lef $lefs {
  set fh [open $lef]
  set macro ""
  while {[gets $fh line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} continue
    if {$macro ne "" && [regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> w h]} {
      set size($macro) [expr {$w * $h}]
      set macro ""
    }
  }
  close $fh
}

# Flops are counted at the size of the scan flop that replaces them
proc scan_twin {master} {
  regsub {^DFFHQN} $master SDFH twin
  return $twin
}

set fh [open $netlist]
array set cells {}
array set flops {}
array set area {}
array set scan_area {}
array set macros {}
set units {}
while {[gets $fh line] >= 0} {
  if {![regexp {^\s+(\w+)\s+(\\\S+|\w\S*)\s+\($} $line -> master name]} continue
  if {![info exists size($master)]} continue
  set name [string trimleft $name \\]
  set unit top
  regexp {^([^.]+)\.} $name -> unit
  if {![info exists cells($unit)]} {
    lappend units $unit
    foreach a {cells flops area scan_area macros} { set ${a}($unit) 0 }
  }
  if {[string match fake* $master]} {
    incr macros($unit)
    continue
  }
  incr cells($unit)
  set area($unit) [expr {$area($unit) + $size($master)}]
  if {[string match DFF* $master]} {
    incr flops($unit)
    set twin [scan_twin $master]
    if {[info exists size($twin)]} {
      set scan_area($unit) [expr {$scan_area($unit) + $size($twin)}]
      continue
    }
  } elseif {[string match SDF* $master]} {
    incr flops($unit)
  }
  set scan_area($unit) [expr {$scan_area($unit) + $size($master)}]
}
close $fh

set out [open $output w]
puts $out [format "%-18s %8s %7s %11s %11s %6s" unit cells flops area_um2 scan_um2 macros]
set total {0 0 0.0 0.0 0}
foreach unit [lsort -dictionary $units] {
  puts $out [format "%-18s %8d %7d %11.1f %11.1f %6d" $unit $cells($unit) $flops($unit) \
    $area($unit) $scan_area($unit) $macros($unit)]
  lassign $total c f a s m
  set total [list [expr {$c + $cells($unit)}] [expr {$f + $flops($unit)}] \
    [expr {$a + $area($unit)}] [expr {$s + $scan_area($unit)}] [expr {$m + $macros($unit)}]]
}
puts $out [format "%-18s %8d %7d %11.1f %11.1f %6d" total {*}$total]
close $out
