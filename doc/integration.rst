Integration notes
=================

Imphal-CFI is one slice of the clutter-filter integrator, and the chip holds
16 of them. Each slice takes tiles on its north edge from the dwell-buffer
neighbour, returns one result beat per range gate on the same edge, and hangs
on a byte-wide register ring that runs through all slices on its own clock.
The block is laid out flat in ASAP7 as ``imphal_cfi`` and is delivered in two
revisions. The base revision is run 25 in ``runs/runs.csv``. The change-order
revision is run 26, which is run 25 with the egress pins moved east and larger
port delays (``doc/eco.rst``). Both passed sign-off at their own budgets, and
every figure below names the run that gave it.

Hand-off views
--------------

Make writes every view of a revision from its routed database and the
extraction stored with it. The timing views are written one corner per
session, because with several corners loaded the fast model gets the slow
corner's clock-to-output. They are written from the functional constraints
with ``set_driving_cell`` taken out, since the driving cell of the clock port
would otherwise be counted into every arc of the model.

.. list-table::
   :header-rows: 1

   * - View
     - Base revision (run 25)
     - Change-order revision (run 26)
   * - GDS
     - ``build/imphal_cfi/final.gds``
     - ``build/imphal_cfi_eco/eco.gds``
   * - LEF abstract
     - ``views/base/imphal_cfi.lef``
     - ``views/eco/imphal_cfi.lef``
   * - Liberty, one file per corner
     - ``views/base/imphal_cfi_{ff,tt,ss}.lib``
     - ``views/eco/imphal_cfi_{ff,tt,ss}.lib``
   * - SDC, functional mode
     - ``views/base/imphal_cfi.sdc``
     - ``views/eco/imphal_cfi.sdc``
   * - Netlist, without taps, fill and decaps
     - ``build/imphal_cfi/views/imphal_cfi.v``
     - ``build/imphal_cfi_eco/views/imphal_cfi.v``
   * - SPEF, one extraction for every corner
     - ``build/imphal_cfi/views/imphal_cfi.spef``
     - ``build/imphal_cfi_eco/views/imphal_cfi.spef``
   * - Made by
     - ``make views``
     - ``make eco-views``
   * - Database and constraints
     - ``build/imphal_cfi/final.odb``, ``constraints/func.sdc``
     - ``build/imphal_cfi_eco/eco.odb``, ``constraints/eco/func.sdc``

The small text views (LEF, Liberty and SDC) are committed under ``views/`` so
that the chip team can take them from the repository. They are generated
files and are never edited by hand. ``make commit-views`` and ``make
eco-commit-views`` copy them from the build. The ``rebuilt`` check of every
sign-off configuration fails when a committed copy differs from the one just
built, so after a new layout both copy targets must run before its sign-off
run. The GDS, the netlist and the SPEF are too large to commit and are taken
from the build.

The Liberty corners are those of the ASAP7 cell libraries:

.. list-table::
   :header-rows: 1

   * - File
     - Supply
     - Temperature
   * - ``imphal_cfi_ss.lib``
     - 0.63 V
     - 100 C
   * - ``imphal_cfi_tt.lib``
     - 0.70 V
     - 25 C
   * - ``imphal_cfi_ff.lib``
     - 0.77 V
     - 0 C

The views carry no date, path or tool banner, so they are byte-reproducible.
Two runs of the view sessions on run 13's database gave identical files, and
so did two on run 17's. A
new layout of either revision only needs ``make views eco-views`` and the two
copy targets, which read whatever database the build holds.

The scan ports need care at the top. The models keep a timing arc to each
``scan_out`` pin, although the block's functional constraints cut the scan
ports, because exceptions given with ``-to`` are not carried into the model.
The top should therefore cut ``scan_in`` and ``scan_out`` in its functional
mode, as the block does. ``scan_en`` is held at 0 in the models and has no
arcs.

Outline and pins
----------------

The die is 245.70 x 122.85 um (30,184 um2) with its origin at the south-west
corner and its long side north. It is the same in both revisions and has been
fixed since the RTL freeze. Signal pins sit on the north and west edges only,
each 0.024 um wide and reaching 0.084 um into the die. The east and south
edges have no signal pins.

North edge, pins on M5, listed west to east, with the x of each pin's centre
(from the LEF of each run):

.. list-table::
   :header-rows: 1

   * - Group, in order
     - Run
     - First pin, um
     - Last pin, um
     - Pitch, um
   * - ``in_data[0..127]``, ``in_tag[0..7]``, ``in_last``, ``in_valid``,
       ``in_ready``
     - 25 and 26
     - 9.996
     - 89.484
     - 0.576
   * - ``out_data[0..127]``, ``out_tag[0..7]``, ``out_last``, ``out_valid``,
       ``out_ready``
     - 25
     - 125.004
     - 184.620
     - 0.432
   * - the same egress group
     - 26
     - 164.988
     - 224.604
     - 0.432

West edge, pins on M4, listed south to north, with the y of each pin's centre
(run 25, the same in run 26). Within each range the pins follow one another
at 2.112 or 2.160 um, the nearest M4 tracks to an even spread.

.. list-table::
   :header-rows: 1

   * - Pins, in order
     - y, um
   * - ``scan_in[0]``, ``scan_out[0]``, up to ``scan_in[7]``, ``scan_out[7]``
     - 3.228 to 35.580
   * - ``clk``, ``rst_n``, ``scan_en``, ``ring_clk``, ``ring_rst_n``
     - 37.740 to 46.332
   * - ``ring_in_frame``, ``ring_in_data[0..7]``
     - 48.492 to 65.724
   * - ``ring_out_data[0..7]``, ``ring_out_frame``
     - 67.884 to 85.116
   * - ``scan_in[8]``, ``scan_out[8]``, up to ``scan_in[15]``, ``scan_out[15]``
     - 87.276 to 119.628

Change-order move
~~~~~~~~~~~~~~~~~

The change order asks for the egress group to move 40 um east. M5 tracks start
at x = 0.012 um with a pitch of 0.048 um, and 40 um is 833.3 tracks, so a move
of exactly 40 um would take every egress pin off its track. The script moves
each pin by 833 tracks instead, which is 39.984 um, keeping the layer, the
pin size, the 0.432 um pitch and the order. The group then ends 21.1 um from
the north-east corner (run 26).

The neighbour has to move its matching pins by the same 39.984 um. A move of
40.000 um on its side would leave every pair 16 nm apart, a third of a track,
and the top's wires would need a jog at each of the 139 pins.

