Balanced clock tree and scan chains stitched by leaf cluster
============================================================

Run 13 passed sign-off with 83.5 ps of skew on ``clk`` at SS and 2,762 hold
buffers, about 3% of its placed cells. Both came from work done after the
tree was built. These runs move that work into the tree build and stitch the
scan chains again once the tree stands. The RTL is the frozen one, and the
outline is now a fixed setting (``floorplan(die)``), which gives the same die
of 245.70 x 122.85 um as before.

Clock skew
----------

``make clock-report`` on run 13, grouped by the clock gate above each flop,
showed where the skew came from (early arrivals at SS, extracted wires):

.. code-block:: text

   group                                        flops    min    mean    max
   gen_lane[1] gate                              1172   364.6   367.5   370.4
   gen_lane[0] gate                              1172   349.8   351.8   354.3
   gen_lane[2] gate                              1172   332.7   335.6   337.8
   u_spectral gate                               2629   330.0   333.6   337.1
   ungated                                       1460   302.5   307.3   314.6
   u_whiten gate                                 1343   299.5   302.1   308.0
   u_config_sync shadow gate                      796   286.9   291.4   297.6

Inside each group the spread was 3 to 8 ps. Between the groups it was 76 ps,
and the four late groups were those whose gates drive an SRAM. After the tree
was built, ``flow/sram_clock.tcl`` had hung each SRAM's clock pin back on the
tree through its own buffer and, where a gate stood in the way, put up to
three ``BUFx8`` below the gate and moved the gate's clock input up the tree.
The flops below those gates lost the balance that the tree builder had given
them.

