Run 24: the smaller-outline derivative, first layout (open)
===========================================================

The derivative ``imphal_cfi_dense`` is the block in a smaller slot of the
chip, 231.12 x 115.56 um (26,708.2 um2, 11.5% below the base), with the
metal-only change's function and the spare-cell revision's spares. This
record holds what was run on it so far. It has not had a whole sign-off run,
the drop has been judged at one of the 32 alignments of the bump grid, and
the derivative is not part of a release.

How it is built
---------------

``make DENSE=1 TARGET`` (``make dense-TARGET``) builds in
``build/imphal_cfi_dense``, with what differs in ``flow/dense.mk`` and
``flow/dense.tcl``:

* The sources are a patched copy in ``build/imphal_cfi_dense/src``, made by
  ``make dense-source`` from the frozen RTL, bench and models and the fixed
  list of patches in ``eco/dense/`` (copies of the metal-only change's two
  patches as they stood for run 23), so that a later metal-only change, which
  would edit ``eco/metal/``, cannot change the derivative.
* The die (``floorplan(die)`` 231.12 x 115.56), the placement density
  (``place(density)`` 0.75) and the egress group's start (``pins(egress_x0)``
  121.4 um) are set in ``flow/dense.tcl``. The stages read it in the place of
  the hook file, and it sources the hook file in turn, so ``flow/settings.tcl``
  and the stamps of the other revisions stay as they were (their stamp files
  were not rewritten when the switch was added).
* Spares are placed by ``flow/spares.tcl`` as in the spare-cell revision.
* The floorplan check takes the derivative's start ceiling, 72%, only from
  its make target (``FLOORPLAN_START_MAX`` in ``flow/dense.mk``); every other
  revision is held to 62 +- 3%. ``make dense-floorplan-selftest`` runs the
  check on the derivative's layout held to the base's target and to a ceiling
  of 70%, and both fail on ``utilization``.

D1: why the patched RTL synthesizes to 3,399 more cells
-------------------------------------------------------

The frozen RTL synthesizes to 80,861 cells and the patched RTL to 84,260,
though the patches change a constant of the ring and one enable of the
sequencer. Synthesis (``make synth`` at eight threads, the same script and
libraries) was run on copies of the sources under ``build/d1``: the frozen RTL
copied to another folder, the frozen RTL with one comment line added to the
sequencer, each of the two RTL patches alone, and both (the patched RTL).
Cells by unit, from each run's ``reports/synth_cells.txt``, with the change
against the frozen RTL:

.. code-block:: text

   unit            frozen RTL  frozen, copied  comment only    ring patch  sequencer patch  both (patched)
   gen_lane[0]     8657 (  +0)   8657 (  +0)   8657 (  +0)   8627 ( -30)   8700 (  +43)   8911 ( +254)
   gen_lane[1]     8672 (  +0)   8672 (  +0)   8672 (  +0)   8603 ( -69)   8662 ( -10)    8928 ( +256)
   gen_lane[2]     8692 (  +0)   8692 (  +0)   8692 (  +0)   8676 ( -16)   8826 ( +134)   8909 ( +217)
   top             1406 (  +0)   1406 (  +0)   1406 (  +0)   1322 ( -84)   1298 ( -108)   1259 ( -147)
   u_config_sync   1868 (  +0)   1868 (  +0)   1868 (  +0)   1902 ( +34)   1869 (   +1)   1870 (   +2)
   u_corner_turn   2882 (  +0)   2882 (  +0)   2882 (  +0)   2878 (  -4)   2875 (   -7)   2893 (  +11)
   u_egress         436 (  +0)    436 (  +0)    436 (  +0)    453 ( +17)    441 (   +5)    449 (  +13)
   u_integrator    3616 (  +0)   3616 (  +0)   3616 (  +0)   3624 (  +8)   3671 (  +55)   3655 (  +39)
   u_ring          1685 (  +0)   1685 (  +0)   1685 (  +0)   1709 ( +24)   1686 (   +1)   1681 (   -4)
   u_sequencer      292 (  +0)    292 (  +0)    292 (  +0)    304 ( +12)    305 (  +13)    297 (   +5)
   u_spectral     19452 (  +0)  19452 (  +0)  19452 (  +0)  19483 ( +31)  19685 ( +233)  20433 ( +981)
   u_whiten       22929 (  +0)  22929 (  +0)  22929 (  +0)  23023 ( +94)  23427 ( +498)  24701 (+1772)
   total          80861 (  +0)  80861 (  +0)  80861 (  +0)  80880 ( +19)  81717 ( +856)  84260 (+3399)

