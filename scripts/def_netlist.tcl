# Verilog netlist of a placed or routed DEF
#   NETLIST_DEF, NETLIST_OUT, TECH_LEF and NETLIST_LEFS come from the environment

read_lef $::env(TECH_LEF)
foreach lef $::env(NETLIST_LEFS) {
  read_lef $lef
}
read_def $::env(NETLIST_DEF)

# Taps, fill and decap carry no logic and have no Liberty view
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(NETLIST_OUT)