The SRAM's lead is now part of what the tree builder aims at. Each SRAM clock
pin gets a clock latency of -110 ps before the build, and the builder builds
it as an early branch and removes the setting (``flow/cts.tcl``, and the
builder's option for it in ``tools/hooks.tcl``). Its timing corner is SS, and
on run 13's placement 90 ps gave a least lead of 40.5 ps at FF and 110 ps
gave 48.1 ps, so 110 ps was kept. The gate-splitting script is gone.

Hold buffers
------------

``make hold-table`` follows each hold buffer to the path it fixes
(``flow/hold_table.tcl``). On run 13 (``runs/hold_buffers_run13.txt``):

.. code-block:: text

   class         buffers  paths  skew_ps  need_ps delay_ps  chain_ps  slack_ps    bare_ps  bare>=0
   shift            2045   1508      1.2     32.6     16.2      22.0      29.4        7.4     1288
   flop_to_flop      145     99     15.6     34.3     14.6      23.0      38.9       15.9       91
   port              572    142        -     39.2     15.3      62.1      39.4      -22.7        3

   scan links               links  buffered   share  skew_ps  need_ps
   same leaf, same gate      6477         0    0.0%
   diff leaf, same gate      2591        75    2.9%
   diff leaf, diff gate      2990      1419   47.5%

The shift buffers were not caused by the early-arrival skew between the two
flops, which averaged 1.2 ps. They came from the 5% derates on the part of
the launch and capture clock paths that the two flops do not share. Where a
chain crossed from one clock gate's subtree to another, the paths split near
the root, and the derate on about 145 ps of unshared tree on each side asked
for 28 ps more than clock-to-``QN`` and the wire gave. Neighbours on one leaf
buffer needed nothing. The chains had been stitched by location before the
tree existed, so a third of the links crossed a leaf and a quarter a gate.

The chains are now stitched a second time at the clock stage, right after the
tree is built and before any repair (``flow/scan_stitch.tcl`` with
``scan_order leaf``). The leaf clusters of ``clk`` are cut into 15 bands of
about equal count from south to north, at the cluster boundary nearest an
equal share, and each chain runs east through the lower half of its band and
back west through the upper half, the flops of a cluster in the direction of
travel. Buffers that drove only the old scan inputs are removed, and the
``scan_in`` port buffers are kept. No chain ends on the first stage of a
synchronizer. Chains on ``clk`` now hold 732 to 758 flops (744 or 745
before), and ``make scan-shift`` passes on run 17's routed netlist.

No lockup element was added. Every chain stays on one clock, and the skew
between neighbours that cross a gate is now under 10 ps of early arrival, so
a buffer on the few such links costs less than a latch on every one.

The 606 port buffers are on ``in_data`` to the ingress registers. The
ingress budget lets the dwell buffer change ``in_data`` 0 ps after the mean
clock arrival at the registers, and these registers capture at about the
mean, so the hold time, the uncertainty and the derate on the capture clock
have to be met inside the block. They are needed (``bare_ps`` is -28.9 ps
without them) and stay.

Runs
----

* Run 15: the tree with the SRAM latencies alone, chains as before. Skew on
  ``clk`` fell to 12.6 ps at SS at the clock stage, but hold buffers rose to
  3,034, because the repair margin of 10 ps is met across every gate boundary
  of the old chains.
* Run 16: the same with the chains stitched again after the tree. 950 hold
  buffers.
* Run 17: run 16's scripts with the outline as a fixed setting, from an
  empty build folder. Its ``final.v`` and ``final.def`` are byte for byte
  those of run 16. Run 18 is the change order on run 17.

Run 17's global route left 8 gcells one track over capacity in the
whitener, against 3 in run 13, and the detailed router and its full rule
check then found 0 violations.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13
     - Run 17
   * - ``clk`` insertion delay at SS, ps (min, mean, max)
     - 286.9, 325.0, 370.4
     - 315.1, 320.8, 332.3
   * - ``clk`` skew at SS and FF, ps
     - 83.5, 39.7
     - 17.2, 13.8
   * - ``ring_clk`` skew at SS and FF, ps
     - 10.1, 9.0
     - 11.0, 9.0
   * - Least SRAM lead over a driving flop at FF, ps
     - 40.3 (bank 10)
     - 48.5 (bank 10)
   * - Hold buffers (shift, flop to flop, port)
     - 2,762 (2,045, 145, 572)
     - 950 (264, 80, 606)
   * - Standard cells, placed
     - 87,751
     - 85,615
   * - Cell area, um2
     - 12,867.4
     - 12,734.0
   * - Setup slack, func: SS, TT, FF, ps
     - +21.5, +223.3, +307.6
     - +28.1, +229.3, +311.9
   * - Hold slack, func: SS, TT, FF, ps
     - +25.8, +16.2, +10.0
     - +32.2, +17.7, +10.4
   * - Setup slack, shift: SS, TT, FF, ps
     - +594.6, +702.7, +761.6
     - +596.4, +703.9, +761.6
   * - Hold slack, shift: SS, TT, FF, ps
     - +25.8, +16.2, +10.0
     - +32.2, +17.7, +10.4
   * - Sign-off clock skew and port register skew on ``clk`` at SS, ps
     - 89.5, 29.8
     - 13.8, 9.0
   * - Largest clock slew at a register, TT, ps
     - 33.3
     - 25.4
   * - Static drop, VDD and VSS
     - 1.54%, 1.56%
     - 1.85%, 1.54%
   * - Power on the workload, TT (clock tree alone)
     - 126.2 mW (4.0 mW)
     - 127.0 mW (4.7 mW)
   * - Wire length
     - 516,497 um
     - 523,679 um

The clock, hold-buffer and cell figures are from ``make clock-report`` and
``make hold-table`` on the final databases, the others from the whole
``signoff run signoff/imphal_cfi.toml`` of each run, which both ended in
``SIGNOFF PASS``. Run 17's was made with ``--record`` and wrote the base rows
of ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1314 s
   PASS  clocks       16 of 16 items passed, 2342 s
   PASS  ir           2 of 2 items passed, 1724 s
   PASS  drc          3 of 3 items passed, 1993 s
   figures: ... power_mw=126.97 period_ns=0.9 setup_slack_ns=0.02806 hold_slack_ns=0.010429 ...
   SIGNOFF PASS imphal_cfi: 29 passed; not applicable: frozen, antenna, levels, faults, record

The worst setup path of the functional mode at SS is now in lane 1's sweep
(``u_sweep.extra[1]`` to ``u_sweep.add_kky[18]``, +28.1 ps), an adder behind
a register, where run 13's was a whitener product (+21.5 ps). Hold at FF is
met by the repair margin in both modes, and its worst path in both is a scan
link from ``u_integrator.count[7][1]`` to ``u_integrator.entry_tag[2][5]``
(+10.4 ps), between two integrator entries behind different clock gates.
Shift setup is bound by the ring's configuration words into the core
(+596.4 ps at SS).

The clock tree takes 0.7 mW more on the workload, since the builder now
balances every gated branch with buffers of its own. The worst ``VDD`` drop
moved to a leaf clock buffer near the middle of the south half
(``clkbuf_leaf_4_clk`` at 75.0, 44.0 um), 12.9 mV.

Skew on ``clk`` was 9.9 ps at SS on the clock stage's estimated wires, and
routing adds the rest. On run 17's extraction the group means lie between
318.2 ps (the spectral engine) and 325.0 ps (the whitener), within 7 ps. The
latest flops are the ingress registers in the north-west corner, whose
ungated leaves (``clkbuf_leaf_30_clk`` and ``clkbuf_leaf_31_clk``) are the
farthest from the root, at 332 ps. The earliest are on the spectral
engine's ``BUFx12`` leaves, at 315 ps.

Change order on run 17
----------------------

Run 18 is ``make eco`` on run 17, from an empty ``build/imphal_cfi_eco``. It
moved the 139 egress pins by 833 M5 tracks (39.984 um) and touched no
standard cell. ``make eco-check`` passed (budgets of 450 and 495 ps on every
port, 0.000% of the cells touched), ``make eco-check-selftest`` saw it fail on
its four damaged inputs, and the equivalence checker proved ``eco.v`` equal
to the RTL (``tools/eco_equivalence.txt``). The whole ``signoff run
signoff/imphal_cfi_eco.toml`` with ``--record`` ended in ``SIGNOFF PASS``:

.. code-block:: text

   pass output_setup/func/SS: 0.072615 ns (at least 0), u_egress.out_tag[6]$_DFFE_PP_/QN to out_tag[6]
   frozen: ports, logic, clock_tree, placement, pins, pin_order, outline: 0 changes
   goals: die_area_um2 30184 (30180 to 30190), eco_touched_pct 0 (at most 2)
   SIGNOFF PASS imphal_cfi_eco: 30 passed; not applicable: antenna, levels, faults, record

Every other figure of run 18 equals run 17's to the digits above, with the
egress wires 5,896 um longer (529,575 um).

Later, with release 1.2, the change-order check came to time one corner a
session and to compare pins and SRAMs as well, and the floorplan check came
to run on change orders (``runs/13_grade_eco.rst``). On run 18, rebuilt byte
for byte with those scripts, ``make eco-check`` reads the worst egress
setup at SS as +31.5 ps (``out_tag[6]``) and the worst port hold at FF as
+25.6 ps (``in_tag[3]``), against +44.6 and +24.9 ps in the table that
``eco/eco.tcl`` writes with both corners loaded (``reports/eco_ports.tsv``),
and finds the 139 egress pins 833 tracks east in order and the 20
SRAMs and every other pin in place. ``make eco-floorplan`` passes 14 of 14
with the egress group 21.08 um from the north-east corner, against the
change order's 10 um bound, and its selftest fails the group moved on to
5 um from the corner.

Not checked
-----------

The DRC deck ran on 65 of the die's 325 windows in each run.
``runs/10_release.rst`` gives the further draws on the release layout. SRAM
timing, their share of the power, the drop and the SRAM clock leads rest on
the SRAMs' typical-only views and are estimates.
