Release 1.1: make signoff from a clean clone
============================================

``make signoff SIGNOFF_CORES=6`` ran on a fresh clone of commit ``f786a33``
with no ``build/`` folder and an empty home folder, at the default eight
threads. It rebuilt the base revision and the change order with their views,
then the 1.2 GHz grade with its views, and judged all three. It took
148 minutes, of which the three sign-off runs took 42, 43 and
45. Three DRC draws on the grade and the CI run of commit
``b3add00`` ran beside it for part of that time. The commits after
``f786a33`` change documents and records only.

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS imphal_cfi: 30 passed; not applicable: frozen, antenna, levels, faults
   === signoff-whole passed in 2541 s
   === eco-equivalence passed in 100 s
   SIGNOFF PASS imphal_cfi_eco: 31 passed; not applicable: antenna, levels, faults
   === eco-signoff passed in 2573 s
   === grade-build passed in 317 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS imphal_cfi_1200: 30 passed; not applicable: frozen, antenna, levels, faults
   === grade-signoff-whole passed in 2725 s
   === grade-scan-shift passed in 2 s
   === grade-signoff-floorplan passed in 25 s
   === grade-signoff-slvt passed in 10 s
   === grade-clock-report passed in 11 s
   === grade-hold-table passed in 6 s
   === grade-signoff-equivalence passed in 64 s
   === grade-eco-budgets passed in 10 s
   22 passed, 0 failed

``record`` compared each run's figures with ``runs/signoff.csv``, which runs
17, 18 and 19 wrote, and every figure matched.

Rebuilt byte for byte
---------------------

The rebuilt ``final.v``, ``final.def`` and ``final.spef`` of the base are
those of run 17, ``eco.def`` is that of run 18, and the grade's ``synth.v``,
``final.def``, ``final.v`` and ``final.spef`` are those of run 19. The base
and change-order netlists and SPEF files carry the SHA-256 sums that
``10_release.rst`` recorded for release 1.0.

The GDS writer used to stamp the time of writing into the library and
structure headers, so release 1.0's GDS sums held for one build only.
``flow/gds.py`` now writes fixed dates. The GDS files of this run equal,
byte for byte, those that the working copy built earlier from the same
commits (the base and grade at 23:40 and the change order at 01:33), so two
builds give the same sums:

.. code-block:: text

   a0e0b6ca57e94a06d50ff5ea0c7eab0e635f72164ebe366d82d0bb339c6f1e5e  build/imphal_cfi/final.gds
   cc9ae4a680b3207d1393810a7a55ed5a78492e765e357f94a55bf1eca2b3c15c  build/imphal_cfi/views/imphal_cfi.v
   6e7ed30dc89e2e04673854326ac7b3436020ab7716b8ca4d6b5caa9731cf45df  build/imphal_cfi/views/imphal_cfi.spef
   7f212086d7c5516839b16f5fc8b70a9e355ecc21ba3570472adf5a0bcb13a0af  build/imphal_cfi_eco/eco.gds
   cc9ae4a680b3207d1393810a7a55ed5a78492e765e357f94a55bf1eca2b3c15c  build/imphal_cfi_eco/views/imphal_cfi.v
   6663229bd0b96c6cab6b6698be44541389de392280dc8e4963ea8833430feb49  build/imphal_cfi_eco/views/imphal_cfi.spef
   ab751b3589ad0deb25372a95c22a679ed8bda7b9fce6b6cb054fcd9d970e6c87  build/imphal_cfi_1200/final.gds
   98f25b4c84536dbb113ed64daacd67486430d3f56e4a2874413b476f678e610f  build/imphal_cfi_1200/views/imphal_cfi.v
   5f39e1a41d5e55ba3379712689795be115604687acd9beabd77cd5c3ae9ff1e4  build/imphal_cfi_1200/views/imphal_cfi.spef

The base and change-order GDS sums differ from release 1.0's only because of
the header dates. The netlists and SPEF files that the GDS files are built
from are unchanged.

DRC draws on the grade
----------------------

The grade's whole run drew 65 of the die's 325 windows. ``signoff run
signoff/imphal_cfi_1200.toml --only drc --seed N`` drew more on run 19, each
with its own ``--out`` (``build/signoff/drc1200_seed2`` to ``drc1200_seed4``). Every
draw passed with 0 markers beyond the stock block's rules, and
``scripts/drc_windows.py`` counts the distinct windows:

.. code-block:: text

   build/signoff/run19b (run 19, default draw): 65 windows, 65 not seen in the runs before
   build/signoff/drc1200_seed2: 65 windows, 52 not seen in the runs before
   build/signoff/drc1200_seed3: 65 windows, 36 not seen in the runs before
   build/signoff/drc1200_seed4: 65 windows, 26 not seen in the runs before
   179 distinct windows in 4 runs

So 179 of the grade's 325 windows were checked at least once, and 146 were
never drawn.

README figures
--------------

Every figure of the README's three tables comes from runs 17, 18 and 19, and
this run rebuilt those layouts byte for byte and matched their recorded
figures. The clock reports, hold tables, floorplan checks, SLVT counts, scan
shifts and equivalence proofs of the three revisions passed again in this
run.

CI
--

``.ci/run`` from a clean clone of commit ``b3add00`` with an empty home
folder passed all ten steps in 26 minutes at four threads, the new
``grade-ci-flow`` (the grade through detailed routing) in 280 s of them. It
ran beside this release run, so it took longer than it would alone.

Not checked
-----------

On run 17, 118 of the 325 windows were never drawn, and on run 19, 146. The change-order revision's GDS was checked only by its own
run's default draw. SRAM timing, power, drop and clock leads rest on
typical-only views and are estimates. No chip-level flow has read the views.
