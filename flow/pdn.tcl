# Power grid: M1/M2 rails, M5/M6 mesh, coarse M7 joining M6 to M8, M8/M9 on top

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, block pins on the M9 straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $pdn(m5_width) -spacing $pdn(m5_spacing) \
  -pitch $pdn(m5_pitch) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $pdn(m6_width) -spacing $pdn(m6_spacing) \
  -pitch $pdn(m6_pitch) -offset 0.513
# M6 and M8 both run east-west, so these M7 straps are their only joint
add_pdn_stripe -grid core -layer M7 -width $pdn(m7_width) -pitch $pdn(m7_pitch) \
  -offset [expr {$pdn(m7_pitch) / 2}]
add_pdn_stripe -grid core -layer M8 -width $pdn(m8_width) -pitch $pdn(m8_pitch) \
  -offset [expr {$pdn(m8_pitch) / 2}]
add_pdn_stripe -grid core -layer M9 -width $pdn(m9_width) -pitch $pdn(m9_pitch) \
  -offset [expr {$pdn(m9_pitch) / 2}]

# Stock vias on V6 and V8 break the cut spacing rules, so their pitch is set
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs: M5 straps across their M4 supply pins
define_pdn_grid -name sram -macro -cells {fakeram.* fakeregfile.*} -voltage_domains CORE \
  -halo 0.27
add_pdn_stripe -grid sram -layer M5 -width $pdn(ram_m5_width) -pitch $pdn(ram_m5_pitch) -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Every supply pin must reach the M9 pins
check_power_grid -net VDD
check_power_grid -net VSS
