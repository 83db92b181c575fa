Run 23: the metal-only change on fewer masks
============================================

Run 22 (``runs/15_spares.rst``) made the metal-only change on the spare-cell
revision (run 21) and routed every net that lost a pin again whole. One of
them, the counter's enable ``u_sequencer._191_``, lost its only load to the
new ``AO22``, and its old route climbed to M6, so run 22 changed M1 to M6 and
V1 to V5, and sign-off's frozen table could hold only M7 to M9 and V6 to V8.
Every changed layer is a new mask. Run 23 is the same change, from the same
patches and the same 14 spares, with the old wiring of each net that loses a
pin cut back instead of routed again. Run 22 stays recorded as it was.

What the trim does
------------------

``eco/metal/patch.tcl`` now keeps the wiring of the nets that lose a pin and
writes, for each of them, the shapes of every pin the net had (kept and lost),
and the shapes of every via about its origin. ``eco/metal/trim.py`` then works
on each such net's routing in the patched DEF, piece by piece as the DEF
writes it (a wire, a via or a patch):

#. The pieces that touch a lost pin go. None of them may lie on a held layer
   (M5 to M9, V4 to V8, ``METAL_HELD_LAYERS`` in ``scripts/metal.mk``).
#. The kept pins and the held wiring must still form one piece; if they do
   not and the net holds nothing from M5 up, it is routed again whole.
#. The pieces that lie on a path between two kept pins or held pieces (the
   blocks of the block-cut tree that span them) stay. What hangs off them and
   reached a lost pin is the dead end, and goes, but for a wire on a metal
   layer of a held via beside it, which stays as that via's landing. Patches
   and other pieces that hang off kept wiring and reached no lost pin stay.
#. A via left with no landing on one of its metal layers goes, as its lone
   pad would break the minimum area.
#. The script stops unless every kept pin touches the remaining wiring, the
   wiring is in one piece with the held pieces, and no lost pin touches it.

A trimmed net that gained a pin gets a branch from its remaining M2 to M4
wiring (``eco/metal/route.tcl``); one with nothing left on M2 to M4 is routed
again whole. A branch now may tap a wire shorter than ``metal(tap_length)``
(0.5 um), such as a landing under a held via, where that wire is more than
``metal(tap_shortcut)`` (5 um) nearer to the new pins than the nearest long
one.

Attempts on the way
~~~~~~~~~~~~~~~~~~~

Each was judged at the trim, the router's rule check of the spliced layout
(``eco/metal/final.tcl``) or sign-off's ``frozen`` check, in a few minutes
each.

#. Pieces joined only where their centre lines met. The enable's M5 patches,
   which sit off the via's centre on its pad, were then joined to nothing,
   and the trim stopped (held wiring without a pin). Pieces now have their
   real extent: wires grown by half the layer's width, vias by their shapes.
#. Dead ends were pruned one leaf at a time. Near the enable's moved load a
   ``VIA23``, a short M3 wire and a ``VIA34`` overlap in a small loop with no
   leaf, so the ``VIA23`` stayed with its M2 pad alone. A second version that
   took out every piece whose removal kept the pins joined also took out the
   tie nets' redundant loops and patches, which is not "as it was". The block-
   cut tree of step 3 keeps loops and patches and takes out the dead end
   alone.
#. On the tie net of cluster 40, the M3 trunk of the tie keeps a ``VIA23``
   whose only M2 wire led to a lost pin: the router's rule check found one
   minimum-area fault (M2, 113.83 91.37 um). Step 4 removes such vias, and the
   check found 0 faults.
#. The gained pins of a trimmed net were first counted among its kept pins,
   which no old wire touches; they are now left out of the trim.

The result
~~~~~~~~~~

.. code-block:: text

   trim: spare_c19_low    trimmed  14 of 114 wiring pieces removed  M1,M2,M3,V1,V2
   trim: spare_c20_low    trimmed  11 of 113 wiring pieces removed  M1,M2,V1
   trim: spare_c28_low    trimmed  36 of 114 wiring pieces removed  M1,M2,M3,V1,V2
   trim: spare_c29_low    trimmed  19 of 106 wiring pieces removed  M1,M2,M3,V1,V2
   trim: spare_c40_low    trimmed  19 of 119 wiring pieces removed  M1,M2,M3,V1,V2
   trim: u_ring._0289_    routed again whole, as nothing is left on the routing layers
   trim: u_ring._0314_    routed again whole, as nothing is left on the routing layers
   trim: u_sequencer._191_  trimmed, branch to its new pins  5 of 31 pieces removed
                          M1,M2,M3,M4,V1,V2,V3  18 held pieces kept
   metal route: branch of u_sequencer._191_ from its M4 wire, 13.1 um
   metal check_drc: 0 violations