Layers and keep-outs
--------------------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use inside the block
   * - M1
     - cell pins and supply rails, no signal wire
   * - M2
     - signal routing, supply rails
   * - M3
     - signal routing
   * - M4
     - signal routing, clocks, west pins
   * - M5
     - signal routing, clocks, north pins, supply straps
   * - M6, M7
     - signal routing, clocks, supply straps
   * - M8
     - supply straps only
   * - M9
     - supply straps only, which are the block's supply pins

Sign-off found no net above M7 (run 25). The LEF abstract obstructs every
layer from M1 to M9 over the whole outline, pins excepted, so nothing of the
chip routes over the block. The top reaches each pin from outside the edge,
on the pin's own layer.

Standard cells and SRAMs stay inside the core, which is inset 1.08 um from
every die edge (``floorplan(core_margin)`` in ``flow/settings.tcl``), and
every SRAM keeps a halo of 1.08 um to the rows. The M9 straps stop at least
0.82 um short of the north and south edges. The north edge east of the egress
group was left free for the change order's move, and the pin script keeps at
least 10 um between the moved group and the north-east corner
(``pins(corner_clearance)``).

Supply
------

The block's ``VDD`` and ``VSS`` pins are its M9 straps: 45 straps a net, each
1.6 um wide, at a pitch of 5.4 um per net, running north to south from y =
1.071 um to 121.779 um (``VDD``) or 122.03 um (``VSS``). The first ``VSS``
strap starts at x = 1.63 um and the first ``VDD`` strap at x = 4.33 um. The
power grid below them is derived in ``doc/specification.rst``.

