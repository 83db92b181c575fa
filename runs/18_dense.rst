Run 24: the smaller-outline derivative
======================================

The derivative ``imphal_cfi_dense`` is the block in a smaller slot of the
chip, 231.12 x 115.56 um (26,708.2 um2, 11.5% below the base), with the
metal-only change's function and the spare-cell revision's spares. Run 24
is its layout. ``signoff run signoff/imphal_cfi_dense.toml -j 8 --record``
ended in SIGNOFF PASS on it at the worst of 32 alignments of the chip's bump
grid, and this record sets it against run 21, the spare-cell revision, which
has the base's outline, the frozen RTL and the same spares.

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

The layout
----------

.. image:: ../doc/images/layout_dense.png
   :alt: Routed layout of run 24 with its four regions and 58 spare clusters

``make dense-build`` at eight threads takes the patched netlist through
floorplan, placement, the clock tree, routing and the final stage in about
six minutes (``build/imphal_cfi_dense``). On 23 December 2026 a build on an
empty ``build/`` gave run 24's DEF again byte for byte (``cdaa2cbd…``, the
sum in ``runs/release_sums.txt``). The floorplan's own queries placed the
macros as in the base, into the smaller core: the bank field in the
south-west (x 7.1 to 122.8 um, y 2.2 to 86.3 um, two rows of four facing
pairs), the register file at x 132.9 um against the south edge, the lane
SRAMs at x 158.2 um (two) and 215.4 um (169.1 and 230.0 um in run 21). The
strip above the bank field is 28.2 um tall (35.5 um in the base). The picture
(``make dense-picture``) marks the four regions in cyan and the spare
clusters in yellow.

