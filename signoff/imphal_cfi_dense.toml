include = "signoff/imphal_cfi_dense.limits.toml"
design = "build/imphal_cfi_dense/src/design.json"

# Layout stage that the layout checks read; -D stage=place judges an earlier one
[vars]
stage = "final"

[files]
synth = "build/imphal_cfi_dense/synth.v"
def = "build/imphal_cfi_dense/$stage.def"
gds = "build/imphal_cfi_dense/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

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
reason = "the flops become scan flops after the floorplan; the chains are stitched by location after the first global placement and stitched again by the clock tree's leaf clusters after the tree, while the RTL ties scan_out low and leaves scan_in unread"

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

# Hand-off views: the committed copies in views/dense against the ones just built
[[rebuilt]]
committed = "views/dense/imphal_cfi.lef"
built = "build/imphal_cfi_dense/views/imphal_cfi.lef"

[[rebuilt]]
committed = "views/dense/imphal_cfi.sdc"
built = "build/imphal_cfi_dense/views/imphal_cfi.sdc"

[[rebuilt]]
committed = "views/dense/imphal_cfi_*.lib"
built = "build/imphal_cfi_dense/views/imphal_cfi_*.lib"

# Supply feed: the chip's micro-bumps at 40.95 um, VDD and VSS alternating,
# each 16 um pad on the M9 straps of its net wholly under it, sampled at the
# pad's centre and 6 um either side (scripts/dense_bumps.py). The derivative's
# die is not a whole number of pitches, so the grid meets slices at different
# offsets. These sources are those of the worst of the 32 offsets that
# make dense-ir-sweep judged on run 24 with sign-off's ir check: 5/4 pitch
# east, 0 north, 57 VDD and 63 VSS points, 2.127% VDD and 1.427% VSS
# (runs/18_dense.rst, runs/dense_ir_sweep_run24.txt).
[power]
sources.VDD = [["M9", 26.73, 55.425], ["M9", 26.73, 61.425], ["M9", 26.73, 67.425], ["M9", 32.13, 55.425], ["M9", 32.13, 61.425], ["M9", 32.13, 67.425], ["M9", 37.53, 55.425], ["M9", 37.53, 61.425], ["M9", 37.53, 67.425], ["M9", 64.53, 14.475], ["M9", 64.53, 20.475], ["M9", 64.53, 26.475], ["M9", 69.93, 14.475], ["M9", 69.93, 20.475], ["M9", 69.93, 26.475], ["M9", 75.33, 14.475], ["M9", 75.33, 20.475], ["M9", 75.33, 26.475], ["M9", 64.53, 96.375], ["M9", 64.53, 102.375], ["M9", 64.53, 108.375], ["M9", 69.93, 96.375], ["M9", 69.93, 102.375], ["M9", 69.93, 108.375], ["M9", 75.33, 96.375], ["M9", 75.33, 102.375], ["M9", 75.33, 108.375], ["M9", 107.73, 55.425], ["M9", 107.73, 61.425], ["M9", 107.73, 67.425], ["M9", 113.13, 55.425], ["M9", 113.13, 61.425], ["M9", 113.13, 67.425], ["M9", 118.53, 55.425], ["M9", 118.53, 61.425], ["M9", 118.53, 67.425], ["M9", 150.93, 14.475], ["M9", 150.93, 20.475], ["M9", 150.93, 26.475], ["M9", 156.33, 14.475], ["M9", 156.33, 20.475], ["M9", 156.33, 26.475], ["M9", 150.93, 96.375], ["M9", 150.93, 102.375], ["M9", 150.93, 108.375], ["M9", 156.33, 96.375], ["M9", 156.33, 102.375], ["M9", 156.33, 108.375], ["M9", 188.73, 55.425], ["M9", 188.73, 61.425], ["M9", 188.73, 67.425], ["M9", 194.13, 55.425], ["M9", 194.13, 61.425], ["M9", 194.13, 67.425], ["M9", 199.53, 55.425], ["M9", 199.53, 61.425], ["M9", 199.53, 67.425]]
sources.VSS = [["M9", 24.03, 14.475], ["M9", 24.03, 20.475], ["M9", 24.03, 26.475], ["M9", 29.43, 14.475], ["M9", 29.43, 20.475], ["M9", 29.43, 26.475], ["M9", 34.83, 14.475], ["M9", 34.83, 20.475], ["M9", 34.83, 26.475], ["M9", 24.03, 96.375], ["M9", 24.03, 102.375], ["M9", 24.03, 108.375], ["M9", 29.43, 96.375], ["M9", 29.43, 102.375], ["M9", 29.43, 108.375], ["M9", 34.83, 96.375], ["M9", 34.83, 102.375], ["M9", 34.83, 108.375], ["M9", 67.23, 55.425], ["M9", 67.23, 61.425], ["M9", 67.23, 67.425], ["M9", 72.63, 55.425], ["M9", 72.63, 61.425], ["M9", 72.63, 67.425], ["M9", 78.03, 55.425], ["M9", 78.03, 61.425], ["M9", 78.03, 67.425], ["M9", 110.43, 14.475], ["M9", 110.43, 20.475], ["M9", 110.43, 26.475], ["M9", 115.83, 14.475], ["M9", 115.83, 20.475], ["M9", 115.83, 26.475], ["M9", 110.43, 96.375], ["M9", 110.43, 102.375], ["M9", 110.43, 108.375], ["M9", 115.83, 96.375], ["M9", 115.83, 102.375], ["M9", 115.83, 108.375], ["M9", 148.23, 55.425], ["M9", 148.23, 61.425], ["M9", 148.23, 67.425], ["M9", 153.63, 55.425], ["M9", 153.63, 61.425], ["M9", 153.63, 67.425], ["M9", 159.03, 55.425], ["M9", 159.03, 61.425], ["M9", 159.03, 67.425], ["M9", 191.43, 14.475], ["M9", 191.43, 20.475], ["M9", 191.43, 26.475], ["M9", 196.83, 14.475], ["M9", 196.83, 20.475], ["M9", 196.83, 26.475], ["M9", 191.43, 96.375], ["M9", 191.43, 102.375], ["M9", 191.43, 108.375], ["M9", 196.83, 96.375], ["M9", 196.83, 102.375], ["M9", 196.83, 108.375], ["M9", 229.23, 55.425], ["M9", 229.23, 61.425], ["M9", 229.23, 67.425]]