The enable keeps its route from the driver over M6 to the ``VIA45`` above its
old load, and the 57 nm M4 landing under that via; only the ``VIA34``, M3,
``VIA23``, M2 and ``VIA12`` down to the moved load went. The branch runs
13.1 um (x plus y) on M2 to M4 from that landing to the ``AO22``'s ``A1``.
The five tie nets of the used spares only lose wiring, so none of them is
routed. The two old inputs of the ring's output flops were two-pin nets, and
nothing of them was left on M2 to M4, so they are routed again whole, on M2
to M4 as before.

Sign-off
--------

``signoff run signoff/imphal_cfi_metal.toml -j 6 --record``, with ``layers``
of the frozen table now M5 to M9 and V4 to V8, ended ``SIGNOFF PASS
imphal_cfi_metal: 30 passed; not applicable: antenna, levels, faults,
record`` (excerpt of its report):

.. code-block:: text

   PASS  frozen       17 of 17 items passed
         ports, clock_tree, placement, base_layers, pins, pin_order, outline: 0 changes
         layer/M5, M6, M7, M8, M9, V4, V5, V6, V7, V8: 0 changes
   PASS  goals        cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 (at most 0)
         nets_rerouted 53
   PASS  equiv        6 of 6 items passed
   PASS  bench        16 of 16 items passed      PASS  gatesim   24 of 24 items passed
   PASS  slack        36 of 36 items passed
         setup/func/SS 0.017348 ns, hold/func/SS 0.0273 ns, hold/func/FF 0.008969 ns
   PASS  electrical   13 of 13 items passed, worst slew spare_c29_nand4/D 0.2832 ns (at most 0.32)
   PASS  ir           drop/VDD 1.6743 %, drop/VSS 1.5407 % (at most 3)
   PASS  lvs          0 shorts, 0 of 94306 nets open
   PASS  routing      0 violations, 0 nets above M7
   PASS  drc          3 of 3 items passed (65 of 325 windows)
   PASS  mutants      96.667 % all, 95 % control
   SIGNOFF PASS imphal_cfi_metal: 30 passed; not applicable: antenna, levels, faults, record

The run wrote its figures to ``runs/signoff.csv``; of the recorded figures
only ``setup_slack_ns`` (0.017321 to 0.017348) and ``wire_length_um``
(523,063 to 522,931) differ from run 22's.

Against run 22
~~~~~~~~~~~~~~

Wiring from ``scripts/metal_windows.py`` (each net's routing pieces in the
change's DEF against run 21's, with every point written out); timing through
the spares from ``make metal-timing``; the rest from the two sign-off runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 22
     - Run 23
   * - Layers changed
     - M1 to M6, V1 to V5
     - M1 to M4, V1 to V3
   * - Held by sign-off's frozen table
     - M7 to M9, V6 to V8
     - M5 to M9, V4 to V8
   * - Nets routed again whole
     - 22 (14 new, 5 tie nets, the enable, 2 flop inputs)
     - 16 (14 new, 2 flop inputs)
   * - Nets with a branch
     - 31
     - 32 (the enable from its M4 landing)
   * - Nets only trimmed
     - none
     - 5 (the tie nets)
   * - New wiring on M2, M3, M4
     - 35.8, 971.2, 358.2 um
     - 27.4, 832.3, 318.1 um
   * - Wiring removed on M2, M3, M4, M5, M6
     - 41.8, 31.2, 11.3, 2.0, 11.0 um
     - 17.3, 20.8, 3.9, 0, 0 um
   * - New vias V1, V2, V3 (removed)
     - 115 (99), 233 (68), 415 (4); V4 4 and V5 4 removed
     - 63 (49), 163 (19), 360 (1); none on V4 or V5
   * - Through the spares, setup and hold at SS
     - +84.9 ps, +163.2 ps
     - +102.7 ps, +165.7 ps
   * - at TT
     - +331.0 ps, +104.2 ps
     - +352.7 ps, +106.1 ps
   * - at FF
     - +465.7 ps, +71.4 ps
     - +489.3 ps, +72.7 ps
   * - Sign-off setup at SS, TT, FF (func)
     - +17.3 ps at SS (TT and FF not written down)
     - +17.3, +227.2, +310.1 ps
   * - Sign-off hold at SS, TT, FF (func)
     - +27.3 ps at SS, +9.0 ps at FF
     - +27.3, +17.1, +9.0 ps
   * - Shift setup at SS, hold at FF
     - +593.6 ps, +9.0 ps
     - +593.6 ps, +9.0 ps
   * - Wire length (sign-off)
     - 523,063 um
     - 522,931 um
   * - Power on the workload (estimate), drop VDD and VSS
     - 127.07 mW, 1.67%, 1.54%
     - 127.07 mW, 1.67%, 1.54%
   * - Router's full rule check, sign-off DRC and LVS
     - 0, pass, clean
     - 0, pass, clean