The drop figures assume that the chip is flip-chip mounted with micro-bumps on
a 40.95 um grid, six by three over each slice, with ``VDD`` and ``VSS``
alternating in a checkerboard. Each bump lands on a 16 um pad that connects to
the M9 straps of its own net lying wholly under it. Counted from the block's
origin, the bump centres lie at x = 20.475 + 40.95 i and y = 20.475 + 40.95 j
(i = 0 to 5, j = 0 to 2), with ``VDD`` where i + j is even and ``VSS`` where
it is odd. For example, the south-west bump at (20.475, 20.475) um is ``VDD``
and its east neighbour at (61.425, 20.475) um is ``VSS``. Sign-off feeds each
rail at 75 points where those pads meet the straps (``[power]`` in
``signoff/imphal_cfi.toml``, ``runs/04_power_grid.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 25
     - Run 26
   * - Static drop, ``VDD`` (limit 3%)
     - 1.54% (10.8 mV)
     - 1.54% (10.8 mV)
   * - Static drop, ``VSS`` (limit 3%)
     - 1.51% (10.6 mV)
     - 1.51% (10.6 mV)

The chip's bump map must put a bump of the right net at each of those 18
places, with the slice's origin on the grid as above. If the chip's bumps lie
elsewhere or the nets are swapped, these figures no longer hold, and sign-off
has to be run again with the chip's bump positions as the power sources. The
drop in the bumps, the package and the chip's wiring above M9 comes on top of
the block's own, since the two add.

Clocks
------

``clk`` runs the datapath at 900 ps, or 833 ps in the 1.2 GHz grade, and
``ring_clk`` the ring at 10 ns. The two are asynchronous to each other. Both
enter on the west edge and each drives its own tree inside the block. The
clock report (``make clock-report``) gives the early arrival at every flop's
clock pin on extracted wires, and sign-off gives the mean arrival that the
port budgets count from.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Flops
     - Insertion delay at the flops, ps (min, mean, max)
     - Skew, ps
     - Mean arrival for the port budgets, ps
   * - ``clk``
     - SS
     - 11,168
     - 312.2, 320.9, 335.9
     - 23.7
     - 344.7
   * - ``clk``
     - TT
     - 11,168
     - not reported
     - not reported
     - 255.5
   * - ``clk``
     - FF
     - 11,168
     - 182.1, 190.2, 202.3
     - 20.2
     - 204.1
   * - ``ring_clk``
     - SS
     - 906
     - 250.4, 254.0, 257.8
     - 7.4
     - 271.3
   * - ``ring_clk``
     - TT
     - 906
     - not reported
     - not reported
     - 202.4
   * - ``ring_clk``
     - FF
     - 906
     - 150.8, 152.6, 156.4
     - 5.6
     - 162.8

All figures are from run 25. The change order froze the clock tree, and
run 26's sign-off gave the same mean arrivals within 0.1 ps.

Every port delay in the block's constraints counts from the mean clock
arrival at the registers, not from the clock pin (``constraints/func.sdc``,
``doc/constraints.rst``). Once the tree is built, the constraints refer each
budget to the register whose arrival lies nearest the mean, and the SDC among
the views names that register. For example, the 360 ps that the dwell buffer
may take on ``in_data`` in the base revision are counted from the clock edge
as it reaches that register, which is the mean arrival of the table above
after the edge at the ``clk`` pin.

The top therefore balances its own registers on the ingress and egress paths
against that mean arrival. It can take the block's ``clk`` pin as a sink whose
insertion delay is the mean arrival of the table above, at each corner. For
the 1.2 GHz grade it takes that figure from the grade's sign-off run. The
Liberty models give the spread of arrivals inside the block as the minimum and
maximum clock tree paths of ``clk`` (230.2 and 354.6 ps at SS and the fastest
input transition, run 25). The shortest paths are those to the SRAM clock
pins, which the tree clocks ahead of the flops. The block keeps its own port
registers within 45 ps of the mean, and did so within 11.3 ps at SS in run 25.
The ring ports have 4.5 ns of each 10 ns period, so ``ring_clk`` needs no
balancing beyond hold.

.. list-table:: Port budgets
   :header-rows: 1

   * - Ports
     - Base revision
     - Change-order revision
   * - ``in_valid``, ``in_data``, ``in_tag``, ``in_last`` (input delay)
     - 360 ps
     - 450 ps
   * - ``out_valid``, ``out_data``, ``out_tag``, ``out_last`` (output delay)
     - 360 ps
     - 495 ps
   * - ``in_ready`` (output), ``out_ready`` (input)
     - 360 ps
     - 360 ps
   * - ring ports
     - 4.5 ns
     - 4.5 ns

Every port also has a minimum delay of 0, so the neighbour may launch on the
clock edge. The worst egress output setup slack at SS was +261.3 ps in run 25
and +91.0 ps in run 26 (``out_data[3]``).

Resets and start-up
-------------------

Both reset pins are asynchronous and active low, and each is synchronized
inside the block in its own clock domain. The chip must therefore keep both
clocks running while a reset pin is low, and hold each pin low for at least
three cycles of its own clock. ``doc/interface.rst`` gives how many edges each
reset takes to act and to end.

At power-up the chip asserts ``rst_n`` and ``ring_rst_n`` together, and may
release them in either order. The core holds its reset 64 cycles longer than
its synchronizer, which covers the four ``ring_clk`` edges that the ring needs
to return its registers to their defaults. When the core reset ends, the ring
reloads the core's settings by itself, and ``in_ready`` rises within about 10
``ring_clk`` cycles. A slice therefore takes tiles with the default settings
(identity whitening, full window, power shift 27, ``LANE`` = ``0x10100402``)
without any action from the host. To start with other settings, the host
writes the configuration registers and then ``COMMIT``.

A core reset alone drops every tile in flight and leaves the ring running.
A ring reset alone returns the ring registers to their defaults while the core
keeps running on its last settings. The outcome of a reset in each phase of a
commit is tabulated in ``doc/interface.rst``.

Register ring
~~~~~~~~~~~~~

The ring is a daisy chain. The host drives ``ring_in_*`` of the first slice,
and ``ring_out_*`` of each slice drives ``ring_in_*`` of the next. Every
slice passes each byte through one output register, so it adds exactly one
``ring_clk`` cycle. A frame is 7 bytes, and its first byte is a hop count
that each slice decrements. The host reaches the *k*-th slice of the chain
with hop count *k*. The order in which the chip wires the slices is thus the
addressing, and the host software must know it.

For example, a host that sets the power shift of the fifth slice to 27 sends
``05 02 03 1B 00 00 00``. The fifth slice performs the write and sends on
``00 82 03 1B 00 00 00``, which passes the remaining slices unchanged. In a
chain of 16 slices each byte leaves the last slice 16 ``ring_clk`` cycles
after it entered the first.

Scan
----

Every flop is a scan flop, and the flops form 16 chains. Chains 0 to 14 are
clocked by ``clk`` and chain 15 by ``ring_clk``, so no chain changes clock and
none needs a lockup latch. The chains are stitched after the clock tree is
built, leaf cluster by leaf cluster, so their lengths differ a little. The
scan flop (``SDFH``) has only an inverted output, so every flop inverts the
bit it passes on, and a chain of odd length delivers its input inverted.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
     - ``scan_out`` against ``scan_in``
   * - 3, 9, 14
     - ``clk``
     - 742, 726, 732
     - true
   * - 0, 1, 2, 4, 5, 6, 7, 8, 10, 11, 12, 13
     - ``clk``
     - 747, 741, 743, 753, 745, 751, 739, 747, 753, 737, 761, 751
     - inverted
   * - 15
     - ``ring_clk``
     - 906
     - true

These are run 25's chains (``build/imphal_cfi/reports/scan_chains.txt``),
12,074 flops in all, and the change order kept them. The order of the flops
in each chain is in ``build/imphal_cfi/scan_chains.tsv`` (chain, clock,
position, instance), which pattern generation needs.

During shift the tester holds ``scan_en`` at 1, which selects every scan
input and opens every clock gate, and holds ``rst_n`` and ``ring_rst_n``
high. It drives ``scan_in[15:0]``, pulses ``clk`` and ``ring_clk`` at 10 ns,
and reads ``scan_out[15:0]``. The shift mode (``constraints/shift.sdc``)
gives every port 4.5 ns of the 10 ns period and a minimum delay of 0. In
run 25, sign-off found a shift setup slack of +629.4 ps at SS and a hold
slack of +10.4 ps at FF. In functional mode ``scan_en`` must be 0.

``make scan-shift`` shifts a stream through every chain of the routed netlist
and checks each length and polarity (``doc/verification_scan.rst``). Capture
has not been simulated, and no test patterns or fault coverage exist yet.

Power
-----

Sign-off measured the power on the testbench's sustained workload run
(29.6 us of traffic), at the TT corner in functional mode. The activity comes
from a simulation without cell delays, so glitch power is left out.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 25
     - Run 26
   * - Total power on the workload
     - 128.1 mW
     - 128.1 mW
   * - SRAMs
     - 105.4 mW
     - 105.4 mW
   * - Flops
     - 9.9 mW
     - 9.9 mW
   * - Logic
     - 7.1 mW
     - 7.1 mW
   * - Clock tree
     - 5.7 mW
     - 5.7 mW

The SRAM figure is each SRAM's Liberty power, about 3 mW, plus the power that
the specification assumes at full rate: 2.5 mW for each 256x32 bank and 1 mW
for each other SRAM (``[power]`` in ``signoff/imphal_cfi.limits.toml``). At
0.7 V the total is about 180 mA on each rail.

Every SRAM has a typical-only Liberty view (0.7 V, 25 C), which the SS and FF
sessions use as well. So these rest on a typical-only model and are
estimates: the SRAMs' share of power, and with it the total and the static
drop above, every slack through an SRAM (derated by 10% in place of 5%), and
the SRAMs' clock lead over their driving flops.

Not checked
-----------

The views were checked only against the build, by the ``rebuilt`` check of
both sign-off configurations. No chip-level flow has read them, and no flat
timing of a top with them has been run. The DRC deck ran on 65 of the die's
325 windows in each sign-off run.

1.2 GHz speed grade
-------------------

The 1.2 GHz grade is the base revision with ``clk`` at 833 ps in place of
900 ps. It has the same RTL, outline, pins, power grid and port budgets as
the base, but it is synthesized, placed and routed again at 833 ps, so the
netlist, the clock tree and the timing models differ. Its routed database is
run 27, and that of the base is run 25. ``make grade-build`` builds it in
``build/imphal_cfi_1200``, which holds its GDS (``final.gds``), netlist and
SPEF (``views/imphal_cfi.v`` and ``views/imphal_cfi.spef``). ``make
grade-commit-views`` copies its LEF, SDC and Liberty files to ``views/1200``,
and the ``rebuilt`` check of ``signoff/imphal_cfi_1200.toml`` holds them to
the build. Every figure in this section compares ``views/1200`` (run 27) with
``views/base`` (run 25), unless it names another file of the two builds.

Outline and pins
~~~~~~~~~~~~~~~~

The two LEF abstracts are identical byte for byte, so the outline, pins,
layers, keep-outs and supply pins described above hold for the grade
unchanged. A diff prints nothing:

.. code-block:: text

   $ diff views/base/imphal_cfi.lef views/1200/imphal_cfi.lef
   $ echo $?
   0

Constraints
~~~~~~~~~~~

Apart from the reference registers, the grade's SDC differs from the base's
in four lines. The clock period is one of them, and the other three are the
``set_max_delay`` bounds on the clock-domain crossings and on the two reset
pins, which are one core period each.

.. list-table::
   :header-rows: 1

   * - Constraint
     - Run 25
     - Run 27
   * - Period of ``clk``
     - 900 ps
     - 833 ps
   * - ``set_max_delay -ignore_clock_latency`` from ``clk`` to ``ring_clk``,
       from ``ring_clk`` to ``clk``, and from ``rst_n`` and ``ring_rst_n``
     - 900 ps
     - 833 ps
   * - Reference register of the port delays on ``clk`` (586 lines)
     - ``gen_lane[0].u_lane.u_fit.count[0]$_DFFE_PP_``
     - ``u_spectral.u_fft.u_line2.word[0][32]$_DFF_P_``
   * - Reference register of the port delays on ``ring_clk`` (38 lines)
     - ``u_ring.coef[5].value[10]$_DFF_P_``
     - ``u_ring.window[8].value[0]$_DFF_P_``
   * - Ingress and egress delays, ring port delays
     - 360 ps, 4.5 ns, minimum 0
     - the same
   * - Clock uncertainty
     - 27 ps setup, 8 ps hold
     - the same

The reference register is the one whose clock arrival lies nearest the mean,
so it changes with every new tree. The dwell-buffer neighbour keeps its
360 ps in the grade, and the 67 ps that the shorter period takes come out of
the block's own share of each ingress and egress cycle, which drops from
540 ps to 473 ps.

Timing models
~~~~~~~~~~~~~

Both sets of Liberty files have the same 333 pins and 634 arcs, and only the
values differ. We read every arc at 20 ps transition on the clock pin and on
the data pin, with 4 fF on each output beyond its own pin capacitance, which
is the load of the block's constraints. Each figure is the larger of rise and
fall, or the smaller for the early clock-to-output arc (the group with an
``sdf_cond``). In a group of pins the first figure is the worst, which is the
largest over the pins or the smallest for an early arc, and the second is
the median. Every arc counts from the edge at the ``clk`` or ``ring_clk``
pin and so includes the block's clock tree, which is why most setup figures
are negative.

.. list-table::
   :header-rows: 1

   * - Pins and arc, ps unless marked
     - SS, run 25
     - SS, run 27
     - TT, run 25
     - TT, run 27
     - FF, run 25
     - FF, run 27
   * - ``in_data``, ``in_tag``, ``in_last``, ``in_valid`` (138 pins), setup
     - 7.0 / -116.8
     - -37.6 / -129.5
     - -16.4 / -106.3
     - -53.3 / -122.4
     - -27.7 / -96.3
     - -56.8 / -110.5
   * - the same, hold
     - 246.1 / 215.7
     - 272.2 / 240.6
     - 193.4 / 172.1
     - 216.2 / 195.3
     - 161.0 / 146.8
     - 182.6 / 169.3
   * - the same, capacitance, fF
     - 1.02 / 0.63
     - 0.93 / 0.64
     - 1.05 / 0.65
     - 0.96 / 0.67
     - 1.09 / 0.70
     - 1.00 / 0.71
   * - ``in_ready``, clock to output, late
     - 580.0
     - 664.2
     - 414.2
     - 477.2
     - 319.6
     - 370.0
   * - ``in_ready``, clock to output, early
     - 547.7
     - 634.9
     - 397.0
     - 460.0
     - 309.3
     - 358.6
   * - ``out_data``, ``out_tag``, ``out_last``, ``out_valid`` (138 pins),
       clock to output, late
     - 596.8 / 537.3
     - 644.9 / 589.1
     - 421.7 / 382.9
     - 456.8 / 423.4
     - 322.6 / 295.4
     - 351.1 / 328.6
   * - the same, clock to output, early
     - 474.4 / 503.9
     - 542.6 / 559.8
     - 344.8 / 365.6
     - 396.1 / 407.2
     - 269.7 / 284.5
     - 309.6 / 317.7
   * - ``out_ready``, setup
     - -91.7
     - -156.8
     - -86.7
     - -136.8
     - -78.2
     - -119.9
   * - ``out_ready``, hold
     - 222.3
     - 289.4
     - 178.8
     - 229.9
     - 149.8
     - 190.4
   * - ``out_ready``, capacitance, fF
     - 0.62
     - 0.61
     - 0.65
     - 0.64
     - 0.69
     - 0.68
   * - ``ring_in_data``, ``ring_in_frame`` (9 pins), setup
     - 435.6 / 360.1
     - 453.9 / 301.2
     - 279.6 / 223.7
     - 282.3 / 184.4
     - 196.3 / 152.7
     - 188.5 / 120.3
   * - the same, hold
     - 185.7 / 147.8
     - 189.4 / 170.9
     - 140.5 / 120.7
     - 141.4 / 131.8
     - 114.1 / 98.8
     - 115.6 / 108.1
   * - the same, capacitance, fF
     - 14.07 / 10.17
     - 20.37 / 15.19
     - 14.11 / 10.22
     - 20.41 / 15.23
     - 14.18 / 10.28
     - 20.48 / 15.29
   * - ``ring_out_data``, ``ring_out_frame`` (9 pins), clock to output,
       late
     - 635.8 / 593.0
     - 670.5 / 543.5
     - 447.2 / 428.5
     - 468.2 / 386.0
     - 340.7 / 330.0
     - 354.9 / 300.9
   * - the same, clock to output, early
     - 489.5 / 572.9
     - 509.9 / 528.5
     - 355.9 / 414.3
     - 364.7 / 376.3
     - 277.7 / 319.9
     - 280.3 / 292.3
   * - ``ring_rst_n``, setup
     - -169.2
     - -164.2
     - -134.3
     - -132.2
     - -112.9
     - -111.0
   * - ``scan_out`` (16 pins), clock to output, late
     - 589.4 / 542.5
     - 849.7 / 593.0
     - 423.0 / 389.9
     - 607.2 / 430.1
     - 328.9 / 302.5
     - 466.3 / 335.6
   * - the same, clock to output, early
     - 474.5 / 523.0
     - 437.9 / 574.1
     - 341.1 / 376.9
     - 318.3 / 417.4
     - 263.7 / 293.4
     - 248.6 / 326.5
   * - ``scan_in`` (16 pins), capacitance, fF
     - 0.68 / 0.60
     - 3.25 / 0.60
     - 0.72 / 0.63
     - 3.28 / 0.63
     - 0.79 / 0.67
     - 3.32 / 0.67
   * - ``scan_en``, capacitance, fF
     - 0.71
     - 0.71
     - 0.76
     - 0.75
     - 0.83
     - 0.82

.. list-table::
   :header-rows: 1

   * - Pin and arc, ps unless marked
     - SS, run 25
     - SS, run 27
     - TT, run 25
     - TT, run 27
     - FF, run 25
     - FF, run 27
   * - ``clk``, minimum period
     - 881.6
     - 824.5
     - 694.8
     - 640.0
     - 602.6
     - 564.2
   * - ``clk``, minimum pulse width
     - 137.8
     - 153.3
     - 90.4
     - 98.3
     - 68.8
     - 69.5
   * - ``clk``, shortest clock tree path
     - 236.0
     - 293.5
     - 177.5
     - 218.6
     - 142.5
     - 174.8
   * - ``clk``, longest clock tree path
     - 395.0
     - 467.0
     - 288.5
     - 336.6
     - 228.8
     - 264.7
   * - ``clk``, capacitance, fF
     - 1.30
     - 3.51
     - 1.39
     - 3.60
     - 1.53
     - 3.74
   * - ``rst_n``, setup to ``clk``
     - -243.8
     - -283.3
     - -188.7
     - -220.3
     - -155.2
     - -180.3
   * - ``ring_clk``, minimum period
     - 1490.8
     - 1298.1
     - 1002.8
     - 874.0
     - 731.7
     - 637.2
   * - ``ring_clk``, minimum pulse width
     - 125.4
     - 121.1
     - 79.4
     - 78.9
     - 57.4
     - 56.2
   * - ``ring_clk``, shortest clock tree path
     - 261.3
     - 257.4
     - 197.9
     - 194.2
     - 159.8
     - 156.7
   * - ``ring_clk``, longest clock tree path
     - 305.3
     - 301.2
     - 222.9
     - 220.0
     - 177.0
     - 175.1
   * - ``ring_clk``, capacitance, fF
     - 1.96
     - 1.53
     - 2.05
     - 1.62
     - 2.19
     - 1.76

The grade's ``clk`` tree is longer, so most arcs on ``clk`` move by about the
change in insertion delay. At SS the worst ingress hold figure rises by
26.1 ps to 272.2 ps, and the worst egress clock-to-output rises by 48.2 ps to
644.9 ps. The model's minimum period of ``clk`` at SS is 824.5 ps, which
leaves 8.5 ps under the grade's 833 ps, against 18.4 ps under 900 ps in the
base. The ``clk`` pin loads its driver with 3.51 fF in place of 1.30 fF at
SS, and ``scan_in[2]`` with 3.25 fF. The grade's ``ring_clk`` tree is a little
shorter than the base's, and its pin loads the driver with 1.53 fF in place
of 1.96 fF.

Clock tree
~~~~~~~~~~

The clock figures under Clocks above are run 25's. ``make clock-report`` on
the two builds (``reports/clock_ss.txt`` and ``reports/clock_ff.txt``) gives
the early arrivals at the flops on extracted wires:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Run 25, ps (min, mean, max)
     - Run 25 skew, ps
     - Run 27, ps (min, mean, max)
     - Run 27 skew, ps
   * - ``clk``
     - SS
     - 312.2, 320.9, 335.9
     - 23.7
     - 381.1, 387.5, 398.3
     - 17.2
   * - ``clk``
     - FF
     - 182.1, 190.2, 202.3
     - 20.2
     - 222.9, 228.8, 238.2
     - 15.3
   * - ``ring_clk``
     - SS
     - 250.4, 254.0, 257.8
     - 7.4
     - 245.6, 249.0, 255.4
     - 9.9
   * - ``ring_clk``
     - FF
     - 150.8, 152.6, 156.4
     - 5.6
     - 147.3, 149.7, 153.6
     - 6.3

The mean arrival on ``clk`` is 66.6 ps later at SS and 38.6 ps later at FF
than in the base, and that on ``ring_clk`` 5.0 ps and 2.9 ps earlier. The top
must balance its registers on the ingress and egress paths against the grade's
arrival, not the base's. The mean arrival that the port budgets count from,
from the grade's sign-off run (``signoff/imphal_cfi_1200.toml``), is 414.2 ps
at SS, 306.5 ps at TT and 244.8 ps at FF on ``clk``, and 266.4, 198.9 and
160.1 ps on ``ring_clk``. The grade keeps its port registers within 7.8 ps of
the mean at SS.

Scan
~~~~

The scan chains of the grade are stitched after its clock tree is built, as
in the base, so they follow the new leaf clusters. They are still 16 chains
of 12,074 flops, with chain 15 on ``ring_clk``, but their lengths differ from
run 25's and with them the polarity of several chains. Run 27's chains
(``build/imphal_cfi_1200/reports/scan_chains.txt``) are:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
     - ``scan_out`` against ``scan_in``
   * - 0, 3, 4, 8, 9, 12, 13
     - ``clk``
     - 750, 752, 750, 744, 748, 740, 756
     - true
   * - 1, 2, 5, 6, 7, 10, 11, 14
     - ``clk``
     - 735, 741, 739, 749, 741, 749, 739, 735
     - inverted
   * - 15
     - ``ring_clk``
     - 906
     - true

Pattern generation for the grade needs the flop order in
``build/imphal_cfi_1200/scan_chains.tsv``, not that of the base. ``make
grade-scan-shift`` shifted a stream through every chain of run 27's routed
netlist and found these lengths and polarities.

Cells
~~~~~

``scripts/slvt_share.py`` on ``checks/final.v`` of each build counts the
standard cells without macros and physical cells:

.. list-table::
   :header-rows: 1

   * - Cells
     - Run 25
     - Run 27
   * - All
     - 87,230
     - 92,277
   * - RVT
     - 47,895 (54.9%)
     - 40,102 (43.5%)
   * - LVT
     - 39,335 (45.1%)
     - 52,175 (56.5%)
   * - SLVT
     - 0 (0.0%)
     - 0 (0.0%)

Neither build uses SLVT cells, so both are well inside the limit of 25%.

Power
~~~~~

The power figures under Power above are those of runs 25 and 26. Run 27's
sign-off run measured 138.5 mW on the workload at 833 ps, of which the SRAMs
take 113.6 mW, and a static drop of 1.67% (11.7 mV) on ``VDD`` and 1.63%
(11.4 mV) on ``VSS``.

Not checked in the grade
~~~~~~~~~~~~~~~~~~~~~~~~

No chip-level flow has read the grade's views, and no flat timing of a top
with them has been run. Its models are written with the same typical-only
SRAM views as the base's, so any arc through an SRAM is an estimate.

Change order on the 1.2 GHz grade
---------------------------------

The neighbour's new floorplan applies to the whole slot, so the 1.2 GHz grade
gets the same change order as the base revision. Run 28 is the base's
change-order script, with what the grade needs added, applied to run 27's
routed database. It moves the egress group 39.984 um east in the same order,
raises the ingress input delay to 450 ps and the egress output delay to
495 ps, and leaves the clock tree as it was. ``make grade-eco-build`` builds
it in ``build/imphal_cfi_1200_eco``, which holds its GDS (``eco.gds``),
netlist and SPEF (``views/imphal_cfi.v`` and ``views/imphal_cfi.spef``).
``make grade-eco-commit-views`` copies its LEF, SDC and Liberty files to
``views/1200_eco``, and the ``rebuilt`` check of
``signoff/imphal_cfi_1200_eco.toml`` holds them to the build. Every figure in
this section compares ``views/1200_eco`` (run 28) with ``views/1200``
(run 27), unless it names another file of the two builds.

Outline and pins
~~~~~~~~~~~~~~~~

The two LEF abstracts differ in 139 lines, one for each pin of the egress
group (``out_data[0..127]``, ``out_tag[0..7]``, ``out_last``, ``out_valid``
and ``out_ready``). Every one of these pins moves by 833 M5 tracks and keeps
its layer, size, y and place in the order. The outline, the other 196 pins
(``VDD`` and ``VSS`` included) and the 13 obstruction rectangles are
unchanged. Run 28's abstract is identical byte for byte to that of the base
change order, so the pin tables under Outline and pins and the notes under
Change-order move hold for the grade, with run 27 in place of run 25 and run 28
in place of run 26.

.. code-block:: text

   $ diff views/1200/imphal_cfi.lef views/1200_eco/imphal_cfi.lef | head -4
   1137c1137
   <         RECT  124.992 122.766 125.016 122.85 ;
   ---
   >         RECT  164.976 122.766 165 122.85 ;
   $ diff views/1200/imphal_cfi.lef views/1200_eco/imphal_cfi.lef | grep -c '^>'
   139
   $ cmp views/eco/imphal_cfi.lef views/1200_eco/imphal_cfi.lef
   $ echo $?
   0

.. list-table::
   :header-rows: 1

   * - Egress group, M5, 0.432 um pitch
     - Run 27
     - Run 28
   * - Centre of ``out_data[0]``, the first pin
     - 125.004 um
     - 164.988 um
   * - Centre of ``out_ready``, the last pin
     - 184.620 um
     - 224.604 um
   * - Extent of the group
     - 124.992 to 184.632 um
     - 164.976 to 224.616 um
   * - Free edge east of the group
     - 61.068 um
     - 21.084 um

The output buffers of the egress ports did not move, so each egress net now
runs about 40 um along the north edge from its buffer to its pin. The models
count that wire as part of the pin (see Timing models below).

Constraints
~~~~~~~~~~~

The two SDC files differ in 276 lines, which are the maximum delays of the
138 ingress and 138 egress data ports. The reference registers are the same
in both, because the clock tree is frozen. The clock reports of the two
builds (``reports/clock_ss.txt`` and ``reports/clock_ff.txt`` of run 27,
``reports/clock_eco_ss.txt`` and ``reports/clock_eco_ff.txt`` of run 28) are
identical apart from the stage named in their first line, so the top balances
its registers against the same mean arrival as for run 27.

.. list-table::
   :header-rows: 1

   * - Constraint
     - Run 27
     - Run 28
   * - Maximum input delay of ``in_data``, ``in_tag``, ``in_last``,
       ``in_valid`` (138 lines)
     - 360 ps
     - 450 ps
   * - Maximum output delay of ``out_data``, ``out_tag``, ``out_last``,
       ``out_valid`` (138 lines)
     - 360 ps
     - 495 ps
   * - ``in_ready`` (output) and ``out_ready`` (input)
     - 360 ps
     - the same
   * - Minimum delay of every port, ring port delays
     - 0, 4.5 ns
     - the same
   * - Reference register of the port delays on ``clk`` (586 lines)
     - ``u_spectral.u_fft.u_line2.word[0][32]$_DFF_P_``
     - the same
   * - Reference register of the port delays on ``ring_clk`` (38 lines)
     - ``u_ring.window[8].value[0]$_DFF_P_``
     - the same
   * - Period of ``clk``, uncertainty, ``set_max_delay`` bounds
     - 833 ps, 27 and 8 ps, 833 ps
     - the same

The block's own share of each cycle at 833 ps drops from 473 ps to 383 ps on
ingress (833 - 450) and to 338 ps on egress (833 - 495).

Timing models
~~~~~~~~~~~~~

Both sets of Liberty files have the same 333 pins and 634 arcs at every
corner. They cannot be compared as text, because the model writer numbers its
table templates afresh in each file, so we compared every arc's tables with
the templates resolved. At TT and FF 330 arcs are identical and 304 differ,
and at SS 329 and 305. The move changes the late and early clock-to-output
arcs of the 138 egress outputs and the setup and hold arcs of ``out_ready``.
The repair changes the setup and hold arcs of ``in_valid`` and ``in_last``
(see Cells below). The setup and hold arcs of ``in_tag[7]``, seven
``in_data`` pins and ``ring_in_data[5]``, the two clock-to-output arcs of
``in_ready`` and of ``scan_out[5]`` and, at SS only, the minimum period of
``clk`` (824.5 ps to 824.0 ps) differ as well, by at most 1.2 ps where we
read them. Outside the tables, the capacitance of the 139 moved pins changed,
and so did the maximum transition of ``out_ready`` (319.9 ps to 315.7 ps at
SS). The capacitance of ``in_valid``, ``in_last`` and ``ring_in_data[5]``
moved by at most 0.014 fF. All other arcs are unchanged, among them the clock
tree paths.

The capacitance of each egress pin in the models is the extracted
capacitance of its net from the output buffer to the pin. The first load of
every egress table is that figure, so the top adds only its own load, as
before. We read the arcs as for the grade above, at 20 ps transition on the
clock and data pins with 4 fF beyond each output pin's own capacitance. The
output transition is read on the late arc at the same load.

.. list-table::
   :header-rows: 1

   * - Pins and arc, ps unless marked
     - SS, run 27
     - SS, run 28
     - TT, run 27
     - TT, run 28
     - FF, run 27
     - FF, run 28
   * - ``out_data``, ``out_tag``, ``out_last``, ``out_valid`` (138 pins),
       clock to output, late
     - 644.9 / 589.1
     - 665.0 / 627.8
     - 456.8 / 423.4
     - 473.0 / 447.9
     - 351.1 / 328.6
     - 364.4 / 345.4
   * - the same, clock to output, early
     - 542.6 / 559.8
     - 568.6 / 589.8
     - 396.1 / 407.2
     - 412.8 / 427.1
     - 309.6 / 317.7
     - 322.1 / 333.5
   * - the same, output transition
     - 38.7 / 36.5
     - 135.5 / 112.1
     - 24.2 / 23.0
     - 89.9 / 73.9
     - 16.8 / 16.0
     - 67.0 / 54.5
   * - the same, capacitance, fF
     - 0.15 / 0.13
     - 12.09 / 9.35
     - 0.15 / 0.13
     - 12.09 / 9.35
     - 0.15 / 0.13
     - 12.09 / 9.35
   * - ``out_ready``, setup
     - -156.8
     - -153.6
     - -136.8
     - -134.0
     - -119.9
     - -117.5
   * - ``out_ready``, hold
     - 289.4
     - 286.6
     - 229.9
     - 227.5
     - 190.4
     - 188.3
   * - ``out_ready``, capacitance, fF
     - 0.61
     - 6.33
     - 0.64
     - 6.36
     - 0.68
     - 6.40

The longer egress nets add 5.4 to 52.3 ps to the late clock-to-output of the
``out_data`` pins at SS, and ``out_data[89]`` moves most (589.6 ps to
641.9 ps). The four ports whose output buffer was swapped to LVT (see Cells
below) gained 5.4 ps (``out_data[5]``) to 17.7 ps (``out_data[35]``). The
worst pin of the group at SS is now ``out_data[1]`` at 665.0 ps, 20.1 ps above
run 27's worst, ``out_data[5]``. Every early figure rises as well, which gives
the neighbour more hold margin. The neighbour's receiving flops see edges of
up to 135.5 ps at SS instead of 38.7 ps, and its driver of ``out_ready`` sees
6.33 fF instead of 0.61 fF. ``out_ready`` itself arrives about 3 ps later at
its register, which shows as a larger setup and a smaller hold figure.

On the ingress side the repair lowers the setup figure of ``in_valid`` at SS
from -37.6 ps to -94.1 ps and that of ``in_last`` from -43.7 ps to -92.7 ps.
Their hold figures rise from 243.7 ps to 285.0 ps and from 246.1 ps to
268.0 ps (221.1 and 209.5 ps at TT, 182.1 and 175.3 ps at FF). ``in_valid``
thus sets the worst ingress hold figure at SS, 12.8 ps above run 27's, and
the neighbour must hold it that much longer.

Cells
~~~~~

The change order resized 16 cells and added, moved or removed none
(``build/imphal_cfi_1200_eco/reports/eco_touched.txt``). Each was swapped to
another threshold voltage in the same footprint, 15 from RVT to LVT and one
from LVT to RVT. The port repair aims 10 ps above the budgets
(``ECO_SETUP_MARGIN`` in ``scripts/eco.mk``), so it took the cells on the
paths from ``in_valid`` and ``in_last`` to the ``in_ready`` register, hold
buffers included, and the output buffers of four egress ports. It also took
two cells in the whitener, because the grade's worst core path (+9.0 ps at SS
after the change order, ``eco_summary.txt``) lies inside the same margin. The
netlists of the two builds (``build/imphal_cfi_1200/final.v`` and
``build/imphal_cfi_1200_eco/eco.v``) differ in these 16 lines only.

