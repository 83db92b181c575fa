Change order on the 1.2 GHz grade, run 20
==========================================

Run 20 is the I/O change order applied to the routed 1.2 GHz grade (run 19).
The north neighbour's new floorplan applies to the slot whichever grade fills
it, so the grade gets the change order that the base got in run 18: the
egress group 833 M5 tracks (39.984 um) east in the same order, ingress input
delay 450 ps, egress output delay 495 ps, the clock tree frozen, and at most
2% of run 19's 93,082 placed cells added, resized or moved. ``make
grade-eco-build`` runs the base's change-order script (``eco/eco.tcl``) on a
copy of ``build/imphal_cfi_1200`` in ``build/imphal_cfi_1200_eco``, with the
grade's configuration (``signoff/imphal_cfi_1200_eco.toml``) and views folder
(``views/1200_eco``). No stage was added for the grade: the script's own
port repair, which the base never needed, closed it.

.. image:: ../doc/images/layout_1200_eco.png
   :alt: Routed layout of the change order on the 1.2 GHz grade, run 20

The picture is run 20's layout (``make GRADE=1200 eco-picture``, shrunk to
800 pixels). The egress pins sit 40 um further east over the integrator, and
nothing else moved.

Measuring first
---------------

The plan asked for the starting point by both timers before any repair was
sized, because the project's own port table had read up to 91 ps lower than
sign-off on the same layout. The table is now written one corner a session,
as sign-off times it (``eco/ports.tcl``, ``make eco-check``, ``make
eco-budgets``). On three layouts the worst egress port at SS reads:

.. list-table::
   :header-rows: 1

   * - Layout, egress output delay 495 ps
     - Router, SS and FF in one session (old table)
     - Router, one corner a session
     - Sign-off ``slack``
   * - Run 18, base change order
     - +44.6 ps (``out_tag[6]``)
     - +31.5 ps (``out_tag[6]``)
     - +72.6 ps (``out_tag[6]``)
   * - Run 19, pins where they were
     - +8.4 ps (``out_tag[2]``)
     - +8.6 ps (``out_tag[2]``)
     - +51.3 ps (``out_tag[2]``)
   * - Run 19 with the pins moved, nothing repaired
     - -16.8 ps (``out_tag[2]``)
     - -16.8 ps (``out_tag[2]``)
     - +24.8 ps (``out_tag[2]``)

One corner a session moved the router's figure by 13 ps on run 18 and by
less than 1 ps on the grade, and the gap to sign-off stays at 41 to 43 ps. The reason is not the
choice of reference register. On the moved grade the router's register lies
at a mean arrival of 361.7 ps and sign-off's at 361.9 ps. It is what each
timer takes from that register. Sign-off compares the port path with the
register's late clock arrival (387.0 ps at SS for
``gen_lane[0].u_lane.u_sweep.total[9]``). The router takes the early
arrival of its register, derated by 0.95, and adds back the shared clock
path (336.5 ps plus 10.2 ps for ``gen_lane[1].u_lane.u_fit.threshold_neg[19]``).
``doc/constraints.rst`` (Port budgets) now says how the register is chosen
and why the router's check is the stricter one. At the plan's own
definition, 311 ps from the mean arrival with the late derate on the launch
branch, ``out_tag[2]`` on the moved grade misses by about 1.5 ps, between the
two timers.

The move was timed with nothing repaired by running the same script with the
repair thresholds at -1 us (``ECO_SETUP_MARGIN``, ``ECO_HOLD_MARGIN``) into a
scratch folder, and by ``signoff run signoff/imphal_cfi_1200_eco.toml --only
slack`` with its own ``--out``. Run 19 with the pins in place was timed the
same way (``-D eco=`` a folder that links its ``final.def`` and
``final.gds``). By slack band at SS:

.. list-table::
   :header-rows: 1

   * - Ports at SS, 138 egress and 138 ingress
     - Worst
     - Below 0
     - Below -25 ps
     - Below -50 ps
     - Below -75 ps
   * - Egress, pins in place, router / sign-off
     - +8.6 / +51.3 ps
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - Egress, moved, router / sign-off
     - -16.8 / +24.8 ps
     - 5 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - Ingress, moved, router / sign-off
     - +27.6 / +35.1 ps
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0