.. list-table:: Run 24 against run 21
   :header-rows: 1

   * - Figure
     - Run 21
     - Run 24
     - Source
   * - Die
     - 245.70 x 122.85 um (30,184.2 um2)
     - 231.12 x 115.56 um (26,708.2 um2)
     - sign-off ``goals``
   * - Utilization at the floorplan (scan-size cells and SRAMs over the core)
     - 61.7%
     - 71.1%
     - floorplan check
   * - Utilization at the end (placed cells and SRAMs over the core)
     - 64.1%
     - 74.3%
     - flow's final summary
   * - Placed standard cells, area
     - 86,759, 12,858.4 um2
     - 90,715, 13,304.2 um2
     - flow's final summary, ``scripts/unit_cells.py``
   * - Spares
     - 1,003 in 59 clusters
     - 986 in 58 clusters
     - ``make dense-signoff-floorplan``
   * - Overflowed gcell edges, first global route and after the route
       stage's repair
     - 1, 1
     - 10, 2
     - ``make dense-floorplan-regions``, flow's route report
   * - Router's rule faults
     - 0
     - 0
     - sign-off ``routing``
   * - Wire length
     - 521,795 um
     - 536,077 um (+2.7%)
     - sign-off ``record`` figures
   * - Setup at SS (func)
     - +17.4 ps
     - +26.4 ps
     - sign-off ``slack``
   * - Hold at FF
     - +9.0 ps
     - +10.9 ps
     - sign-off ``slack``
   * - Hold buffers
     - 1,066
     - 1,289
     - ``make dense-hold-table``
   * - ``clk`` skew at SS and FF, least SRAM lead at FF
     - 20.1 ps, 17.0 ps, 47.6 ps
     - 24.5 ps, 17.8 ps, 52.3 ps
     - ``make dense-clock-report``
   * - Power on the workload at TT (estimate)
     - 127.1 mW
     - 128.4 mW
     - sign-off ``power``
   * - Static drop, worst alignment
     - 1.67% ``VDD``, 1.54% ``VSS`` (the base's one alignment)
     - 2.13% ``VDD``, 1.43% ``VSS`` at 5/4, 0 (worst ``VSS`` of all
       offsets 1.86%)
     - sign-off ``ir``

Run 21's figures are those of its record (``runs/15_spares.rst``); its
slack at TT and the scan mode below comes from ``signoff run
signoff/imphal_cfi_spare.toml -j 3 --only slack,power,routing`` on run 21
rebuilt byte for byte on 23 December 2026, which gave its recorded setup,
hold, power and wire length again.

Cells by unit
~~~~~~~~~~~~~

Placed standard cells by unit in the final DEFs, from ``scripts/unit_cells.py
build/imphal_cfi_spare/final.def build/imphal_cfi_dense/final.def`` (taps,
end caps, fillers and SRAMs left out; the top-level cells by the name the
flow gives them):

.. code-block:: text

   unit                         run 21     run 24   change   run 21 um2   run 24 um2   change
   lanes                         25912      26406     +494       3720.4       3756.6    +36.2
   whitener                      21994      22760     +766       3042.1       3127.7    +85.6
   spectral engine               19159      19658     +499       2931.0       2977.8    +46.8
   repair buffers                 4014       5935    +1921        339.3        540.7   +201.3
   integrator                     3579       3448     -131        783.0        767.8    -15.1
   corner turn (banks)            2873       2867       -6        509.0        511.7     +2.7
   config sync                    1867       1869       +2        382.8        384.0     +1.1
   ring                           1683       1681       -2        411.3        411.0     -0.3
   clock tree                      961       1378     +417        169.7        257.1    +87.4
   hold buffers                   1066       1289     +223         89.0        106.3    +17.3
   other top-level cells          1326       1099     -227        128.7        112.4    -16.3
   spares                         1003        986      -17        127.3        125.2     -2.2
   egress                          433        446      +13         82.2         82.8     +0.7
   port buffers                    323        322       -1         24.0         24.2     +0.3
   sequencer                       292        297       +5         45.8         46.3     +0.5
   ingress                         228        228       +0         64.8         64.8     -0.0
   u_core_reset                     33         34       +1          5.7          5.6     -0.0
   u_ring_reset                     13         12       -1          2.4          2.3     -0.1
   total                         86759      90715    +3956      12858.4      13304.3   +445.9

Of the 3,956 more cells, synthesis gave 3,399 (the D1 table above, mostly in
the whitener, the spectral engine and the lanes). The layout's repair
restructures logic and names its new cells at the top level (``remap``,
``rebuffer``), so the units' own counts fall below synthesis's and the repair
row grows: 1,921 more repair cells than in run 21, on a netlist whose
synthesis estimate of the worst path had moved to a lane's multiplier (D1).
The clock tree has 417 more buffers: ``clk``'s own tree has 124 leaf buffers
against 96 and one more level of branch buffers (levels 0 to 10 against 0 to
9), and the gated subtrees have more leaves
(the spectral engine's 208 against 122, lane 0's 110 against 59, the ring's
147 against 120), with the same tree settings; why the tree builder formed
more clusters was not traced. The spare script placed 58 clusters of 17 in
the smaller core, one fewer than in run 21.

Regions and routing
~~~~~~~~~~~~~~~~~~~

``make dense-floorplan-regions`` and ``make spare-floorplan-regions`` (run
earlier the same day on the same DEFs; their folders were not kept) give each region's free
area (the region less its macros) against the cell area in it and against
the area those cells need at the placement density (0.75 in run 24, 0.68 in
run 21), with cells counted by their centre:

.. code-block:: text

   region       run 24: free um2  cells um2   used  need/free   run 21: free um2  cells um2   used  need/free
   north strip           3432.1     2554.1  74.4%      99.2%             4319.3     2745.7  63.6%      93.5%
   bank field            4751.4     2356.9  49.6%      66.1%             4751.4     1797.5  37.8%      55.6%
   centre                3909.9     2753.8  70.4%      93.9%             5484.4     3270.3  59.6%      87.7%
   east                  7887.2     5795.1  73.5%      98.0%             8854.3     5206.7  58.8%      86.5%
   core                 19980.7    13459.8  67.4%      89.8%                  -          -  55.6%          -

Every region fits: the fullest, the north strip, needs 99.2% of its free
area at 0.75, and the placer moved the rest of the whitener into the bank
channels, where the field still has a third of its free area left: 63% of
the whitener's cell area lies in the strip and 37% in the channels (71% and
29% in run 21). The strip is the region with the least room to spare; a
netlist that grows by more than about 1% in the whitener would have to spill
further into the channels.

The first global route of the clock-tree database (``flow/congestion_map.tcl``,
the route stage's layers and adjustment) overflowed 10 gcell edges by one
track each, all horizontal, in the strip's south rows and at the mouths of
the channels under it; run 21 had 1. After the route stage's repair 2 were
left (x 44.5 um, y 89.5 to 90.6 um, just above the bank field), and detailed
routing ended with 0 rule faults. The fullest edges, in wires across a 0.57
um gcell's edge on M2 to M7 (the router's usage count):

