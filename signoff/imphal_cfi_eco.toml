include = "signoff/imphal_cfi.limits.toml"
design = "design.json"

# The routed base that the change order starts from, and its own build
[vars]
base = "build/imphal_cfi"
eco = "build/imphal_cfi_eco"

[files]
synth = "$base/synth.v"
def = "$eco/eco.def"
gds = "$eco/eco.gds"

# Modes: the functional budgets of the change order, shift as in the base
[[mode]]
name = "func"
sdc = ["constraints/eco/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Memories: the kit's LEF and Liberty, the project's own models
[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops after the floorplan and the chains are stitched after the first global placement, while the RTL ties scan_out low and leaves scan_in unread"

# Resets. The crossing search skips shift, which only shifts the chains, so these hold in func alone.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset pin into the two-stage synchronizer of cfi_reset_sync on clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "asynchronous ring reset pin into the two-stage synchronizer of cfi_reset_sync on ring_clk"

# Commit and status handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.commit_request", "u_config_sync.status_ack", "u_config_sync.status_request", "u_sequencer.commit_ack", "u_sequencer.needs_config"]
reason = "four-phase level handshakes between the ring and the core, each bit through its own cfi_sync"

# Held data
[[crossing]]
scheme = "qualified"
from = ["u_ring.coef*", "u_ring.window*", "u_ring.cfg_*"]
to = ["u_config_sync.cfg_*"]
reason = "the ring registers stand still while the commit request is high, and the core loads its shadow copy only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.status_hold"]
to = ["u_config_sync.ring_tiles_*", "u_config_sync.ring_gates_sent"]
reason = "the core holds the status word still from raising the status request until the synchronized acknowledge, and the ring takes it only while the synchronized request is high"

# What the change order keeps from the base
[frozen]
start = "$base/final.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["out_*"]
reason = "the change order moves the egress group (out_data, out_tag, out_last, out_valid, out_ready) 40 um east in the same order"

# At most 2% of the standard cells added, resized or moved
[[goal]]
figure = "eco_touched_pct"
value = "100 * (cells_added + cells_resized + cells_moved) / placed_cells"
max = 2