The worst setup path through the spares improved because the enable now
reaches the ``AO22`` over 13.1 um from the landing near it instead of
routed again from its driver, 34 um away. The block's worst setup path at SS
(``u_config_sync.cfg_coef[191]`` to ``u_whiten.product_i[11][23]``) does not
pass through the change.

The own checks on run 23 (``metal-timing``, ``metal-floorplan``,
``metal-slvt``, ``metal-clock-report``, ``metal-hold-table``,
``metal-scan-shift``, ``metal-xreset``, ``metal-bench`` and its selftest, and
``metal-equivalence``) ran as steps of the release run of release 1.3
(``runs/17_release.rst``).

The picture
~~~~~~~~~~~

.. image:: ../doc/images/layout_metal.png
   :alt: Routed layout of run 23 with the spare clusters marked

The picture of run 23 marks in yellow the five clusters that hold the 14
spares in use, and in grey the 54 clusters left free. The layout is drawn 40%
darker so that the marks stand out. The picture of the spare-cell revision
(``doc/images/layout_spare.png``) marks all 59 clusters in yellow.

DRC windows of the change
-------------------------

Sign-off's DRC check draws 65 of the die's 325 windows (25 by 13, of 9.83 by
9.45 um) a run. ``make metal-windows`` (``scripts/metal_windows.py``) lists the windows that hold a
piece of the change's new or removed wiring, and which draws took them: the
whole run's own draw and further runs of ``signoff run
signoff/imphal_cfi_metal.toml -j 4 --only drc --seed N``, each with its own
``--out build/signoff_drc/seedN``.

The whole run's draw and six more (seeds 1 to 6, ``-j 4``, two side by side,
about 23 minutes each) all passed, ``PASS drc 3 of 3 items passed``, with
0 violations beyond a stock block's. Together they took 11 of the 21 windows
that hold the change's wiring:

.. code-block:: text

     window            x_um            y_um new nets  removed  drawn by
    11,4     108.11-117.94    37.80-47.25          1        0  whole run
    12,4     117.94-127.76    37.80-47.25          3        1  none
    13,4     127.76-137.59    37.80-47.25          1        0  seed 3
    14,4     137.59-147.42    37.80-47.25          1        0  none
    15,4     147.42-157.25    37.80-47.25          1        1  whole run, seed 1, seed 2, seed 4, seed 6
    10,5      98.28-108.11    47.25-56.70          1        0  none
    11,5     108.11-117.94    47.25-56.70         10        1  seed 1
    12,5     117.94-127.76    47.25-56.70          2        0  none
    13,5     127.76-137.59    47.25-56.70          9        1  seed 4, seed 5
    11,6     108.11-117.94    56.70-66.15          3        0  none
    12,6     117.94-127.76    56.70-66.15          7        7  none
    13,6     127.76-137.59    56.70-66.15         11       10  none
    10,7      98.28-108.11    66.15-75.60          7        3  none
    11,7     108.11-117.94    66.15-75.60         24        4  none
    12,7     117.94-127.76    66.15-75.60          4        0  none
    13,7     127.76-137.59    66.15-75.60          9        2  seed 2, seed 3, seed 6
    11,8     108.11-117.94    75.60-85.05         13        1  seed 4
    12,8     117.94-127.76    75.60-85.05          2        0  whole run
    13,8     127.76-137.59    75.60-85.05          1        0  whole run
    11,9     108.11-117.94    85.05-94.50         21        5  seed 1, seed 2
    12,9     117.94-127.76    85.05-94.50         13        4  seed 2, seed 3, seed 4, seed 5
   metal windows: 21 windows hold change wiring; 11 drawn by 7 draws, 10 not drawn: 12,4 14,4 10,5 12,5 11,6 12,6 13,6 10,7 11,7 12,7

The six further draws were the most that this record allows, so 10 windows
with change wiring stayed undrawn, among them the busiest: (11,7) with 24 new
nets' wiring and (13,6) and (12,6), where the trim and the branches of the
counter's detect lie. Their wiring has been judged only by the router's full
rule check of the spliced layout (0 violations), by sign-off's ``routing``
check (0 violations, no opens or shorts) and by ``lvs``. The draws do not
spread evenly: window (15,4) was taken by five of the seven.
