Release 1.0: make signoff from a clean clone
============================================

``make signoff SIGNOFF_CORES=6`` ran on a fresh clone of commit ``d0edf8f``
with no ``build/`` folder and an empty home folder, at the default eight
threads. It rebuilt the base revision from synthesis to GDS with its hand-off
views, ran the change order on it with its views, and then judged both. It
took 106 minutes, of which the two sign-off runs took 48 and 47. DRC draws ran beside it on run 17's layout at three cores, so the run
took longer than the 109 minutes of ``08_release.rst``.

The rebuilt ``final.v``, ``final.def`` and ``final.spef`` are byte for byte
those of run 17, and ``eco.def`` that of run 18, so the flow repeats at eight
threads. The GDS files differ from run 17's only in the date that the GDS
writer puts in the header, and KLayout's layout compare found them equal.

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS imphal_cfi: 30 passed; not applicable: frozen, antenna, levels, faults
   === signoff-whole passed in 2850 s
   === xreset passed in 1 s
   === scan-shift passed in 2 s
   === signoff-floorplan passed in 23 s
   === signoff-slvt passed in 13 s
   === clock-report passed in 14 s
   === clock-report-selftest passed in 8 s
   === hold-table passed in 6 s
   === hold-table-selftest passed in 1 s
   === eco-check passed in 9 s
   === eco-check-selftest passed in 28 s
   === eco-equivalence passed in 94 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS imphal_cfi_eco: 31 passed; not applicable: antenna, levels, faults
   === eco-signoff passed in 2826 s
   13 passed, 0 failed

``record`` compared each run's figures with ``runs/signoff.csv``, which runs
17 and 18 wrote, and every figure matched.

README figures against the release run
--------------------------------------

Every figure of the README's two tables was read again from this run: the
sign-off reports (``build/signoff/imphal_cfi/report.json`` and
``build/signoff/imphal_cfi_eco/report.json``) and the own checks' output in
the run's log.

.. list-table::
   :header-rows: 1

   * - README figure
     - Release run
     - Same
   * - setup +28.1 ps (func, SS)
     - 0.02806 ns
     - yes
   * - hold +32.2 ps at SS, +10.4 ps at FF
     - 0.032189 ns, 0.010429 ns
     - yes
   * - shift setup +596.4 ps at SS, hold +10.4 ps at FF
     - 0.596447 ns, 0.010429 ns
     - yes
   * - worst output setup +280.2 ps at SS
     - 0.28016 ns (``out_tag[6]``)
     - yes
   * - port register skew 9.0 ps on ``clk`` at SS
     - 0.0090167 ns
     - yes
   * - clock skew 17.2 ps SS, 13.8 ps FF; sign-off ``clock_skew`` 13.8 ps
     - clock report 17.2 and 13.8, ``clock_skew_ns`` 0.013839
     - yes
   * - SRAM lead 48.5 ps at FF
     - 48.5 ps (bank 10), ``PASS clock_report``
     - yes
   * - 613 cycles a gate, goal 1836 of 2047
     - ``bench_gate_cycles`` 613, ``gate_interval_product`` 1836
     - yes
   * - 80,861 cells synthesized, 85,615 placed, 950 hold buffers
     - ``synth_cells`` 80861, ``placed_cells`` 85615, hold table 950
     - yes
   * - 245.70 x 122.85 um (30,184 um2), 61.7% at the floorplan
     - ``die_area_um2`` 30184.2, floorplan check 61.7%
     - yes
   * - 278 pins north in order, 55 west
     - floorplan check
     - yes
   * - 0 nets above M7
     - floorplan check and sign-off ``routing``
     - yes
   * - drop 1.85% VDD, 1.54% VSS
     - 1.8474%, 1.5364%
     - yes
   * - 0.0% SLVT
     - ``PASS slvt_share: 0.0%``
     - yes
   * - DRC 0 beyond stock, LVS clean
     - ``drc`` and ``lvs`` passed
     - yes
   * - coverage 99.6% and 99.6%
     - 99.594%, 99.573%
     - yes
   * - mutants 96.7% and 95.0%
     - 96.667% (29 of 30), 95% (19 of 20)
     - yes
   * - 12,074 flops on 16 chains shifted
     - ``SCAN SHIFT PASS: 16 chains, 12074 flops``
     - yes
   * - four-state reset, two orders
     - ``XRESET PASS on rtl``
     - yes
   * - power 127.0 mW
     - 126.969 mW
     - yes
   * - change order: 833 tracks, 39.984 um, 0 of 85,615 cells touched
     - ``make eco-check``: touched 0 (0.000%), ``eco_touched_pct`` 0
     - yes
   * - change order: group ends 21.1 um from the north-east corner
     - ``reports/eco_pins.txt``: ``out_ready`` from 184.620 to 224.604 um,
       21.096 um from the die's east edge at 245.70 um
     - yes
   * - change order: egress setup +72.6 ps at SS
     - 0.072615 ns (``out_tag[6]``)
     - yes
   * - change order: 0 frozen changes
     - ``frozen``: 0 changes in ports, logic, clock tree, placement, pins,
       pin order and outline
     - yes
   * - change order: equivalent to the RTL
     - ``PASS equivalence: build/imphal_cfi_eco/eco.v equals the RTL``,
       sign-off ``equiv`` and ``rtl`` passed
     - yes
   * - change order: setup +28.1 ps, hold +10.4 ps, drop 1.85% and 1.54%,
       127.0 mW
     - 0.02806 ns, 0.010428 ns, 1.8474% and 1.5364%, 126.971 mW
     - yes

