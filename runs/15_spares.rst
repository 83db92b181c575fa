Runs 21 and 22: spare cells, and a metal-only change on them
============================================================

Run 21 is the base revision with 59 clusters of spare cells, built by
``make final SPARES=1`` in ``build/imphal_cfi_spare`` at eight threads. Run 22
is the first metal-only change on its routed database, ``ID`` version 2 and a
``TILES_DROPPED`` count that stops at 65,535, built by ``make metal-build`` in
``build/imphal_cfi_metal``. How both work is in ``doc/spares.rst``.

Run 21: spare cells
-------------------

.. image:: ../doc/images/layout_spare.png
   :alt: Routed layout of run 21


``flow/spares.tcl`` placed 1,003 cells after global placement (59 clusters
of 17), and all of them reached the final layout with their inputs on their
cluster's tie net (``runs/spares_run21.txt``). The chain stitch after the
tree skipped the 59 spare flops and its buffer sweep kept the 118 spare
buffers, as planned for MO1 (``doc/design_review.rst``). The clock report
stopped on its first try, because the spare flops have no clock; it now skips
``spare_*`` flops, and reads the same flops as before where there are none.

``signoff run signoff/imphal_cfi_spare.toml -j 8 --record`` ended
``SIGNOFF PASS imphal_cfi_spare: 29 passed; not applicable: frozen, antenna,
levels, faults, record`` after 2,302 s (the machine also ran other jobs).

.. code-block:: text

   PASS  slack        36 of 36 items passed
         setup/func/SS  0.017354 ns, u_config_sync.cfg_coef[191]$_DFF_P_/QN to u_whiten.product_i[11][23]$_DFF_P_/D
         hold/func/FF   0.008969 ns
   PASS  ir           drop/VDD 1.6743 % (at most 3), drop/VSS 1.5407 %
   PASS  clocks       port_skew/func/SS/clk 0.0088955 ns (at most 0.045); slew/func/TT 26.689 ps
   PASS  drc          3 of 3 items passed
   PASS  equiv        6 of 6 items passed

.. list-table:: Run 21 against run 17
   :header-rows: 1

   * - Figure
     - Run 17
     - Run 21
     - Source
   * - Placed cells
     - 85,615
     - 86,759 (1,003 spares)
     - sign-off ``size``
   * - Cell area
     - 12,734 um2
     - 12,858 um2
     - sign-off ``placement``
   * - Setup at SS
     - +28.1 ps
     - +17.4 ps
     - sign-off ``slack``
   * - Hold at FF
     - +10.4 ps
     - +9.0 ps
     - sign-off ``slack``
   * - Hold buffers
     - 950
     - 1,066
     - ``make hold-table``
   * - Clock skew on ``clk`` at SS
     - 17.2 ps
     - 20.1 ps
     - ``make clock-report``
   * - Least SRAM clock lead at FF
     - 48.5 ps
     - 47.6 ps
     - ``make clock-report``
   * - Static drop VDD / VSS
     - 1.85% / 1.54%
     - 1.67% / 1.54%
     - sign-off ``ir``
   * - Power on the workload (estimate)
     - 127.0 mW
     - 127.1 mW
     - sign-off ``power``

The spares moved the legalized cells around each cluster, and the tree
builder and repair then gave a slightly different layout: 10.7 ps less setup
slack and 116 more hold buffers, with every target still met. The spares
themselves add 0.4% of the core and draw only leakage.

Own checks on run 21, all passing: ``make spare-floorplan`` (15 of 15,
``spare_flops: 1003 spare cells in 59 clusters, 59 spare flops, 0 of them on
a chain, 0 with a clock other than a tie-low net``) and its selftest, which
sees the item fail with a spare flop wired into a chain and with one on a
clock net; ``make spare-signoff-slvt`` (0.0% SLVT); ``make spare-clock-report``
(``clk`` skew 20.1 ps at SS and 17.0 ps at FF, within 30 ps); ``make
spare-hold-table``; ``make spare-scan-shift`` (16 chains, 12,074 flops, the
spare flops on none); ``make xreset`` on the frozen RTL; and ``make
spare-signoff-equivalence``, which proved the routed netlist equal to the
frozen RTL (``tools/spare_equivalence.txt``).

A build of the same folder at four threads, started by mistake, gave another
layout, and a build at eight threads then gave run 21's DEF and GDS again,
byte for byte (``3fc7466a…`` and ``a9767a5d…``, the sums that sign-off
read). Run 17, rebuilt with the changed stitch script, kept its GDS
(``a0e0b6ca…``), and run 19 its (``ab751b35…``).

Run 22: the metal-only change
-----------------------------

