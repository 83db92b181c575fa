# Settings of the smaller-outline derivative over flow/settings.tcl, read only
# by its build (DENSE=1, flow/dense.mk), then the hook file that every other
# build reads in this place.

# The slot: 420 rows of 4,240 sites, a core of 228.96 x 113.40 um
set floorplan(die)            {231.12 115.56}

# The start is about 71% with the patched netlist; placement packs to 75%
set place(density)            0.75

# The egress group keeps its pitch and starts west of x = 121.5 um (121.4,
# as 121.5 put its last pin 49.99 um from the corner), so that it
# ends at least 50 um from the north-east corner, and 10 um after the change
# order's 40 um shift
set pins(egress_x0)           121.4

source tools/hooks.tcl
