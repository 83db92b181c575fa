Spare cells and metal-only changes
==================================

The spare-cell revision ``imphal_cfi_spare`` is the base revision (900 ps,
``LANES`` = 3, the frozen RTL, outline, pins, port budgets, power grid,
floorplan and scan) with spare gates placed over the standard-cell rows, so
that a later logic change can be made in the metal and via layers alone. The
metal-only revision ``imphal_cfi_metal`` is the first such change, made on
the spare-cell revision's routed database.

Spare cells
-----------

``flow/spares.tcl`` runs in the global placement stage when ``SPARES=1``,
after the timing-driven placement and before legalization. It cuts the core
into tiles of about 20 um (12 by 6 tiles of 20.3 x 20.1 um) and puts one
cluster in each tile, at the free point nearest the tile's centre on a grid
of a fifth of the tile. A point is free when the cluster's two rows keep
2.16 um from every macro and stay off the soft blockages that hold the SRAM
pin strips for hold buffers. Tiles that lie almost wholly under macros get no
cluster, so 59 of the 72 tiles have one.

Each cluster holds 17 cells, all RVT:

==========================  ======================================
Kind                        Cells
==========================  ======================================
Inverters and buffers       ``INVx1``, ``INVx4``, ``BUFx2``, ``BUFx4``
Two-input gates             ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``, ``XOR2x1``
Four-input gates            ``NAND4xp75``, ``NOR4xp75``
Complex gates               ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``AO22x1``
Flop                        ``SDFHx1``
Tie                         ``TIELOx1``
==========================  ======================================

The kit has no 2:1 mux, so ``AO22`` with an inverter stands in for one.
Every spare is named ``spare_cNN_kind`` and every input, the flop's ``CLK``,
``D``, ``SI`` and ``SE`` included, is on the cluster's own tie net
``spare_cNN_low``. Outputs are open. The gates, the tie cell and the tie net
are dont_touch, so that repair and fill leave them. The flop is not, since a
dont_touch flop stops the tree builder, and its tied clock keeps it off the
tree. The scan stitch after the tree and its sweeps of buffers and tie cells
that drive nothing skip ``spare_*``, and the floorplan and scan check counts
the spares apart (item ``spare_flops``).

Run 21 placed 1,003 spares (1.2% of its 86,759 cells, 2.2 um2 a cluster,
0.4% of the core). ``make spare-report`` lists each by kind and place
(``runs/spares_run21.txt``). Measured from cluster centres in x plus y, half
of the logic cells have a cluster within 9.9 um and 95% within 19.1 um; the
farthest, beside the banks, are 57.7 um away.

A metal-only change
-------------------

A change of the specification is made in six steps, all by make on a copy of
the routed spare-cell database:

1. The RTL, model and bench changes are patches in ``eco/metal/``, applied to
   a copy in ``build/imphal_cfi_metal/src`` (``make metal-source``), which is
   synthesized for the equivalence checks (``make metal-synth``).
2. ``eco/metal/patch.tcl`` finds the registers whose logic changes by their
   RTL names, finds the nets it needs by query (an enable shared by a
   register's bits, the true output of a flop that has only ``QN``, a
   buffered copy of a far net) and rebuilds each change from the nearest free
   spares. Only connections change: no cell is added, removed, moved or
   resized, and no filler is touched.
3. ``eco/metal/trim.py`` cuts back the old wiring of each net that lost a
   pin. It removes the wiring that touched the lost pin and the dead end
   behind it, on M1 to M4 and V1 to V3 only: a dead end stops at the first
   wire on M5 or above, and keeps the last wire under that via as its
   landing. Everything else of the net stays as it was, loops included, and
   the script stops if the kept pins and the held wiring are no longer
   joined. A net with nothing left on M2 to M4 is routed again whole, which
   is allowed only if it held nothing from M5 up.
4. ``eco/metal/route.tcl`` reads the trimmed DEF into a scratch database and
   makes every other net a special net with its own shapes, so that the
   router can move no other wire. New nets are routed whole. A net that
   gained a pin keeps its wiring, and a branch is routed from its nearest M2
   to M4 wire to the new pins (a wire of 0.5 um or more, or a shorter one
   such as a landing left by the trim where that is more than 5 um nearer,
   ``metal(tap_length)`` and ``metal(tap_shortcut)``). New wiring stays on
   M2 to M4 (``metal(route_layers)``), so the masks from V4 and M5 up are
   those of the spare-cell revision.
5. ``eco/metal/splice.py`` puts that wiring into the trimmed DEF, and
   ``eco/metal/final.tcl`` reads the result, runs the router's full rule
   check, and writes the database, netlist and SPEF.
6. ``make metal-timing`` times every path through a used spare at SS, TT and
   FF, a session a corner, and the sign-off configuration
   ``signoff/imphal_cfi_metal.toml`` holds the frozen table.

A gate that a change bypasses would keep its inputs on their old nets and
its output open, so that no input floats; the first change bypasses none.

The first change: ID version 2 and a saturating drop count
----------------------------------------------------------

``ID`` reads ``0x43464902`` and ``TILES_DROPPED`` stops at 65,535
(``doc/interface.rst``). Run 30 uses 15 spares from five clusters
(``runs/spares_run30.txt``):

* The drop counter's enable is the net that all 16 bits share and that
  reaches no other register. Synthesis makes it either an enable, high for a
  drop, or a hold, high while the count stays and low in reset, so the patch
  evaluates bit 0's next state through the cells' Liberty functions with the
  net at 0 and at 1 to find out which. The flops have only ``QN`` outputs, so
  full is a ``NOR4`` on each group of four ``QN`` outputs and a ``NAND4`` on
  the four groups (not full). An enable is replaced by enable and (not full
  or the reset), in an ``AO22``. A hold is replaced by hold or (full and not
  the reset), in a ``NOR2`` and an ``OR2``. The reset therefore still clears a
  full counter. In run 30 the net is a hold.
* The ring's outgoing byte changes in bits 1 and 0, from 01 to 10, when it
  carries the low byte of a read of address 0: position 3 of a read frame
  with the ring out of reset. Two ``NAND4`` on the address flops' ``QN``
  outputs, a ``NAND4`` on the read flag, the position's ``QN`` bit 2, the
  frame input and the ring reset's ``QN``, a ``NAND2`` on position bits 0
  and 1, and a ``NOR4`` form that select. An ``AND2`` with its inverse clears
  bit 0 and an ``OR2`` sets bit 1 in front of the two output flops.

The incrementer's own carry into bit 14 is a net, and the plan's two-gate
detect from it was tried first. It missed setup by 15.9 ps at SS, because that
carry ripples through thirteen gates and arrives 533 ps after the clock edge. The
parallel detect met setup with 84.9 ps to spare at SS and hold with 71.4 ps
at FF in run 22 (``runs/15_spares.rst``). Run 22 routed the enable again from
its driver and so took away its old route on M5 and M6. Run 23 is the same
change with the trim of step 3: it keeps that route, cuts it back on M1 to M4
at the moved load only, and branches to the ``AO22`` from the M4 landing
under the old via. Through the spares it meets setup with 102.7 ps at SS and
hold with 72.7 ps at FF (``runs/16_metal_trim.rst``). Run 30, the change on
the layout of the mended RTL, meets setup with 132.2 ps at SS and hold with
74.2 ps at FF through its 15 spares (``make metal-timing``,
``runs/20_mend.rst``).