(``u_core_reset``, ``u_ingress`` and ``u_ring_reset`` differ by at most three
cells and are left out.) The two changed units, ``u_ring`` and
``u_sequencer``, differ by 4 and 5 cells in the patched netlist. The rest
lies in the arithmetic of the whitener (+1,772), the spectral engine (+981)
and the three lanes (+727): synthesis maps for timing over the whole design,
and any change to the logic, however small, moves it to another result for the
multipliers and adders (its own estimate of the worst path moved from the
whitener's products to a lane's multiplier). A copy in another folder and a
comment gave the same netlist, so the difference does not come from the
files' names or text. The ring patch alone gave 19 more cells, the sequencer
patch alone 856 more, and both 3,399 more: the effects do not add up, as for
a result that a small change moves at random. In area, the patched netlist is
320 um2 (2.6%) larger at scan size (12,485.6 against 12,165.8 um2).

With it, the derivative starts at 71.1% of its core (12,485.6 um2 of cells at
scan size and 5,983.4 um2 of SRAMs in 25,964.1 um2; 69.9% for the frozen
netlist), within the 72% ceiling.

The first layout
----------------

``make dense-build`` at eight threads took the patched netlist through
floorplan, placement, the clock tree, routing and the final stage in 5.5
minutes (``build/imphal_cfi_dense``); the floorplan's own queries placed the
macros as in the base, into the smaller core: the bank field in the south-west
(x 7.1 to 122.3 um, two rows of four facing pairs, 84 um tall), the register
file at x 132.9 um against the south edge, the lane SRAMs at x 158.2 and 215.4
um. The strip above the bank field is 28.1 um tall (about 36 um in the base).

.. list-table:: Run 24 against run 21, from the flow's reports (router's
   extraction, not sign-off)
   :header-rows: 1

   * - Figure
     - Run 21
     - Run 24
   * - Die
     - 245.70 x 122.85 um
     - 231.12 x 115.56 um
   * - Utilization at the floorplan
     - 61.7%
     - 71.1%
   * - Utilization at the end (cells and SRAMs over the core)
     - 64.1%
     - 74.3%
   * - Standard cells, area
     - 86,759 cells, 12,858.4 um2
     - 90,715 cells, 13,304.2 um2
   * - Spares
     - 1,003 in 59 clusters
     - 986 in 58 clusters
   * - Global-route overflow (gcells)
     - 1
     - 2
   * - Router's rule check at route and final
     - 0
     - 0
   * - Worst setup at SS, route and final
     - +12.8 ps, +12.3 ps
     - +17.9 ps, +19.3 ps
   * - Worst hold, route and final
     - +10.5 ps, +9.6 ps
     - +11.1 ps, +11.0 ps
   * - Hold buffers (clock stage and route)
     - 1,066 (``make spare-hold-table``)
     - 704 and 585 inserted in the two stages' repairs (from the logs; the
       hold table was not made)

Both overflowed gcells are horizontal, each one track over its capacity, in
the north strip just above the bank field (x 44.5 um, y 89.5 to 90.6 um),
where the whitener's cells lie over the banks' north row; the router closed
them (0 faults). The bank channels have none. The first build, with the
egress group at 121.5 um, had 11 such gcells in the same strip (x 59.9 to
76.9 um and 108.9 um), +14.0 ps of setup and +10.4 ps of hold at the final
stage; it ended 49.99 um from the north-east corner, so the group now starts
at 121.4 um, and that build is not kept. The difference between the two
builds is the usual spread of a layout under a small change, not a finding.

``make dense-signoff-floorplan`` on this layout passed 15 of 15 items: the
2:1 outline, the start of 71.1% (at most 72), the pins' sides and order, the
ingress span, the egress group from x 121.39 to 181.03 um, 50.09 um from the
north-east corner, 12,074 flops on 16 chains, the 986 spares off the chains
and unclocked, and no net above M7.

Own checks run on run 24:

.. code-block:: text

   make dense-signoff-slvt     PASS slvt_share: 0.0% SLVT (at most 25%)
   make dense-clock-report     clk skew 24.5 ps at SS, 17.8 ps at FF (at most 30); ring_clk 10.0 and 9.0 ps;
                               least SRAM lead 52.3 ps at FF (gen_bank[10], aim 40 ps)
   make dense-scan-shift       SCAN SHIFT PASS: 16 chains, 12074 flops, 1034 cycles, through final.v
   make dense-xreset           XRESET PASS on build/imphal_cfi_dense/src/rtl (the patched RTL)
   make dense-hold-table       1,289 hold buffers (514 shift, 140 flop to flop, 635 at ports), against
                               1,066 in run 21
   make dense-signoff-equivalence
                               EQUIVALENT (exit 0): the routed netlist equals the patched RTL

Drop at the alignments of the bump grid
---------------------------------------

``scripts/dense_bumps.py`` writes sign-off's power sources for an alignment
of the chip's bump grid with the slice, by the rule that gave the base's
sources (at the base's alignment it gives the committed 75 points a net
exactly), and ``scripts/dense_ir_sweep.sh`` (``make dense-ir-sweep``) writes
a configuration under ``build/dense_ir`` for each of the 32 alignments and
runs ``signoff run ... --only ir`` on each with its own ``--out``.

At the base's alignment (offset 0, 0: 72 ``VDD`` and 75 ``VSS`` source
points: the base's ``VDD`` strap at x = 231.93 um under the bump at
(225.2, 61.4) um lies outside the smaller die), ``signoff run build/dense_ir/x0_y0.toml -j 2 --only
ir --out build/dense_ir/x0_y0`` on run 24 passed:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1125 s
         drop/VDD 1.5536 % (at most 3), 10.9 mV at u_corner_turn.gen_bank[3].u_bank.u_ram (60.718, 23.328)
         drop/VSS 1.5359 % (at most 3), 10.8 mV at u_corner_turn.gen_bank[0].u_bank.u_ram (11.308, 22.944)

The same offset on the first build (egress at 121.5 um) gave 1.5816% and
1.5343%. One more offset was judged the same way on run 24, a shift of one
pitch east (offset 4/4, 0), where every bump has the other net:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1167 s
         drop/VDD 1.888 % (at most 3), 13.2 mV at clkbuf_leaf_27_clk (3.888, 9.99)
         drop/VSS 1.3699 % (at most 3), 9.59 mV at u_corner_turn.gen_bank[4].u_bank.u_ram (69.196, 22.944)

A first run at offset 2/4, 2/4 was stopped unfinished to leave the machine
to the release run; run again, it gave, with 48 ``VDD`` and 53 ``VSS``
source points (the pads then fall between rows of the grid's old places):

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1333 s
         drop/VDD 1.4971 % (at most 3), 10.5 mV at clkbuf_leaf_16_clk (75.006, 43.47)
         drop/VSS 1.3017 % (at most 3), 9.11 mV at gen_lane[1].u_lane.u_spectrum_ram.u_ram (222.721, 30.816)

At offset 6/4, 2/4 (50 ``VDD`` and 52 ``VSS`` points) the same check gave
1.3713% ``VDD`` at ``gen_lane[1]``'s SRAM and 1.276% ``VSS`` (1,400 s).

The other 28 offsets have not been judged, so the worst offset is not known,
and the committed configuration is fed at offset 0, 0 for now, which is not
the worst of the four judged (``VDD`` is 0.33 points worse one pitch east,
with the south-west corner under a ``VSS`` bump).

What is open
------------

* The drop at the other alignments, and so the worst offset that the
  committed configuration is to be fed at: the sweep was not run, since one
  ``--only ir`` run (which simulates the workload for the activity) took
  19 minutes at two cores on the loaded machine, and the 32 runs did not fit
  beside the release run of release 1.3.
* A whole sign-off run of ``signoff/imphal_cfi_dense.toml`` (setup, hold,
  DRC, LVS, bench and gate simulation of the patched bench, equivalence and
  the rest), and the integration notes of its views. The views of run 24 are
  committed in ``views/dense`` (``make DENSE=1 commit-views``) but have not
  been judged by sign-off's ``rebuilt``.
* The floorplan's region areas against what each region needs, and the
  layout picture with the regions and spares marked.
* ``make signoff`` does not build or judge the derivative yet, and CI does not
  take it.