.. list-table::
   :header-rows: 1

   * - Instance
     - Run 27
     - Run 28
     - Port
   * - ``_5380_``
     - ``INVx2_ASAP7_75t_R``
     - ``INVx2_ASAP7_75t_L``
     - ``out_data[3]``
   * - ``output6656``
     - ``BUFx2_ASAP7_75t_R``
     - ``BUFx2_ASAP7_75t_L``
     - ``out_data[3]``
   * - ``output6678``
     - ``BUFx2_ASAP7_75t_R``
     - ``BUFx2_ASAP7_75t_L``
     - ``out_data[5]``
   * - ``output6651``
     - ``BUFx2_ASAP7_75t_R``
     - ``BUFx2_ASAP7_75t_L``
     - ``out_data[35]``
   * - ``output6724``
     - ``BUFx2_ASAP7_75t_R``
     - ``BUFx2_ASAP7_75t_L``
     - ``out_tag[0]``
   * - ``hold25394``
     - ``BUFx2_ASAP7_75t_R``
     - ``BUFx2_ASAP7_75t_L``
     - ``in_valid``
   * - ``hold25659``
     - ``BUFx2_ASAP7_75t_R``
     - ``BUFx2_ASAP7_75t_L``
     - ``in_valid``
   * - ``input6574``
     - ``BUFx3_ASAP7_75t_R``
     - ``BUFx3_ASAP7_75t_L``
     - ``in_valid``
   * - ``u_ingress._083_``
     - ``INVx1_ASAP7_75t_R``
     - ``INVx1_ASAP7_75t_L``
     - ``in_valid``
   * - ``hold25702``
     - ``BUFx2_ASAP7_75t_R``
     - ``BUFx2_ASAP7_75t_L``
     - ``in_last``
   * - ``input6565``
     - ``BUFx3_ASAP7_75t_R``
     - ``BUFx3_ASAP7_75t_L``
     - ``in_last``
   * - ``u_ingress._146_``
     - ``AO21x1_ASAP7_75t_R``
     - ``AO21x1_ASAP7_75t_L``
     - ``in_last``
   * - ``u_ingress._151_``
     - ``NOR2x1_ASAP7_75t_R``
     - ``NOR2x1_ASAP7_75t_L``
     - ``in_valid``, ``in_last``
   * - ``hold25298``
     - ``BUFx4_ASAP7_75t_R``
     - ``BUFx4_ASAP7_75t_L``
     - ``in_valid``, ``in_last`` (``in_ready`` register input)
   * - ``remap8308``
     - ``OAI21x1_ASAP7_75t_L``
     - ``OAI21x1_ASAP7_75t_R``
     - none (whitener)
   * - ``remap14765``
     - ``NOR2x1_ASAP7_75t_R``
     - ``NOR2x1_ASAP7_75t_L``
     - none (whitener)