Ingress keeps its pins and, as the plan expected, lost less than 1 ps. Sign-off's
slack check passed on the moved and unrepaired layout (setup +20.3 ps at SS,
set by the core, hold +11.0 ps at FF), so in sign-off's terms the grade
needs no repair at all. The router's check failed on five ports:
``out_tag[2]`` (-16.8 ps), ``out_tag[0]`` (-7.8 ps), ``out_tag[6]``
(-7.6 ps), ``out_last`` (-7.5 ps) and ``out_tag[5]`` (-3.2 ps).

Cause of the worst egress paths
-------------------------------

The five are one path class: the egress register, an ``INVx1`` (RVT) beside
it, the port buffer ``BUFx2`` (RVT) that still sits under the old pin, and
the wire to the new pin. For ``out_tag[2]`` the register is at (156.9,
107.7) um and the old pin at x = 181.2 um, so the port buffer at (181.0,
121.5) um now drives 40 um further to the new pin at x = 221.1 um. The net
went from 1.2 um of M2 and M3 to 45.2 um, 39.8 um of it on M6, against a
Manhattan distance of 41.4 um, so the router's detour is 9% and the layer is
a good one. What the path lacks is drive. The inverter drives 8.4 fF (the
wire to the port buffer and a second load) with a 132 ps edge, and the
buffer drives 10.8 fF. Sign-off's path at SS on the unrepaired layout:

.. code-block:: text

   387.9 ^ u_egress.out_tag[2]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
   493.1 v u_egress.out_tag[2]$_DFFE_PP_/QN  105.2
   574.7 ^ _5250_/Y (INVx1_ASAP7_75t_R)       81.4, slew 132.2
   667.4 ^ output6439/Y (BUFx2_ASAP7_75t_R)   89.7, 10.8 fF
   673.2 ^ out_tag[2] (out)                    5.8
   698.0   data required time                 slack +24.8

The other four have the same shape within 13 ps.

Repair
------

The plan ranked three levers for this class, each against the frozen table,
which keeps ``placement`` as for the base:

#. Threshold-voltage swaps of the inverter and the port buffer. An LVT cell
   has the RVT cell's footprint, so the swap passes the frozen placement.
   Expected: one or two cells a failing port, 5 to 10 cells.
#. A buffer on the long port wire, placed near the new pin. Added cells
   pass the frozen table. Expected: one cell a port if the swaps fall
   short.
#. A wider driver, or the port buffer moved toward the new pin. Both need
   ``placement`` out of the frozen table, with a written reason, and were
   kept for a third attempt.

The script's own repair already takes the first two, in that order, through
the hook in ``tools/eco_hooks.tcl`` (buffers and threshold-voltage swaps,
no logic rebuilt, no register copied). Its first run (attempt 1) swapped the
five inverters to LVT and lifted ``out_tag[2]`` to +3.9 ps in the router.
It also inserted five hold buffers and resized two cells on scan links in
the lanes, although no endpoint failed hold: called at all, the router's
hold repair pads endpoints that meet hold narrowly. Those seven cells had
nothing to do with the change order, so the hook now runs the hold repair
only when an endpoint fails hold. Attempt 2, the delivered run 20, swapped
the same five inverters and touched nothing else:

.. code-block:: text

   eco_ports_moved.tsv: worst setup -16.8 ps, worst hold 18.9 ps
   [INFO RSZ-0051] Resized 5 instances: 0 up, 0 up match, 0 down, 5 VT
   eco_ports.tsv: worst setup 3.9 ps, worst hold 18.9 ps
   added 0, resized 5, moved 0, removed 0, touched 5 (0.005%)

Each repair was judged on the routed result, since the change order only
reroutes the 139 moved nets and the few nets of a changed cell (detailed
routing ended with 0 violations both times). No third attempt was needed.
After the swap the inverter drives the same 8.4 fF in 65.3 ps with a 110 ps
edge, 16 ps faster, and the port buffer gains 4 ps from the sharper input:

.. code-block:: text

   574.7 -> 558.8 ^ _5250_/Y (INVx1_ASAP7_75t_L)
   667.4 -> 647.2 ^ output6439/Y (BUFx2_ASAP7_75t_R)
   slack +24.8 -> +45.0 ps (sign-off, SS)

Output hold at FF, where the budget allows 0 ps, did not move: the least
egress hold slack is +40.8 ps (``out_data[11]``) before and after, because
none of the five ports is among the hold-critical ones.

Sign-off
--------

``signoff run signoff/imphal_cfi_1200_eco.toml --record`` on run 20 (commit
``4f93d7f``, six cores, 46 minutes) ended:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 586 s
           note: pins: frozen.except allows 139 changes
   PASS  slack        36 of 36 items passed, 856 s
   PASS  power        4 of 4 items passed, 2046 s
   PASS  drc          3 of 3 items passed, 2580 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS imphal_cfi_1200_eco: 30 passed; not applicable: antenna, levels, faults, record