.. code-block:: text

   place                      run 24                            run 21
   north strip, horizontal    23 at y 86.6 um (x 55.9 to 71.2)  23
   north strip, vertical      22                                23
   bank channels, vertical    27 at (47.9, 62.7) um             24 at (49.0, 57.6) um
   bank channels, horizontal  18                                17
   whole core                 28 at y 114.6 um (x 82 to 85, under the ingress pins)

.. image:: ../doc/images/congestion_dense.png
   :alt: Wiring demand of run 24's first global route

.. image:: ../doc/images/congestion_spare.png
   :alt: Wiring demand of run 21's first global route

The maps (``make dense-picture``, from ``scripts/demand_map.py``) show use,
red at 24 wires or more; capacity is known only on the overflowed edges
(``tools/README.rst``). Run 24's channels carry the whitener's wiring down
between the facing banks, the strip's south rows the buses from the ingress
pins into the field.

Sign-off
--------

``signoff run signoff/imphal_cfi_dense.toml -j 8 --record --out
build/signoff/imphal_cfi_dense`` on run 24 with the supply at the worst
offset, 23 December 2026 from 08:55 to 09:11 UTC (about 16 minutes, beside
the end of CI on a clone):

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 163 s
   PASS  slack        36 of 36 items passed, 243 s
   PASS  lvs          7 of 7 items passed, 256 s
   PASS  bench        16 of 16 items passed, 302 s
   PASS  routing      6 of 6 items passed, 728 s
   PASS  power        4 of 4 items passed, 796 s
   PASS  clocks       16 of 16 items passed, 820 s
   PASS  drc          3 of 3 items passed, 857 s
   PASS  ir           2 of 2 items passed, 876 s
   PASS  gatesim      24 of 24 items passed, 881 s
   PASS  mutants      2 of 2 items passed, 970 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS imphal_cfi_dense: 29 passed; not applicable: frozen, antenna, levels, faults, record

Items from its ``report.json``:

.. code-block:: text

   routing   opens 0 of 97302 signal nets open; rules 0 violations; shorts 0 shorts; top_layer 0 nets above M7
   drc       deck ran 258 rules; note: the deck ran on 58 of the die's 288 windows; --seed draws others
   ir        drop/VDD 2.1266 % (at most 3), 14.9 mV at clkbuf_leaf_27_clk (3.888, 9.99)
             drop/VSS 1.4266 % (at most 3), 9.99 mV at clkbuf_leaf_114_clk (83.862, 7.56)
   power     total 128.4 mW on the run test=workload, mode func, corner TT
   clocks    port_skew/func/SS/clk 0.011174 ns (at most 0.045); slew/func/TT 22.203 ps (at most 60)
   gatesim   synth/... and final/test=... pass from seed1, seed2, seed3, ones, for each of the 12 bench runs
   goals     gate_interval_product 1836 (at most 2047); die_area_um2/min 26708 (at least 26704),
             die_area_um2/max 26708 (at most 26714)

The bench ran the patched bench on the patched RTL (``single`` reads ``ID``
``0x43464902``), coverage was 99.6% of lines and branches, and mutants 96.7%
of all and 95% of control mutants killed, with the base's two survivors in
``cfi_lane_fit.sv``. The ``record`` figures went to ``runs/signoff.csv``.

Setup and hold
~~~~~~~~~~~~~~

Worst slack of each kind in sign-off's ``slack`` check, in ps:

.. code-block:: text

   mode   corner  setup           hold            output setup    output hold
                  run 21 run 24   run 21 run 24   run 21 run 24   run 21 run 24
   func   SS        17.4   26.4     27.3   32.2    274.5  246.5    122.1  129.6
   func   TT       227.2  231.1     17.1   19.3    355.2  339.8     78.5   84.8
   func   FF       310.1  313.3      9.0   10.9    400.5  391.1     53.3   60.3
   shift  SS       593.6  626.7     27.3   32.2   5041.8 5126.0     85.7   94.3
   shift  TT       701.9  716.7     17.1   19.3   5187.0 5238.5     57.2   63.0
   shift  FF       760.2  765.9      9.0   10.9   5267.5 5299.6     39.9   45.4