That is 16 of 92,277 cells (0.017%), against the 1,845 that the change order
allows. ``scripts/slvt_share.py`` on ``build/imphal_cfi_1200_eco/eco.v``
counts 40,088 RVT and 52,189 LVT cells and still no SLVT.

Not checked in the change order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No chip-level flow has read run 28's views, and no flat timing of a top with
them has been run. The figures above come from the views and the build's
reports, not from run 28's sign-off run. The models use the same typical-only
SRAM views as the grade's, so any arc through an SRAM is an estimate. Run 28's
sign-off run passed at the change order's budgets, with a worst setup slack of
+16.7 ps at SS, a worst hold slack of +10.0 ps at FF and +47.5 ps on the worst
egress output at SS (``out_data[1]``). Its power, drop and mean clock arrivals
equal run 27's to the figures given above.

Spare-cell revision and metal-only change
-----------------------------------------

``views/spare`` (run 29) and ``views/metal`` (run 30, the metal-only change
as trimmed; run 22 was the change's first layout) are written as the
base's views are, from ``build/imphal_cfi_spare`` and
``build/imphal_cfi_metal`` (``make views SPARES=1``, ``make metal-views``).
Both revisions have the base's outline, pins, pin order, layers, supply,
clock structure, resets and 16 scan chains, so everything above holds for
them except the figures that name a run. The metal-only change
keeps run 29's cells and clock tree. At SS the ``clk`` tree of run 29 reaches
its flops at 324.4, 333.7 and 347.7 ps (min, mean, max, 23.3 ps of skew) and
the ``ring_clk`` tree at 246.1, 249.3 and 255.3 ps
(``build/imphal_cfi_spare/reports/clock_ss.txt``). Its chains hold 725 to 763
flops on ``clk`` and 906 on ``ring_clk``, and pattern generation takes their
order from ``build/imphal_cfi_spare/scan_chains.tsv``. How the spares are
placed and how a metal-only change is made is in ``doc/spares.rst``.

The spare-cell revision's LEF equals the base's. Its Liberty differs by its
own placement and routing, and the SDC by the reference register that the port
delays count from, which is chosen from the built clock tree. The metal
change's LEF holds the same lines as the spare-cell revision's, with the
supply pins listed in another order, and its SDC is the same. Its Liberty
has the same pins and arcs and differs by the rerouted nets, by about 0.01 ps
in most arcs. The ring's arcs move most. At SS the setup figure of
``ring_in_data`` rises by up to 50.1 ps (``ring_in_data[4]``, to 315.7 ps)
and that of ``ring_in_frame`` by 20.6 ps, well inside the 4.5 ns ring budget,
and the minimum period of ``ring_clk`` rises from 1,499.2 ps to 1,554.4 ps.

The 1,003 spares are part of the netlist and the GDS. A later metal-only
change must start from run 30's routed database, since run 29's spares that
the change used (15, ``build/imphal_cfi_metal/reports/metal_spares.txt``) are
no longer free. The change's masks from V4 and M5 up are those of run 29, and
the routed DEFs of the two builds hold the same wiring of every net on those
layers.

Run 29 passed sign-off with a worst setup slack of +24.8 ps at SS and a worst
hold slack of +9.0 ps at FF. It takes 127.3 mW on the workload, and its static
drop is 1.54% (10.8 mV) on ``VDD`` and 1.51% (10.5 mV) on ``VSS``.

Not checked for the new revisions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No chip-level flow has read these views. The models use the same typical-only
SRAM views as the base's, so any arc through an SRAM is an estimate.

Run 30 passed sign-off with a worst setup slack of +24.8 ps at SS and a worst
hold slack of +9.0 ps at FF. It takes 127.3 mW on the workload, and its static
drop is 1.54% on ``VDD`` and 1.51% on ``VSS``.

Smaller-outline derivative
--------------------------

The derivative ``imphal_cfi_dense`` (run 31) has its views in ``views/dense``,
written from ``build/imphal_cfi_dense`` as the base's are (``make
dense-build``, ``make DENSE=1 commit-views``). The committed LEF, SDC and
three Liberty files are those of the build byte for byte. Function, clocks, modes, port names, port budgets, pin
sides, pin order, layers and resets are those of the metal-only change (``ID``
reads ``0x43464902``, ``TILES_DROPPED`` stops at 65,535), and so is everything
above that does not name an outline, a pin position or the supply. What
differs:

* Outline: die 231.12 x 115.56 um (26,708.2 um2), core 228.96 x 113.40 um
  (420 rows), the same 1.08 um margin, origin at the south-west corner.
* North-edge pins (M5): the ingress group lies as in the base, from x =
  9.996 to 89.484 um. The egress group keeps its 0.432 um pitch and runs
  from x = 121.404 to 181.020 um (125.004 um at the start in the base),
  ending 50.1 um from the north-east corner, and at 221.020 um after the
  change order's 40 um shift, 10.1 um from it.
* West-edge pins (M4), south to north, in the base's order at about 2.02
  um: ``scan_in[0]`` to ``scan_out[7]`` from y = 3.084 to 33.468 um,
  ``clk`` at 35.484, ``rst_n``, ``scan_en``, ``ring_clk`` and ``ring_rst_n``
  to 43.596, ``ring_in_frame`` and ``ring_in_data[0..7]`` from 45.612 to
  61.836, ``ring_out_data[0..7]`` and ``ring_out_frame`` from 63.852 to
  80.076, and ``scan_in[8]`` to ``scan_out[15]`` from 82.092 to 112.476 um.
* Supply pins: 42 ``VDD`` and 43 ``VSS`` straps on M9, 1.6 um wide at the
  base's 5.4 um pitch a net and the base's first x (``VSS`` at 1.63 um,
  ``VDD`` at 4.33 um), each from y = 1.071 to 114.489 um.
