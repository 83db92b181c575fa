I/O change order
================

The north neighbour of Imphal-CFI has a new floorplan that still awaits its
owner's approval, so the base revision is built without it and the change is
delivered as a script on the base revision's routed database. The change order
asks for two things:

* the egress group (``out_data[0..127]``, ``out_tag[0..7]``, ``out_last``,
  ``out_valid``, ``out_ready``) moves 40 um east on the north edge, in the
  same order;
* the ingress input delay rises from 360 to 450 ps and the egress output delay
  from 360 to 495 ps. ``in_ready`` and ``out_ready`` keep 360 ps.

The new budgets stand in ``constraints/eco/func.sdc``, and
``doc/constraints.rst`` derives what they leave of a port path. The base
layout prepared for the change from its first floorplan: the edge east of the
egress group is kept free, and every north port has a register next to its
pin, so a port path is a flop, at most a few buffers and the wire to the pin.

What the revision may change
----------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
   * - Clock tree
     - Frozen: no clock buffer, clock gate or clock net added, removed,
       resized or moved, and no register resized or moved
   * - Registers
     - No new flops
   * - SRAMs and every pin outside the egress group
     - Where the base put them
   * - Standard cells
     - At most 2% added, resized or moved
   * - Function
     - Equal to the frozen RTL

How the script works
--------------------

``make eco`` copies the base's routed and filled database
(``build/imphal_cfi/final.odb``) and its extraction into
``build/imphal_cfi_eco/``, because the base flow may rewrite its own folder
while the change order runs. ``eco/eco.tcl`` then runs in the router:

#. It opens the base with the change order's constraints and the base's
   extraction, and writes the slack of every north port at the SS and FF
   corners (``reports/eco_ports_base.tsv``).
#. It finds the clock network from the clock ports through buffers,
   inverters and clock gates down to the register and SRAM clock pins, and
   marks every net, cell and sink of it ``dont_touch``. Sinks are included
   because resizing a register makes the router take up its clock net again.
#. It moves each egress pin east on its M5 track. 40 um is 833.3 tracks of
   48 nm, so every pin moves 833 tracks (39.984 um). Layer, pin size, pitch
   and order stay as they were, and the group ends at 224.6 um.
#. It destroys the old wires of the 139 moved nets, routes them again
   globally and in detail, extracts, and times the ports again
   (``reports/eco_ports_moved.tsv``).
#. Only if a north port now misses its budget, or comes within the setup
   margin of it, does it repair: fill is
   removed, the router adds buffers and swaps threshold voltages on data nets
   (the hook in ``tools/``), every start cell that kept its master is locked
   during legalization so that only new cells move, the changed nets are
   routed, and the rows are filled again.
#. It runs the antenna and full rule checks, writes ``eco.odb``, ``eco.def``,
   the netlist ``eco.v``, ``eco.sdc`` and ``eco.spef``, the timing summary
   and the final port table ``reports/eco_ports.tsv``.
#. It compares every standard cell and the clock network with the base and
   writes ``reports/eco_touched.txt``. It stops with an error if any clock
   cell, sink, net connection or clock wire length changed.

The GDS is streamed from ``eco.def`` by the same merge as the base
(``flow/gds.py``).

One step needs a word of warning. The detailed router moves wires that are in
the way of the nets it routes, and on the first run it shifted two clock leaf
wires next to the new egress routes at their pin access. During each
detailed route the script therefore marks the clock nets special, which makes
their wires fixed obstacles, and clears the mark afterwards.

Upsizing is left out of the repair on purpose. The ASAP7 Liberty files carry
no footprints, so a larger drive is a wider cell that legalization pushes
aside, and each such cell counts as moved against the frozen placement.
Buffers are new cells and may be placed freely, and a threshold-voltage swap
keeps the cell's width.

What is checked
---------------

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - What it holds
   * - Budgets, pins, SRAMs and touched cells
     - ``make eco-check``
     - ``scripts/check_eco.py`` reads ``constraints/eco/func.sdc`` and fails
       unless every ingress data port has exactly one maximum input delay of
       450 ps and every egress data port one maximum output delay of 495 ps.
       It fails on any north port whose setup or hold slack is negative or
       missing at SS or FF in the port tables of ``eco/ports.tcl``, which
       times one corner a session as sign-off does. It compares the pins of
       the base DEF and ``eco.def``: every egress pin must sit exactly 833
       tracks east on its M5 track, with its layer, shape, y and order kept,
       and every other pin and every SRAM where it was. It counts the
       standard cells that were added, resized, moved or removed against 2%.
   * - The same check on damaged inputs
     - ``make eco-check-selftest``
     - A 360 ps ingress delay on one port, the egress delay left out, one port
       at -1 ps, 2.5% of the cells moved by one site, the FF table left out,
       ``out_tag[3]`` one track short and one SRAM moved by a site must each
       fail.
   * - Floorplan and pins
     - ``make eco-floorplan``, ``make eco-floorplan-selftest``
     - The base's floorplan and pin check with ``--change-order``, under
       which the egress group must end at least 10 um from the north-east
       corner instead of 50 um. The selftest moves the group on to 5 um
       from the corner and must see it fail.
   * - Clock tree, hold buffers, SLVT, scan
     - ``make eco-clock-report``, ``eco-hold-table``, ``eco-slvt``,
       ``eco-scan-shift``
     - The base's own checks on ``eco.odb`` and ``eco.v``. Since the tree is
       frozen, the clock report must give the base's figures.
   * - Equivalence with the RTL
     - ``make eco-equivalence``
     - The equivalence job of the base (``tools/equivalence.sh``) on
       ``eco.v``, with the base's synthesis stages as hints and ``scan_en``
       held at 0.
   * - Sign-off
     - ``make eco-signoff``
     - ``signoff/imphal_cfi_eco.toml``, which includes the locked limits and
       adds the ``[frozen]`` table and the touched-cell goal.
   * - Port timing on the sign-off extraction
     - ``make eco-timing``
     - The sign-off run with ``--only slack,clocks,sdc``.

