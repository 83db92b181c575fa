# Hooks that use the router's own commands and options

proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  return [expr {double($slvt) / max($cells, 1)}]
}

# Last setup repair with SLVT allowed, taken back whole if it would put more
# than a quarter of the cells on SLVT
proc hook_repair_slvt {margin} {
  begin_trial
  repair_timing -setup -setup_margin $margin
  set share [slvt_share]
  if {$share > 0.25} {
    end_trial -undo
    puts [format "SLVT repair taken back: it needed %.1f%% of the cells" [expr {100 * $share}]]
  } else {
    end_trial -keep
    puts [format "SLVT repair kept: %.1f%% of the cells" [expr {100 * $share}]]
  }
}

# Clock tree with a skew bound, which the tree builder would else spend on
# timing. The latencies set on the SRAM clock pins are built as skew.
proc hook_clock_tree {} {
  global cts
  clock_tree_synthesis -root_buf $cts(root_buffer) -buf_list $cts(buffers) -max_skew $cts(max_skew) \
    -latency_as_skew
}