Sign-off's own lines for the touched cells, the power and the drop:

.. code-block:: text

   cells_added=0 cells_removed=0 cells_resized=5 cells_moved=0 nets_rerouted=140
   eco_touched_pct: 0.0053716 (at most 2)
   total: 139.3 mW on the run test=workload +period_ns=0.833, mode func, corner TT
   drop/VDD: 1.7114 % (at most 3), 12 mV at clkbuf_7_8_0_clk (74.763, 43.47)
   drop/VSS: 1.6266 % (at most 3), 11.4 mV at u_corner_turn.gen_bank[0].u_bank.u_ram (11.308, 22.944)
   port_skew/func/SS/clk: 0.012873 ns (at most 0.04165), 0 of 278 port registers over

Setup at SS (+20.3 ps) and hold at FF (+11.0 ps) are run 19's paths inside
the core, which the change order did not touch. The ports now set setup at TT
and FF only (+136.1 and +187.5 ps). Power and drop equal run 19's to the
figure shown, since five inverters changed threshold voltage and 140 nets
were routed again.

The ``frozen`` check read the five swaps as resized cells with their places
kept. The goal ``eco_touched_pct`` counts them as 0.005% of the placed cells.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result on run 20
   * - ``make grade-eco-check``
     - pass: 450 and 495 ps on every port, no port slack negative at SS or
       FF (worst setup +3.9 ps at SS on ``out_tag[2]``, worst hold +18.3 ps
       at FF on ``in_data[58]``), 139 egress pins moved by 39.984 um (833
       tracks) in order, the other 194 pins and the 20 SRAMs in place, 5 of
       93,082 cells resized, none added, moved or removed
   * - ``make grade-eco-check-selftest``
     - pass: seven damaged inputs fail (ingress budget at 360 ps, egress
       budget left out, a port at -1 ps, 2.5% of cells moved, the FF table
       left out, ``out_tag[3]`` one track short, an SRAM moved by one site)
   * - ``make grade-eco-floorplan``
     - pass: 14 of 14, the egress group ends 21.08 um from the north-east
       corner against the change order's 10 um bound
   * - ``make grade-eco-floorplan-selftest``
     - pass: the group moved on to 5.00 um from the corner fails
   * - ``make grade-eco-clock-report``
     - pass: ``clk`` mean 336.8 ps and skew 25.9 ps at SS, least SRAM lead
       52.0 ps at FF, the same as run 19
   * - ``make grade-eco-hold-table``
     - pass: 948 hold buffers, as in run 19, none added by the change order
   * - ``make grade-eco-slvt``
     - pass: 0 SLVT cells in every unit
   * - ``make grade-eco-scan-shift``
     - pass: 16 chains shifted through ``eco.v``
   * - ``make grade-eco-equivalence``
     - EQUIVALENT, 1,173 of 1,173 compare points (``tools/eco_equivalence.txt``)

On run 18 the same check now reads +31.5 ps for the worst egress port at SS
(``out_tag[6]``) and +25.6 ps for the worst hold at FF (``in_tag[3]``),
against +44.6 ps and +24.9 ps in its two-corner table. Its floorplan check
passes with the change order's bound (21.08 um from the corner), which it had
never run before. Building run 20 left run 18 alone: afterwards
``build/imphal_cfi_eco/eco.gds`` still had release 1.1's SHA-256
(``7f212086...``) and ``views/eco`` had no change in git. A rebuild of run 18
with the changed scripts then gave the same ``eco.def``, ``eco.v``,
``eco.spef``, ``eco.gds`` and views byte for byte.

Before and after
----------------

