# Common set-up for every stage

source flow/settings.tcl

set design   $::env(DESIGN)
set build    $::env(FLOW_BUILD)
set platform $::env(PLATFORM)
set reports  $build/reports
file mkdir $reports

proc read_views {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(FLOW_CELL_LEFS) $::env(FLOW_MACRO_LEFS)] {
    read_lef $lef
  }
}

# Liberty for the given corners; one corner is read without corner names
proc read_timing {corners} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      set libs [concat $::env(FLOW_LIBS_[string toupper $corner]) $::env(FLOW_MACRO_LIBS)]
      foreach lib $libs {
        read_liberty -corner $corner $lib
      }
    }
  } else {
    set libs [concat $::env(FLOW_LIBS_[string toupper $corners]) $::env(FLOW_MACRO_LIBS)]
    foreach lib $libs {
      read_liberty $lib
    }
  }
}

proc read_constraints {} {
  read_sdc $::env(FUNC_SDC)
  source $::platform/setRC.tcl
  # The platform's clock wire estimate is M2-like; clock nets are routed on M5
  set_wire_rc -clock -layer M5
  set_dont_use $::env(FLOW_DONT_USE)
  set_dont_use $::slvt_cells
}

# Open the database of a stage
proc load_stage {stage {corners ss}} {
  read_db $::build/$stage.odb
  read_timing $corners
  read_constraints
}

# SLVT is held to a quarter of the cells, so it is barred from every step
# and freed only for a last setup repair of the paths that still fail.
set slvt_cells *_ASAP7_75t_SL

proc repair_setup {margin} {
  repair_timing -setup -setup_margin $margin
  if {[sta::worst_slack -max] < $margin} {
    unset_dont_use $::slvt_cells
    set_dont_use $::env(FLOW_DONT_USE)
    if {[llength [info procs ::hook_repair_slvt]] > 0} {
      hook_repair_slvt $margin
    } else {
      repair_timing -setup -setup_margin $margin
    }
    set_dont_use $::slvt_cells
  }
}

proc save_stage {stage} {
  write_db $::build/$stage.odb
  write_def $::build/$stage.def
}

# Hooks of the tool in use, if any
if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)]} {
  source $::env(FLOW_HOOKS)
}
proc hook {name} {
  if {[llength [info procs ::hook_$name]] > 0} {
    ::hook_$name
    return 1
  }
  return 0
}

# Instances of a master whose name matches a pattern
proc find_insts {master_pattern name_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]] &&
        [string match $name_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu_to_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
