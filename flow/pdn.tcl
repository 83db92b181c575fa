# Power grid: M1/M2 rails, M5/M6 mesh, coarse M7 joining M6 to M8, dense M8/M9 on top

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
  -offset [expr {$pdn(m7_pitch) / 4}]
add_pdn_stripe -grid core -layer M8 -width $pdn(m8_width) -pitch $pdn(m8_pitch) \
  -offset [expr {$pdn(m8_pitch) / 4}]
add_pdn_stripe -grid core -layer M9 -width $pdn(m9_width) -pitch $pdn(m9_pitch) \
  -offset [expr {$pdn(m9_pitch) / 4}]

# Stock vias on V6 and V8 break the cut spacing rules, so their pitch is set
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $pdn(v6_cut_pitch)
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $pdn(v8_cut_pitch)

# Banks: M5 straps across their M4 supply pins and M7 straps from the core
# M6 up to M8, so no bank current runs far on M6
define_pdn_grid -name bank -macro -cells {fakeram7_256x32} -voltage_domains CORE -halo 0.27
add_pdn_stripe -grid bank -layer M5 -width $pdn(ram_m5_width) -pitch $pdn(ram_m5_pitch) \
  -offset 0.4
add_pdn_stripe -grid bank -layer M7 -width $pdn(m7_width) -pitch $pdn(bank_m7_pitch) \
  -offset 0.6
add_pdn_connect -grid bank -layers {M4 M5}
add_pdn_connect -grid bank -layers {M5 M6}
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch $pdn(v6_cut_pitch)
add_pdn_connect -grid bank -layers {M7 M8}

# Lane SRAMs and the register file are 6 and 16.8 um tall, too short for the
# core M6 alone, so they get M6 straps of their own as well
define_pdn_grid -name ram -macro -cells {fakeram7_64x28 fakeregfile_32x46} -voltage_domains CORE \
  -halo 0.27
add_pdn_stripe -grid ram -layer M5 -width $pdn(ram_m5_width) -pitch $pdn(ram_m5_pitch) \
  -offset 0.3
add_pdn_stripe -grid ram -layer M6 -width $pdn(m6_width) -pitch $pdn(ram_m6_pitch) \
  -offset 0.5
add_pdn_stripe -grid ram -layer M7 -width $pdn(m7_width) -pitch $pdn(ram_m7_pitch) \
  -offset 0.6
add_pdn_connect -grid ram -layers {M4 M5}
add_pdn_connect -grid ram -layers {M5 M6}
add_pdn_connect -grid ram -layers {M6 M7} -cut_pitch $pdn(v6_cut_pitch)
add_pdn_connect -grid ram -layers {M7 M8}

# A row that stops at a macro's halo can run well past its last M5 strap, and
# its end is then fed from one side only. The grid adds straps for such ends.
pdngen -feed_rail_ends

# Every supply pin must reach the M9 pins
check_power_grid -net VDD
check_power_grid -net VSS
