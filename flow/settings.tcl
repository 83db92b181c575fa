# Flow settings by stage; sizes in um, times in ps

# Floorplan
# The outline was fixed at RTL freeze: a 2:1 die whose core, 1.08 um inside
# it, held the frozen netlist (12,165.8 um2 of cells at their scan size and
# 5,983.4 um2 of SRAM) at 62% utilization, with its height rounded up to 447
# rows and its width to 4,510 sites.
set floorplan(die)            {245.70 122.85}
set floorplan(core_margin)    1.08
set floorplan(site)           asap7sc7p5t
set floorplan(row_height)     0.27
set floorplan(site_width)     0.054

# Macros
set macros(west_strip)        6.048
set macros(bank_channel)      12.096
# Banks stand back to back; a sliver under the spacing rule between their
# obstructions is a violation, so they keep at least this gap
set macros(bank_back_gap)     0.1
set macros(regfile_gap)       10.044
set macros(lane_x0_share)     0.5
set macros(row_halo)          1.08
# Pin-side strips that global placement leaves for hold buffers
set macros(bank_pin_keepout)  2.16
set macros(ram_pin_keepout)   4.32
set macros(regfile_pin_keepout) 4.32

# Pins
set pins(north_layer)         M5
set pins(west_layer)          M4
set pins(ingress_x0)          10.0
set pins(ingress_pitch)       0.576
set pins(egress_x0)           125.0
set pins(egress_pitch)        0.432
set pins(egress_max_width)    60.0
set pins(egress_shift)        40.0
set pins(corner_clearance)    10.0

# Power grid
set pdn(m5_width)             0.12
set pdn(m5_spacing)           0.072
set pdn(m5_pitch)             5.4
set pdn(m6_width)             0.288
set pdn(m6_spacing)           0.096
set pdn(m6_pitch)             5.4
# An M7 pair every 10.8 um blocks about 22 of the 169 M7 tracks in that span
set pdn(m7_width)             0.544
set pdn(m7_pitch)             10.8
# M8 and M9 carry only power. Straps this wide need 1 um between them.
set pdn(m8_width)             1.6
set pdn(m8_pitch)             5.4
set pdn(m9_width)             1.6
set pdn(m9_pitch)             5.4
set pdn(v6_cut_pitch)         0.078
set pdn(v8_cut_pitch)         0.114
set pdn(bank_m7_pitch)        4.32
# SRAM M5 straps 0.312 um wide take five V5 cuts where the core's take two
set pdn(ram_m5_width)         0.312
set pdn(ram_m5_pitch)         2.16
set pdn(ram_m6_pitch)         2.16
set pdn(ram_m7_pitch)         2.16

# Taps and routing layers
set taps(distance)            25
set taps(master)              TAPCELL_ASAP7_75t_R
set route(signal_layers)      M2-M7
set route(clock_layers)       M4-M7
set route(layer_adjustment)   0.25

# Scan
set scan(clk_chains)          15
set scan(max_chain)           1200
set scan(clock_ports)         {clk ring_clk}

# Placement
set place(density)            0.68
set place(setup_margin)       0

# Spare cells, in the spare-cell revision only: a cluster in each tile of
# about 20 um, so that any gate has spares within about 15 um
set spares(pitch)             20
set spares(macro_clearance)   2.16
set spares(flavour)           _ASAP7_75t_R
set spares(tie)               TIELOx1
set spares(flop)              SDFHx1
set spares(gates)             {inv1 INVx1 inv4 INVx4 buf2 BUFx2 buf4 BUFx4 nand2 NAND2x1 nor2 NOR2x1 and2 AND2x2 or2 OR2x2 nand4 NAND4xp75 nor4 NOR4xp75 aoi21 AOI21x1 oai21 OAI21x1 aoi22 AOI22x1 ao22 AO22x1 xor2 XOR2x1}

# Clock tree
set cts(buffers)              {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set cts(root_buffer)          BUFx12_ASAP7_75t_L
set cts(max_skew)             30
# Lead of each SRAM clock pin over its flops: what it needs at the fast
# corner, and what the tree builder aims at, at the slow one. 110 ps at SS
# gave 48 ps or more at FF on run 13's placement.
set cts(sram_advance_ff)      40
set cts(sram_advance)         110
set cts(hold_margin)          10
set cts(setup_margin)         0

# Routing
set route(antenna_iterations) 5
set route(setup_margin)       0
set route(hold_margin)        5

# Metal-only change: new wiring stays on M2 to M4
set metal(route_layers)       M2-M4
set metal(tap_length)         0.5
set metal(tap_shortcut)       5.0

# Final
set final(m8_resistance)      8.4e-3
set final(m9_resistance)      8.9e-3
set final(physical_cells)     {TAPCELL* FILLER* DECAP*}
set final(fill_cells)         {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10}
