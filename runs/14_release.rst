Release 1.2: make signoff from a clean clone
============================================

``make signoff SIGNOFF_CORES=6`` ran on a fresh clone of commit ``98d0850``
with ``build/`` an empty folder and an empty home folder, at the default
eight threads, on 22 December 2026 from 10:06 to 11:04 UTC. It rebuilt the
base revision (run 17), the change order (run 18), the 1.2 GHz grade
(run 19) and the change order on the grade (run 20) with their views, and
judged all four with the release bars (``--release``, under which an open
item fails). It ended with ``34 passed, 0 failed`` in 3,482 s (58 minutes).
The commits after ``0021a4c``, which made ``make signoff`` run the whole
sign-off runs two side by side, change run records only.

An earlier release run from a clone of ``0021a4c`` started the four whole
runs at once and ran the machine out of memory (the kernel stopped one of
sign-off's processes at 7.4 GB); ``0021a4c`` is the fix. A second run of
``0021a4c`` passed its first pair of whole runs and was then cut off when
that machine was shut down, so its logs are lost. The run recorded here
ran on the replacement machine, whose whole runs took about 22 minutes each
against 42 to 49 before.

Steps and times, from ``build/ci/*.log``:

.. code-block:: text

   === grade-build passed in 140 s
   === grade-eco-build passed in 74 s
   === signoff-whole passed in 1337 s          (side by side with the next)
   === eco-signoff-whole passed in 1306 s
   === grade-signoff-whole passed in 1321 s    (side by side with the next)
   === grade-eco-signoff-whole passed in 1314 s
   === xreset, scan-shift, signoff-floorplan, signoff-slvt, clock-report
       and its selftest, hold-table and its selftest: passed, 1 to 14 s each
   === eco-check passed in 11 s, eco-check-selftest in 51 s,
       eco-equivalence in 40 s, eco-floorplan in 14 s and its selftest in 26 s
   === grade-scan-shift, grade-signoff-floorplan, grade-signoff-slvt,
       grade-clock-report, grade-hold-table: passed, 2 to 14 s each;
       grade-signoff-equivalence in 41 s, grade-eco-budgets in 6 s
   === grade-eco-check passed in 13 s, grade-eco-check-selftest in 51 s,
       grade-eco-equivalence in 43 s, grade-eco-floorplan in 17 s,
       grade-eco-clock-report, -hold-table, -slvt, -scan-shift in 2 to 7 s
   34 passed, 0 failed

The base and change-order builds ran as prerequisites ahead of the first
listed step. Each whole run was ``signoff run CONFIG -j 6 --release --out
build/signoff/NAME``, and each ended:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS imphal_cfi: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS imphal_cfi_eco: 31 passed; not applicable: antenna, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS imphal_cfi_1200: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS imphal_cfi_1200_eco: 31 passed; not applicable: antenna, levels, faults

``record`` compared each run's figures with ``runs/signoff.csv``, which runs
17, 18, 19 and 20 wrote, and every figure matched.

Rebuilt byte for byte
---------------------

The four layouts, netlists and SPEF files of this run:

.. code-block:: text

   a0e0b6ca57e94a06d50ff5ea0c7eab0e635f72164ebe366d82d0bb339c6f1e5e  build/imphal_cfi/final.gds
   cc9ae4a680b3207d1393810a7a55ed5a78492e765e357f94a55bf1eca2b3c15c  build/imphal_cfi/final.v
   6e7ed30dc89e2e04673854326ac7b3436020ab7716b8ca4d6b5caa9731cf45df  build/imphal_cfi/final.spef
   7f212086d7c5516839b16f5fc8b70a9e355ecc21ba3570472adf5a0bcb13a0af  build/imphal_cfi_eco/eco.gds
   cc9ae4a680b3207d1393810a7a55ed5a78492e765e357f94a55bf1eca2b3c15c  build/imphal_cfi_eco/eco.v
   6663229bd0b96c6cab6b6698be44541389de392280dc8e4963ea8833430feb49  build/imphal_cfi_eco/eco.spef
   ab751b3589ad0deb25372a95c22a679ed8bda7b9fce6b6cb054fcd9d970e6c87  build/imphal_cfi_1200/final.gds
   98f25b4c84536dbb113ed64daacd67486430d3f56e4a2874413b476f678e610f  build/imphal_cfi_1200/final.v
   5f39e1a41d5e55ba3379712689795be115604687acd9beabd77cd5c3ae9ff1e4  build/imphal_cfi_1200/final.spef
   627c6bc17f20f546afbeefe13367d81fc540fc40240f5fbac5f859aaf03fc4b5  build/imphal_cfi_1200_eco/eco.gds
   5288c6e26aba3a221fd63562416f69baba9c6e53a08ed5c206573877adb554f6  build/imphal_cfi_1200_eco/eco.v
   d44c6dd8ef551083e75963f36978caeaf756b5cf3414f131d0eea3aa45aefdf6  build/imphal_cfi_1200_eco/eco.spef

The base and change-order sums equal those of release 1.1
(``12_release.rst``), and the four GDS sums equal those that the first
release run of ``0021a4c`` built on the earlier machine, so the layouts
rebuild byte for byte on another machine of the same kind. The rebuilt views
under ``build/*/views`` equal the committed ``views/base``, ``views/eco``,
``views/1200`` and ``views/1200_eco`` (``diff -r``, no difference).

What was not checked
--------------------

The DRC check draws 65 of each die's 325 windows with its default seed.
After the release run, ``signoff run signoff/imphal_cfi_1200_eco.toml --only
drc --seed 2 -j 2`` drew another 65 windows of run 20's rebuilt layout and
passed (``PASS drc 3 of 3 items passed, 1010 s``), so 65 to 130 of run 20's
325 windows have been drawn, depending on overlap; the rest were not. No
further draw ran on the other three layouts. The memory peak of
the two side-by-side pairs was 37.4 GB (``free`` every 30 s), against 48 GB.
