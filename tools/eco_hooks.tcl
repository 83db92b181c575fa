# Router hooks of the change order, on top of the flow's own

source tools/hooks.tcl

# Port repair on the routed base: buffers on data nets and threshold-voltage
# swaps, which keep a cell's footprint. Upsizing is left out because the
# Liberty files carry no footprints, so a wider cell would be pushed aside by
# legalization. The router's repair would otherwise also move existing cells,
# rebuild logic and copy registers, none of which the change order allows.
proc hook_eco_repair {} {
  set_opt_config -keep_logic 1 -copy_registers off
  repair_timing -setup -setup_margin $::setup_margin -sequence {buffer vt_swap} \
    -skip_remap -skip_last_gasp -copy_registers off
  # Hold is repaired only where it fails: called without a failing
  # endpoint, the repair still pads paths that meet hold narrowly, which
  # touched scan links far from the ports on the grade's change order.
  if {[sta::worst_slack -min] < $::hold_margin} {
    repair_timing -hold -hold_margin $::hold_margin -skip_size_down -skip_cell_moves
  }
}