* Bump assumption: the chip's same 40.95 um checkerboard of micro-bumps, each
  on a 16 um pad that reaches the M9 straps of its net wholly under it. The
  die is 5.64 by 2.82 pitches, so slices of the chip's array see the grid at
  different offsets, and no slice can count on the base's alignment. The
  committed ``signoff/imphal_cfi_dense.toml`` feeds the grid shifted 51.19 um
  (5/4 pitch) east of the base's alignment, so that the bump nearest the
  origin, at (30.71, 20.48) um, is ``VSS``. That offset was the worst of 32 (0
  to 7/4 of a pitch east and 0 to 3/4 north in quarter pitches, which cover
  every alignment to an eighth of a pitch) when they were judged on run 24's
  layout (``runs/dense_ir_sweep_run24.txt``). At that offset run 31 drops
  2.13% on ``VDD`` and 1.41% on ``VSS``. A chip whose bumps are not on this 40.95 um checkerboard, or whose
  pads do not reach the straps under them, has to run sign-off again with its
  own bump positions as the sources.
* Timing and power: run 31 passed sign-off with a worst setup slack of
  +21.5 ps at SS and a worst hold slack of +10.7 ps at FF, port register
  skew 9.0 ps on ``clk`` at SS, and 127.8 mW on the workload.

No chip-level flow has read these views, and no drop has been computed with
a real chip's bump map. The 32 offsets have not been judged on run 31, so
the offset that is worst for its layout is not known.


