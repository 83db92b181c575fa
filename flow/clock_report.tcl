# Insertion delay and skew of each clock, and each SRAM's clock lead, on the
# final database with its extraction, one corner a session

source flow/setup.tcl
set corner $::env(CLOCK_CORNER)
set aim_ps [expr {[info exists ::env(CLOCK_LEAD_AIM_PS)] ? $::env(CLOCK_LEAD_AIM_PS) : $cts(sram_advance_ff)}]
set skew_limit_ps [expr {[info exists ::env(CLOCK_SKEW_LIMIT_PS)] ? $::env(CLOCK_SKEW_LIMIT_PS) : $cts(max_skew)}]

set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "final"}]

set ::clock_tree_built 1
read_db $build/$stage.odb
read_timing $corner
read_constraints
set_propagated_clock [all_clocks]

# Before routing, wires are estimated from the placement
if {$stage in {final eco}} {
  read_spef $build/$stage.spef
} else {
  set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
  estimate_parasitics -placement
}

proc arrival_ps {pin} {
  return [get_property $pin arrival_min_rise]
}

set report $reports/clock_[expr {$stage eq "final" ? "" : "${stage}_"}]$corner.txt
if {[info exists ::env(CLOCK_REPORT)]} {
  set report $::env(CLOCK_REPORT)
}
set out [open $report w]
puts $out "corner $corner, stage $stage, early clock arrivals at rising edges, [expr {$stage in {final eco} ? "extracted" : "estimated"}] wires"
puts $out ""

# Flops of each clock
puts $out [format "%-10s %7s %10s %10s %10s %10s" clock flops min_ps mean_ps max_ps skew_ps]
set skewed {}
foreach clock {clk ring_clk} {
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    if {![string match SDFH* [get_property $cell ref_name]]} continue
    # Spare flops have their clock tied low
    if {[string match spare_* [get_property $cell full_name]]} continue
    set clocks [get_property $pin clocks]
    if {[lsearch -exact [get_property $clocks full_name] $clock] < 0} continue
    lappend arrivals [arrival_ps $pin]
  }
  if {[llength $arrivals] == 0} {
    puts "clock_report: no flop found on $clock"
    exit 1
  }
  set arrivals [lsort -real $arrivals]
  set sum 0.0
  foreach value $arrivals {
    set sum [expr {$sum + $value}]
  }
  set low [lindex $arrivals 0]
  set high [lindex $arrivals end]
  puts $out [format "%-10s %7d %10.1f %10.1f %10.1f %10.1f" $clock [llength $arrivals] \
    $low [expr {$sum / [llength $arrivals]}] $high [expr {$high - $low}]]
  if {$high - $low > $skew_limit_ps} {
    lappend skewed $clock
  }
}
puts $out [format "skew limit %.1f ps on every clock" $skew_limit_ps]
puts $out ""

# Each SRAM clock pin against the flops that drive the SRAM's inputs
puts $out [format "%-46s %-5s %6s %10s %10s %8s" instance pin flops lead_min lead_mean aim_ps]
set short 0
foreach inst [get_cells -hierarchical *] {
  if {![string match fake* [get_property $inst ref_name]]} continue
  set name [get_property $inst full_name]
  foreach clock_pin [get_pins -of_objects $inst -filter "direction == input"] {
    set pin_name [get_property $clock_pin lib_pin_name]
    if {[lsearch -exact {clk rclk wclk} $pin_name] < 0} continue
    set inputs {}
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {[lsearch -exact {clk rclk wclk} [get_property $pin lib_pin_name]] < 0} {
        lappend inputs $pin
      }
    }
    set drivers {}
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
      if {[get_property $start direction] eq "input" && [string match */CLK [get_property $start full_name]]} {
        lappend drivers [arrival_ps $start]
      }
    }
    if {[llength $drivers] == 0} {
      puts "clock_report: no driving flop found for $name/$pin_name"
      exit 1
    }
    set sram [arrival_ps $clock_pin]
    set sum 0.0
    foreach value $drivers {
      set sum [expr {$sum + $value}]
    }
    set lead_min [expr {[tcl::mathfunc::min {*}$drivers] - $sram}]
    set lead_mean [expr {$sum / [llength $drivers] - $sram}]
    puts $out [format "%-46s %-5s %6d %10.1f %10.1f %8.1f" $name $pin_name [llength $drivers] \
      $lead_min $lead_mean $aim_ps]
    if {$corner eq "ff" && $lead_min < $aim_ps} {
      incr short
    }
  }
}
close $out

set failed 0
if {[llength $skewed] > 0} {
  puts "FAIL clock_report: skew over $skew_limit_ps ps at $corner on [join $skewed {, }]"
  set failed 1
}
if {$short > 0} {
  puts "FAIL clock_report: $short SRAM clock pins lead one of their driving flops by less than $aim_ps ps at FF"
  set failed 1
}
if {$failed} {
  exit 1
}
puts "PASS clock_report: $report"