The first column is run 19 timed with the change order's constraints and its
pins where they were, the second the moved and unrepaired layout, the third
run 20. Sign-off figures come from its slack check in the first two columns
and from the whole run in the third.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 19, budgets of the change order
     - Pins moved, no repair
     - Run 20
   * - Setup slack, func, SS / TT / FF, ps
     - +20.3 / +137.3 / +194.6
     - +20.3 / +125.9 / +182.1
     - +20.3 / +136.1 / +187.5
   * - Setup slack, shift, SS / TT / FF, ps
     - +455.9 / +581.3 / +651.7
     - +455.9 / +581.3 / +651.7
     - +455.9 / +581.3 / +651.7
   * - Hold slack, func and shift, SS / TT / FF, ps
     - +34.2 / +18.8 / +11.0
     - +34.2 / +18.8 / +11.0
     - +34.2 / +18.8 / +11.0
   * - Worst egress port at SS, sign-off / router, ps
     - +51.3 / +8.6
     - +24.8 / -16.8
     - +45.0 / +3.9
   * - Worst ingress port at SS, sign-off / router, ps
     - +34.8 / +27.8
     - +35.1 / +27.6
     - +35.1 / +27.6
   * - Cells touched: added / resized / moved
     - -
     - 0 / 0 / 0
     - 0 / 5 (egress inverters, RVT to LVT) / 0
   * - Cell area, um2
     - 13,625.5
     - 13,625.5
     - 13,625.5
   * - Power on the workload at 833 ps, TT
     - 139.3 mW (run 19)
     - not run
     - 139.3 mW, leakage 2.64 mW
   * - Static drop, VDD / VSS
     - 1.71% / 1.63% (run 19)
     - not run
     - 1.71% / 1.63%
   * - DRC beyond a stock block's
     - 0 (run 19)
     - not run
     - 0 (65 of 325 windows drawn)

The worst egress path is ``out_tag[2]`` throughout. Before the move it had a
short port wire under the old pin. After the move its cost is the 40 um of
M6 behind a ``BUFx2`` and an ``INVx1`` that drives the wire to that buffer,
and the repair bought back 20.2 ps of the 26.5 ps that the move cost in
sign-off's figures.

Clock tree depth against run 17
-------------------------------

The change order freezes run 19's tree, whose ``clk`` skew is 25.9 ps at
SS, 4.1 ps inside the tree builder's 30 ps bound, and whose mean insertion
delay is 16 ps longer on ``clk`` and 30 ps longer on ``ring_clk`` than run
17's. We traced the cause from the trees' own reports. No layout was rebuilt
for this.

Both trees were built with the same scripts and settings (the two
``cts.stamp`` files carry the same script and settings hashes), so only the
netlist, its placement and the ``clk`` period differ. The sinks did not
change. Both synthesized netlists have 12,074 flops with the same count in
every unit (``synth_cells.txt`` of runs 17 and 19) and 40 ``ICGx1`` gates
(``synth.v``). The tree builder saw 11,189 sinks on ``clk`` and 906 on
``ring_clk`` in both runs (``logs/cts.log``). The only change at the sinks is
the drive mix. Run 19 has 720 ``SDFHx4`` flops on ``clk`` against 502, and
their larger clock pin adds 27 fF to about 5.1 pF of register load (0.5%). The
registers are spread the same way as well. On ``clk`` they cover the whole
core in both runs, a register has 55.0 (run 17) and 54.1 (run 19) others of
its clock within 5 um, and the 10 um bins that hold them are about 53% full in
both placements (``place.def``).