First attempt: the plan's short detect
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The script found the counter's enable ``u_sequencer._191_`` (an ``AO21`` of a
drop and the reset) and, as the widest OR of the counter's ``QN`` outputs that
the incrementer already had, ``u_sequencer._052_`` over bits 0 to 13, with its
complement ``_053_``. Full was then one ``NAND4`` on that complement and the
true outputs of bits 14 and 15, and an ``AO22`` made the new enable. The
router's timing through the spares (``make metal-timing``) missed setup at SS:

.. code-block:: text

   metal timing ss: worst setup -15.9 ps, worst hold 146.9 ps through 10 spares
   u_sequencer.tiles_dropped[1]$_DFFE_PP_/QN   500.7
   u_sequencer._279_/Y (INVx1)                 933.5   after thirteen gates of the ripple carry
   spare_c29_nand4/Y                           965.3
   spare_c29_ao22/Y                           1044.7
   u_sequencer.tiles_dropped[12]$_DFFE_PP_/D  1254.9   slack -15.9

The carry ripples through the incrementer and arrives 533 ps after the clock
edge, too late for two more gates and the enable's inverters. The detect is
now built in parallel: a ``NOR4`` on each group of four ``QN`` outputs and a
``NAND4`` on the four groups. That takes four clusters' ``NOR4`` where the plan
counted one cluster, because the flops have only ``QN`` outputs and each
cluster has one ``NOR4``. Setup through the spares became +85.6 ps.

Second attempt: other nets' masks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first whole sign-off run of the change failed two checks:

.. code-block:: text

   FAIL  frozen       11 of 17 items passed
         fail layer/M5: 6 changes: _0996_ (VIA45 gone from 135.372 47.868), _1006_ (VIA45 gone ...
         fail layer/M6: 4 changes ... fail layer/M7: 2 changes ...
   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 3 pins over; worst spare_c19_nand4/D 0.4429 ns (at most 0.32)

Every net whose pins changed had been routed again whole on M2 to M4, and six
of them had used M5 to M7 before. The slew came from the ring reset's ``QN``
net, taken at its flop 112 um away instead of at the end of its buffer chain.
Nets that only gain a pin now keep their wiring and get a branch from their
nearest old M2 to M4 wire, and every tap is taken past the buffers of a net
(``buffered``). Landing a branch on that net's cell pin failed in three ways
before it worked: the pin had no access point beside the old landing (the
router stopped, DRT-0073), then 13 same-net cut and end-of-line violations
next to the hidden old via, and with a tap on the old wire, 6 cut shorts at
the wire's hidden end vias. The branch now ends on a pin that the script
makes over the old wire segment, 0.5 um long or more where the net has one,
with the segment's vias kept as fixed shapes. The router's full rule check of
the spliced layout found 0 violations.

The next whole run still failed ``frozen`` on one net:

.. code-block:: text

   FAIL  frozen       13 of 17 items passed
         fail layer/M5: 1 changes: u_sequencer._191_ (VIA45 gone from 111.276 43.788)
         fail layer/M6: 1 changes: u_sequencer._191_ (VIA56 gone from 111.276 43.728)

The counter's enable loses its only load to the new ``AO22`` and is routed
again from its driver to the ``AO22``, and its old route climbed to M6. Every
net that the change could cut there (the enable and its two inverted copies)
runs on M5 in the spare-cell revision, so the change needs M5 and M6 and
their vias V4 and V5 for this net. The frozen table now holds M7 to M9 and V6
to V8. Trimming the old route back from the moved pin, instead of routing the
net again, would keep M5 and M6 too; that was not tried.

The run after that failed ``parasitics``:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed
         fail SS: 9 of 94167 loaded nets have no or partial parasitics (unrouted or open?): _0994_, _0996_, _0999_, _1003_, _1007_ and 4 more

The router had drawn the tap pin of each branch as wire along the old
segment, so those nine nets had the segment twice, and the extraction from
the DEF (OpenROAD, as sign-off reads it) cut the loop and left each net in
two parts. The router's own extraction in ``eco/metal/final.tcl`` had joined
them. The splice now drops the doubled pieces and cuts the old segment where
the branch meets it; an extraction from the new DEF in OpenROAD, read with a
throw-away script, joined every pin of the 53 changed nets.

The layout
~~~~~~~~~~

.. image:: ../doc/images/layout_metal.png
   :alt: Routed layout of run 22

At this scale the change cannot be told from run 21: it moves no cell and
adds 53 nets' wiring among 94,000.


Run 22 used 14 spares from five clusters, 2.3 to 28.6 um (x plus y) from the
centre of the registers they serve (``runs/spares_run22.txt``). 22 nets were routed again whole (the new
nets, the tie nets of the used spares, the enable and the two old flop inputs)
and 31 nets got a branch. All new wiring is on M1 to M4 with vias V1 to V3,
and the only other change is the enable's old route on M5 and M6, which is
gone. The change left 0 cells added, removed, resized or moved.

.. code-block:: text

   metal timing ss: worst setup 84.9 ps, worst hold 163.2 ps through 14 spares
   metal timing tt: worst setup 331.0 ps, worst hold 104.2 ps through 14 spares
   metal timing ff: worst setup 465.7 ps, worst hold 71.4 ps through 14 spares

No hold fix was needed, so no spare buffer was used.

``signoff run signoff/imphal_cfi_metal.toml -j 8 --record`` then ended
``SIGNOFF PASS imphal_cfi_metal: 30 passed; not applicable: antenna,
levels, faults, record`` after 2,170 s:

.. code-block:: text

   PASS  frozen       13 of 13 items passed
         ports, clock_tree, placement, base_layers, pins, pin_order, outline: 0 changes
         layer/M7, M8, M9, V6, V7, V8: 0 changes
   PASS  goals        cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 (at most 0)
   PASS  bench        16 of 16 items passed        (the patched bench on the patched RTL)
   PASS  gatesim      24 of 24 items passed        (and on the routed netlist)
   PASS  equiv        6 of 6 items passed          (against the patched RTL's synthesis)
   PASS  slack        setup/func/SS 0.017321 ns, hold/func/FF 0.008969 ns
   PASS  parasitics   3 of 3 items passed

.. list-table:: Run 22 against run 21
   :header-rows: 1

   * - Figure
     - Run 21
     - Run 22
   * - Setup at SS
     - +17.4 ps
     - +17.3 ps
   * - Hold at FF
     - +9.0 ps
     - +9.0 ps
   * - Wire length
     - 521,795 um
     - 523,063 um
   * - Nets rerouted
     - none
     - 53
   * - Cells added, removed, resized, moved
     - none
     - 0, 0, 0, 0
   * - Power on the workload (estimate)
     - 127.07 mW
     - 127.07 mW

Own checks on run 22, all passing: ``make metal-timing`` (above), ``make
metal-floorplan`` (15 of 15, the spares counted apart), ``make metal-slvt``
(0.0%), ``make metal-clock-report`` (as run 21, the tree is not touched),
``make metal-hold-table``, ``make metal-scan-shift`` (16 chains through
``metal.v``), ``make metal-xreset`` on the patched RTL, ``make metal-bench``
and its selftest, and ``make metal-equivalence``, which proved the routed
netlist equal to the patched RTL (``tools/metal_equivalence.txt``). The same
check against the frozen RTL does not pass (exit 2, no answer after 1,042 s).

Runs 17 to 20 with the new scripts
----------------------------------

The stitch, clock report and floorplan check changed, so the four earlier
revisions were built again from a cleared build folder at eight threads. Their
GDS files kept the sums of release 1.2 (``runs/14_release.rst``): run 17
``a0e0b6ca…``, run 18 ``7f212086…``, run 19 ``ab751b35…``, run 20
``627c6bc1…``. The floorplan check and the clock report passed on all four,
the floorplan check with one line more (``spare_flops: no spare cells in this
layout``).

``make signoff-whole`` and ``make eco-signoff-whole`` then ran side by side
on runs 17 and 18, without the release bars:

.. code-block:: text

   PASS  record       18 of 18 items passed
   SIGNOFF FAIL imphal_cfi (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults
   PASS  record       19 of 19 items passed
   SIGNOFF FAIL imphal_cfi_eco (not signed off): 30 passed; failed: rebuilt; not applicable: antenna, levels, faults
         error run: rebuilt.built: there is no file build/imphal_cfi/views/imphal_cfi.lef

The hand-off views of those two builds had not been made. After ``make
views`` and ``make eco-views``, ``signoff run ... --only rebuilt`` passed on
both (5 of 5 items each), so every check of runs 17 and 18 passed, in two
runs. Runs 19 and 20 were not judged again.

Not checked
-----------

The DRC check draws 65 of each die's 325 windows, so most of the 53 changed
nets' wiring was judged by the router's full rule check alone. No mask was
compared by the project: sign-off's frozen check holds M7 to M9 and V6 to V8,
and the figures above say which nets changed on M5 and M6. A second metal-only change would start from run 22, and none was tried.
No release run of ``make signoff`` over the six revisions was made, so the
new ``make signoff`` steps ran only one by one, as listed above.