Hand-off views
--------------

The committed views (``views/base``, ``views/eco``) equal the ones that this
run built, which the ``rebuilt`` check of both configurations confirmed. The
large views are built by ``make views`` and ``make eco-views``. Their SHA-256
sums in this run:

.. code-block:: text

   a06cf2baf270504923fe323e41d0d7d7462a980567e0b417e81cbac87bd12a23  build/imphal_cfi/final.gds
   cc9ae4a680b3207d1393810a7a55ed5a78492e765e357f94a55bf1eca2b3c15c  build/imphal_cfi/views/imphal_cfi.v
   6e7ed30dc89e2e04673854326ac7b3436020ab7716b8ca4d6b5caa9731cf45df  build/imphal_cfi/views/imphal_cfi.spef
   217cf26f351013cdcc5159f20076a26b7a710834c591f7657f8918bc88cec3ea  build/imphal_cfi_eco/eco.gds
   cc9ae4a680b3207d1393810a7a55ed5a78492e765e357f94a55bf1eca2b3c15c  build/imphal_cfi_eco/views/imphal_cfi.v
   6663229bd0b96c6cab6b6698be44541389de392280dc8e4963ea8833430feb49  build/imphal_cfi_eco/views/imphal_cfi.spef

The two netlists are the same, because the change order touched no cell.
The netlist and SPEF sums repeat on every build. The GDS sums hold for this
build only, since the header carries the date.

Fixed outline
-------------

The floorplan was seen to stop on a bad input once. In a scratch copy of the
project with ``floorplan(die)`` set to 170.10 x 85.05 um, ``make floorplan``
ended with::

   floorplan: die 170.100 x 85.050 um, utilization 130.4%
   Error: floorplan.tcl, 59 cells and SRAMs fill 130.4% of the fixed core, more than the placement density of 68%

DRC draws
---------

The DRC deck checks 65 of the die's 325 windows in each run. On run 17's
layout, the release layout, ``signoff run signoff/imphal_cfi.toml --only drc
--seed N`` ran five further draws, seeds 2 to 6, each with its own
``--out`` (``build/signoff/drc_seed2`` to ``drc_seed6``), beside the default
draw of run 17's whole run. Every draw passed: 0 markers beyond the stock block's
rules. ``scripts/drc_windows.py`` counts the distinct windows over the draws,
naming each window by the centre of its layers' extents:

.. code-block:: text

   signoff/imphal_cfi (run 17, default draw): 65 windows, 65 not seen in the runs before
   signoff/drc_seed2: 65 windows, 51 not seen in the runs before
   signoff/drc_seed3: 65 windows, 32 not seen in the runs before
   signoff/drc_seed4: 65 windows, 23 not seen in the runs before
   signoff/drc_seed5: 65 windows, 20 not seen in the runs before
   signoff/drc_seed6: 65 windows, 16 not seen in the runs before
   207 distinct windows in 6 runs

So 207 of the 325 windows were checked at least once, and 118 were
never drawn.

Not checked
-----------

118 windows of the die were not checked by any draw. The change-order
revision's GDS was checked only by its own run's default draw. SRAM timing,
power, drop and clock leads rest on typical-only views and are estimates. No
chip-level flow has read the views.