Figures marked *walk* in the table come from a walk of each routed tree in
``final.def``, from the ports through buffers and gates as ``eco/reports.tcl``
does, timed at SS on ``final.spef`` with the open timer. The walk gives the
register arrivals of ``clock_ss.txt`` to within 0.1 ps, and its leaf fan-outs
are the distributions that the tree builder prints in ``logs/cts.log``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``clk``, run 17
     - ``clk``, run 19
     - ``ring_clk``, run 17
     - ``ring_clk``, run 19
     - Source
   * - Register sinks
     - 11,168
     - 11,168
     - 906
     - 906
     - ``clock_ss.txt``
   * - SRAM clock pins
     - 21
     - 21
     - 0
     - 0
     - walk
   * - Clock gates
     - 14
     - 14
     - 26
     - 26
     - walk, ``synth.v``
   * - Tree buffers (BUFx12 / BUFx8 / BUFx4)
     - 704 (175 / 463 / 66)
     - 1,035 (305 / 672 / 58)
     - 237 (76 / 117 / 44)
     - 287 (147 / 88 / 52)
     - ``cts.log``, masters by walk
   * - Leaf buffers
     - 551
     - 814
     - 159
     - 198
     - ``cts.log``
   * - Levels, most (path depth)
     - 10 (6 to 10)
     - 11 (6 to 11)
     - 9 (7 to 9)
     - 10 (9 to 10)
     - ``cts.log``
   * - Leaf fan-out, mean / max
     - 20.7 / 42
     - 13.9 / 25
     - 6.5 / 12
     - 5.0 / 11
     - walk
   * - Tree wire, routed (builder's estimate), um
     - 21,427 (20,911)
     - 22,483 (23,237)
     - 4,480 (4,461)
     - 4,570 (4,552)
     - walk of ``final.def`` (``cts.log``)
   * - Insertion delay, mean at SS, ps
     - 320.8
     - 336.8
     - 266.7
     - 296.8
     - ``clock_ss.txt``
   * - Skew at SS, ps
     - 17.2
     - 25.9
     - 11.0
     - 5.5
     - ``clock_ss.txt``

The ``clk`` tree of run 19 is deeper because the tree builder formed smaller
leaf clusters. With the same registers it drove them from 807 leaf nets
against 540 (walk), and then needed a further level of branch buffers above
the leaves. In run 17, 69 buffers at level 8 (3,937 um of wire) drive the
leaves directly. In run 19, 67 buffers at level 8 (2,187 um) drive 252 buffers
at level 9, and 84 of these are branch buffers (4,203 um) that drive 585
leaves at level 10. Wire above the leaves grew from 7,064 to 9,137 um while
the leaf nets fell from 14,363 to 13,347 um (walk). A stage near the leaves
costs about 30 ps at SS, but the shorter leaf wires give part of it back, so
the mean arrival rose by 16.0 ps. The SRAM clock pins moved with the registers
(227.9 to 244.8 ps mean at SS, walk), so their lead is kept.

The skew grew because one branch did not get the extra level. In run 17,
10,346 of the 11,168 registers sit 9 cells below the port. In run 19 only the
spectral engine's 2,629 registers are still at 9, and the rest are at 10
(8,005) or 11 (534, in the integrator). The earliest registers of run 19 are
the spectral engine's (unit mean 329.0 ps, the 50 earliest at 326.6 to 327.4
ps within x 133 to 221 um and y 3 to 44 um). The latest are ingress and corner
turn registers on the north-west leaves (ingress mean 346.1 ps, the 50 latest
at 349.2 to 352.4 ps within x 25 to 84 um and y 73 to 121 um). In run 17 the
same two groups were the earliest (from 315.0 ps) and the latest (up to 332.3
ps), and most of those ingress registers sat 8 cells down on long leaf wires.
The builder's own estimate gave both trees about the same skew when they were
built (10.7 ps in run 17, 10.0 ps in run 19, ``cts.log``), so by that estimate
the extra 8.7 ps came later, with repair, routing and extraction.

On ``ring_clk`` the 906 registers are closer together in run 19 (bounding box
7,217 against 9,445 um2, walk), yet the leaves also got smaller and the whole
30 ps lies above the 26 ring gates. The gates are reached at 214.6 ps mean
against 185.2 ps, one level later, while the subtrees below them take 82 ps
against 81 ps (walk). Run 19 placed the root buffer at (17.1, 25.2) um, 36 um
from the pin, and the path from it to the first gate (the gates sit within x
102 to 136 um and y 82 to 101 um) has 318 um of wire and five buffers. Run 17
placed the root at (54.9, 80.1) um among the ring's registers, at the end of
90 um of pin wire, and reached its first gate through 262 um and four buffers.

We could not establish why the builder chose the smaller clusters. Its leaves
in run 19 stop well short of both limits that it reports for them. The worst
register slew on a leaf is 22.4 ps on average (29.4 ps in run 17) against an
aim of 37.5 ps, and no leaf drives more than 25 of the 64 pins allowed. Sink
density is the same in both runs (1.56 sinks per um of leaf-net
half-perimeter, walk), and the change is uneven between units. The spectral
engine went from 80 to 170 leaves and the lanes from 167 to 306, while the
whitener went from 79 to 68 and the integrator stayed at 96 to 97. The
``ring_clk`` period did not change, yet its leaves shrank too, and we did not
find why its root buffer moved either. A trial tree on a copy of run 19's
placement at 900 ps would separate the period from the placement. We did not
run one, and we did not rebuild the tree-stage clock report for run 19 (run
17's ``clock_cts_ss.txt`` gives 9.9 ps of skew on estimated wires). The open
timer's placement estimate did not reproduce that figure, so we did not use
it.

What was not done
-----------------

The port buffers were not moved toward the new pins and no driver was
widened, since the first lever closed the change order with ``placement``
kept in the frozen table. The router's port check and sign-off still differ
by about 40 ps at SS in what they take from the reference register. The DRC
check draws 65 of the die's 325 windows, and the change order's GDS has only
had sign-off's default draw. SRAM timing, power and drop rest on typical-only
views and are estimates.
