# Reports that the change order takes more than once

# Setup and hold slack of every north port at each corner, one row each,
# and the worst of each. A port without a timed path counts as failing.
proc report_ports {file {corners {ss ff}}} {
  set fh [open $file w]
  puts $fh "port\tdirection\tcorner\tsetup_ps\thold_ps"
  set worst_setup 1e9
  set worst_hold 1e9
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match in_* [$bterm getName]] || [string match out_* [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  foreach name [lsort -dictionary $names] {
    set bterm [[ord::get_db_block] findBTerm $name]
    set port [get_ports $name]
    set direction [string tolower [$bterm getIoType]]
    foreach corner $corners {
      set slack {}
      foreach delay {max min} {
        if {$direction eq "input"} {
          set paths [find_timing_paths -from $port -path_delay $delay -corner $corner \
                       -group_path_count 1 -endpoint_path_count 1]
        } else {
          set paths [find_timing_paths -to $port -path_delay $delay -corner $corner \
                       -group_path_count 1 -endpoint_path_count 1]
        }
        if {[llength $paths] == 0} {
          lappend slack none
          set value -1e9
        } else {
          set value [get_property [lindex $paths 0] slack]
          lappend slack [format %.1f $value]
        }
        if {$delay eq "max"} {
          set worst_setup [expr {min($worst_setup, $value)}]
        } else {
          set worst_hold [expr {min($worst_hold, $value)}]
        }
      }
      puts $fh [join [list $name $direction $corner {*}$slack] \t]
    }
  }
  close $fh
  puts [format "%s: worst setup %.1f ps, worst hold %.1f ps" [file tail $file] $worst_setup $worst_hold]
  return [list $worst_setup $worst_hold]
}

# Standard cells without taps, fill and decap, as flow/report_timing.tcl counts them
proc standard_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    return 0
  }
  return [expr {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]}]
}

# Master, origin and orientation of every standard cell, by name
proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![standard_cell $inst]} continue
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

# Nets, cells and sinks of the clock network, from the clock ports through
# buffers, inverters and clock gates down to the register and SRAM clock pins
proc clock_network {} {
  set block [ord::get_db_block]
  set queue {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend queue [$bterm getNet]
      }
    }
  }
  set nets [dict create]
  set cells [dict create]
  set sinks [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $nets [$net getName]]} continue
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set passes [expr {[string match BUF* $master] || [string match INV* $master] ||
                        ([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")}]
      if {!$passes} {
        dict set sinks [$inst getName] $inst
        continue
      }
      dict set cells [$inst getName] $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [list $nets $cells $sinks]
}

# Cells and sinks of the clock network, the pins of every clock net and its
# wire length, to compare at the end
proc clock_state {network} {
  lassign $network nets cells sinks
  set state [dict create]
  dict for {name inst} [dict merge $cells $sinks] {
    dict set state cell $name [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  dict for {name net} $nets {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set length 0
    if {[$net getWire] ne "NULL"} {
      set length [[$net getWire] getLength]
    }
    dict set state net $name [list [lsort $pins] $length]
  }
  return $state
}

# Extraction with the platform's rules, handed to the timer through a SPEF
proc extract_to {spef} {
  set_extraction_rules_file $::platform/rcx_patterns.rules
  extract_parasitics
  write_spef $spef
  read_spef $spef
}

# Violations in a report of the detailed router or its rule check
proc count_violations {file} {
  if {![file exists $file]} {
    return 0
  }
  set count 0
  set fh [open $file]
  while {[gets $fh line] >= 0} {
    if {[string match "violation type*" $line]} {
      incr count
    }
  }
  close $fh
  return $count
}
