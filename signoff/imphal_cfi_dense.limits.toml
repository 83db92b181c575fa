# Imphal-CFI sign-off limits of the smaller-outline derivative, from the specification
kind = "block"
kit = "asap7"

# Planned size is about 85,000 cells at six lanes; this is twice that
cells = 170000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Core clock at 1.111 GHz, register ring at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Scan shift at 100 MHz on both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Ingress and egress, both directions
[[timing.port]]
name = ["in_*", "out_*"]
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

# Register ring data
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Every port during scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Drivers and loads at every port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# SRAM power at full rate, added to each instance
[power]
macro_mw.fakeram7_256x32 = 2.5
macro_mw.fakeram7_64x28 = 1.0
macro_mw.fakeregfile_32x46 = 1.0

# One gate per ceil(2048 / lanes) cycles in the worst case, 342 at six lanes
[[goal]]
figure = "gate_interval_product"
value = "(bench_gate_cycles - 1) * bench_lanes"
max = 2047

# Smaller-outline derivative: a 2:1 slot of 231.12 x 115.56 um, sized at 70%
# starting utilization of the frozen netlist
[[goal]]
figure = "die_area_um2"
min = 26704
max = 26714