The locked limits give every north port a budget of at least 360 ps, and
that entry binds first, so sign-off accepts the change order's 450 and 495 ps
without holding the SDC to them. The exact budgets are therefore held by the
project's own check above.

The ``[frozen]`` table starts from ``build/imphal_cfi/final.def`` and keeps
the ports, the logic, the clock tree, the placement, the pins and their order
and the outline. Only the pins of ``out_*`` are excepted. Fill and decap are
not start cells, so refilling does not count against the placement. The goal
``eco_touched_pct`` bounds the sign-off command's own count of added, resized
and moved cells over the placed cells to 2%.

Running it
----------

.. code-block:: text

   make final                 # the base revision, if it is not built yet
   make eco                   # the script, then the GDS
   make eco-check eco-check-selftest eco-equivalence
   make eco-floorplan eco-clock-report eco-hold-table eco-slvt eco-scan-shift
   make eco-signoff

The grade's change order runs the same way with ``GRADE=1200`` (or the
``grade-`` prefix, as in ``make grade-eco-check``). It starts from
``build/imphal_cfi_1200``, builds in ``build/imphal_cfi_1200_eco``, is judged
by ``signoff/imphal_cfi_1200_eco.toml`` and commits its views to
``views/1200_eco``, so that the base's change order keeps its folder and
views.
``make ports-table PORTS_DB=FILE`` writes the port tables of any routed
database without rebuilding it.

``ECO_BASE`` points the script at another routed base folder, and
``signoff run signoff/imphal_cfi_eco.toml -D base=FOLDER`` judges the result
against it. ``ECO_SETUP_MARGIN`` (10 ps, in ``scripts/eco.mk``) and
``ECO_HOLD_MARGIN`` (0 ps) set the port slack below which the repair runs and
which it aims for. The setup margin is there because the repair times SS and
FF in one session, while the port check and sign-off time one corner a
session and count the budgets from that corner's reference register. On the
grade's change order of run 28 the two read ``in_valid`` 3.2 ps apart. The
router then also works on every other endpoint under the margin, so it
touched one whitener path there as well.

Results and open items
----------------------

``runs/eco_first.rst`` records the first run, on the base of run 9,
``runs/07_eco.rst`` the run on the signed-off base of run 13, and
``runs/09_clock_and_scan.rst`` run 18 on the base of run 17, which is the
delivered revision. On the bases of runs 9 and 13 the move cost the worst
egress port 46 to 55 ps at SS. On run 17 the worst egress output setup slack
at SS went from +280.2 ps under the old 360 ps budget to +72.6 ps under the
new 495 ps, so the move itself cost about 72 ps, against about 43 ps on run
13. We have not traced the difference. The port registers of run 17 lie
within 9.0 ps of the mean clock arrival at SS, against 29.8 ps in run 13, and
the output budgets count from that mean. All north ports kept positive
slack under the new budgets, and no cell had to change. The revisions on
runs 13 and 17 each passed their whole sign-off run (``SIGNOFF PASS``) with 0
cells touched.

Run 20, on the 1.2 GHz grade, is the first base whose ports failed the
project's check after the move, and the section below describes it.

Change order on the 1.2 GHz grade
---------------------------------

At 833 ps an egress path has 833 - 495 - 27 = 311 ps from the mean clock
arrival to the pin, against 378 ps at 900 ps, and the launching register's
own clock is timed late, with the 5% derate on its branch of the tree. The
register of ``out_tag[2]`` is clocked at 387.9 ps at SS on that late path,
26 ps after the mean of 361.9 ps, which leaves about 285 ps for the
clock-to-output, the inverter, the port buffer and the wire. That is tight for the handful of ports whose register drives the port
buffer through an ``INVx1``.

The move was first timed with nothing repaired. In sign-off's slack check
the worst egress port, ``out_tag[2]``, fell from +51.3 to +24.8 ps at SS, and
no port went below 0. The project's check, which is stricter by about 40 ps
at an output (``doc/constraints.rst``, Port budgets), read -16.8 ps on
``out_tag[2]`` and between -3.2 and -7.8 ps on ``out_tag[0]``,
``out_tag[5]``, ``out_tag[6]`` and ``out_last``, with none below -25 ps.
Ingress kept its slack (+35.1 ps in sign-off, +27.6 ps in the router). The
five failing ports are one path class: the register, an RVT ``INVx1``
beside it, the RVT ``BUFx2`` port buffer under the old pin, and 40 um of new
M6 wire from that buffer to the new pin, with a 9% detour. The register of
``out_tag[2]`` sits 64 um west and 15 um south of its new pin, against 24 um
west of the old one. The wire is on a
good layer and nearly straight, so the cost is drive.

The script's repair swaps threshold voltages and adds buffers, which both
pass the frozen placement. It swapped the five inverters to LVT, 5 of the
1,861 cells that the change order may touch, and the project's check then
read +3.9 ps and sign-off +45.0 ps on ``out_tag[2]``. No buffer was needed,
and no cell had to be widened or moved, so ``placement`` stays in the frozen
table as for the base. Output hold at FF, where the budget allows 0 ps,
stayed at +40.8 ps at its least, since none of the five ports is
hold-critical. The hold repair of the hook now runs only when an endpoint
fails hold, because on the first run it padded seven scan links in the
lanes that met hold already. ``runs/13_grade_eco.rst`` has the figures and
the sign-off run.