The worst setup path at SS runs from the corner turn's sample register
``u_corner_turn.smp_data[28]`` to the window's ``imag_lower[22]`` in the
spectral engine: 27 cells through the window's product and adder tree, 774
ps of data, with the launch flop's clock 58 ps later than the capture flop's.
The corner turn's flops sit in the bank field behind 11 buffers of ``clk``
(408 ps), the window's behind the spectral engine's clock gate and 9
buffers after it (350 ps). In run 21 the worst path ran from the
configuration synchronizer's coefficient register into the whitener's
product (+17.4 ps). At TT and FF the worst setup is the register file's own
read-to-write arc, which rests on its typical-only view. The worst hold, +10.9
ps at FF in both modes, is a scan link from a lane's multiplier register to
the sweep's ``sum_kky[22]`` scan input, against run 21's scan link in the
spectral engine's FFT (+9.0 ps).

Hold buffers, skew and leads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make dense-hold-table`` counts 1,289 hold buffers (all inserted by the
clock-tree and route stages' repairs): 514 on scan links, 140 flop to flop,
635 at ports, none before an SRAM (``runs/hold_buffers_run24.txt``), against
1,066 in run 21. ``make dense-clock-report`` gives ``clk`` a skew of 24.5 ps
at SS and 17.8 ps at FF (bound 30 ps) over 11,168 flops, ``ring_clk`` 10.0
and 9.0 ps, and a least SRAM clock lead of 52.3 ps at FF (bank 10; aim 40
ps). Sign-off's port register skew is 11.2 ps on ``clk`` at SS (at most 45).

Power and drop
~~~~~~~~~~~~~~

Power on the sustained workload is 128.4 mW at TT, an estimate on the
SRAMs' typical-only views, 1.3 mW above run 21: the 1,921 more repair cells
and 417 more clock buffers, on 2.7% more wire.

The drop was judged by sign-off's own ``ir`` check at each of the 32
alignments of the bump grid (``make dense-ir-sweep``, seven offsets side by
side at two cores each, 8.6 to 8.7 minutes an offset, 42 minutes in all on
23 December 2026; ``runs/dense_ir_sweep_run24.txt``). ``scripts/dense_bumps.py``
writes the source points of an offset by the rule that gave the base's
(each 16 um pad on the M9 straps of its net wholly under it, sampled at the
pad's centre and 6 um either side; at the base's alignment it gives the
base's 75 points a net exactly), and ``scripts/dense_ir_sweep.sh`` writes a
configuration under ``build/dense_ir`` for each offset and runs ``signoff run
... --only ir`` on it with its own ``--out``:

.. code-block:: text

   offset (pitch)   VDD_%   VSS_%  sources
   x 0.00, y 0.00   1.554   1.536  72 VDD, 75 VSS
   x 0.25, y 0.00   1.509   1.673  69 VDD, 63 VSS
   x 0.50, y 0.00   1.622   1.363  66 VDD, 66 VSS
   x 0.75, y 0.00   1.632   1.368  75 VDD, 66 VSS
   x 1.00, y 0.00   1.888   1.370  63 VDD, 69 VSS
   x 1.25, y 0.00   2.127   1.427  57 VDD, 63 VSS   (worst)
   x 1.50, y 0.00   1.617   1.326  60 VDD, 69 VSS
   x 1.75, y 0.00   1.501   1.284  78 VDD, 69 VSS
   x 0.00, y 0.25   1.595   1.724  63 VDD, 66 VSS
   x 0.25, y 0.25   1.568   1.857  60 VDD, 56 VSS   (worst VSS)
   x 0.50, y 0.25   1.723   1.534  58 VDD, 59 VSS
   x 0.75, y 0.25   1.732   1.490  67 VDD, 59 VSS
   x 1.00, y 0.25   1.936   1.503  57 VDD, 62 VSS
   x 1.25, y 0.25   2.107   1.557  52 VDD, 56 VSS
   x 1.50, y 0.25   1.675   1.452  54 VDD, 61 VSS
   x 1.75, y 0.25   1.547   1.418  69 VDD, 61 VSS
   x 0.00, y 0.50   1.381   1.177  51 VDD, 55 VSS
   x 0.25, y 0.50   1.533   1.175  47 VDD, 49 VSS
   x 0.50, y 0.50   1.497   1.302  48 VDD, 53 VSS
   x 0.75, y 0.50   1.446   1.171  60 VDD, 53 VSS
   x 1.00, y 0.50   1.357   1.227  54 VDD, 57 VSS
   x 1.25, y 0.50   1.567   1.308  51 VDD, 49 VSS
   x 1.50, y 0.50   1.371   1.276  50 VDD, 52 VSS
   x 1.75, y 0.50   1.289   1.288  59 VDD, 52 VSS
   x 0.00, y 0.75   1.556   1.270  63 VDD, 69 VSS
   x 0.25, y 0.75   1.811   1.320  57 VDD, 63 VSS
   x 0.50, y 0.75   1.480   1.228  60 VDD, 69 VSS
   x 0.75, y 0.75   1.435   1.231  78 VDD, 69 VSS
   x 1.00, y 0.75   1.412   1.307  72 VDD, 75 VSS
   x 1.25, y 0.75   1.429   1.383  69 VDD, 63 VSS
   x 1.50, y 0.75   1.472   1.330  66 VDD, 66 VSS
   x 1.75, y 0.75   1.432   1.347  75 VDD, 66 VSS

All 32 pass the 3% limit. The worst, 2.127% ``VDD`` at 5/4 of a pitch
east, lies at a clock buffer in the south-west corner (3.9, 10.0) um, where
the nearest ``VDD`` point of that alignment is 23 um east and 45 um north;
the same corner is the worst at 4/4 (1.888%) and 5/4, 1/4 (2.107%). The
worst ``VSS``, 1.857% at 1/4, 1/4, lies under bank 0. The offsets half a
pitch north have the least drop on both rails (at most 1.57%), though they
have the fewest source points (47 to 60 a net); why was not examined.
The committed configuration is fed at 5/4, 0, and the whole run above
judged it there. Ten of these offsets, judged earlier the same day on the
same DEF, gave the same figures to the last digit.

Own checks
----------

Run on run 24 (the same DEF), each passing:

.. code-block:: text

   make dense-signoff-floorplan   15 of 15: the 2:1 outline, start 71.1% (at most 72), pin sides and order,
                                  the egress group from x 121.39 to 181.03 um (50.09 um from the north-east
                                  corner), 12,074 flops on 16 chains, 986 spares off the chains and unclocked,
                                  no net above M7
   make dense-floorplan-selftest  the check fails on utilization held to 62% and to 70%
   make dense-signoff-slvt        0.0% SLVT (at most 25%)
   make dense-clock-report        clk skew 24.5 ps at SS, 17.8 ps at FF; least SRAM lead 52.3 ps at FF
   make dense-hold-table          1,289 hold buffers
   make dense-scan-shift          SCAN SHIFT PASS: 16 chains, 12074 flops, 1034 cycles, through final.v
   make dense-xreset              XRESET PASS on build/imphal_cfi_dense/src/rtl (the patched RTL)
   make dense-signoff-equivalence EQUIVALENT (exit 0): the routed netlist equals the patched RTL

The clock report and hold table were run again on 23 December 2026; the
others ran earlier, on the same DEF. ``make signoff`` runs all of them again
on its own rebuild; in release 1.4's run (``runs/19_release.rst``) each
passed on a rebuild equal to run 24 byte for byte, with the derivative's
whole run in SIGNOFF PASS and its record matched. CI takes the derivative through detailed routing at four
threads (``make dense-ci-flow``), which gives a layout of its own, not run
24's; from a clean clone of ``f11cc7f`` with an empty home folder ``.ci/run``
passed all 13 steps in 23 minutes, ``dense-ci-flow`` in 115 s.

What stays weak
---------------

* The north strip needs 99.2% of its free area at the placement density, so
  the derivative has little room for a larger whitener; the first global
  route overflowed 10 edges there by one track (1 in run 21).
* The clock tree grew by 417 buffers and one level on ``clk`` without a
  traced cause; the worst setup path at SS owes 58 ps to that depth.
* The DRC deck sampled 58 of the die's 288 windows, as for the other
  revisions; no other draw was run on run 24.
* The demand map shows use and no per-gcell capacity (``tools/README.rst``).
* SRAM timing and power rest on typical-only views and are estimates, as
  for every revision.
