Release 1.3: make signoff from a clean clone
============================================

``make signoff SIGNOFF_CORES=6`` ran on a fresh clone of commit ``46ded25``
with ``build/`` an empty folder and an empty home folder, at the default
eight threads, on 23 December 2026 from 03:16 to 06:43 UTC. It rebuilt the
base revision (run 17), the change order (run 18), the 1.2 GHz grade (run
19), the change order on the grade (run 20), the spare-cell revision (run 21)
and the metal-only change (run 23) with their views, judged all six with the
release bars (``--release``, under which an open item fails), ran the
project's own checks, and compared the six revisions' DEF and GDS files with
``runs/release_sums.txt``. It ended with ``57 passed, 0 failed`` in 12,399 s (207 minutes). CI
(``.ci/run`` on a clone of the same commit) and, for part of the time, a
sign-off ``ir`` run of the derivative at two cores ran beside it. The
commits after ``46ded25`` change run records, documents, tool notes and the
derivative's configuration and views, none of the files that the six
revisions' builds read.

A first release run, from a clone of ``5c20c4e`` started at 01:55, failed
``lock`` in both whole runs of its first pair (every other check of both
passed, with their records matched):

.. code-block:: text

   FAIL  lock         2 of 3 items passed, 0 s
         fail files: 1 of 12 locked files are missing or changed: signoff/imphal_cfi_dense.limits.toml
   SIGNOFF FAIL imphal_cfi (not signed off): 29 passed; failed: lock; not applicable: frozen, antenna, levels, faults
   SIGNOFF FAIL imphal_cfi_eco (not signed off): 30 passed; failed: lock; not applicable: antenna, levels, faults

The locked limits of the smaller-outline derivative had been copied into the
working tree but not committed, so the clean clone lacked them. They were
committed (``46ded25``), that run was stopped during its second pair, and the
run below started from the new commit. Its metal-only change rebuilt to the
recorded DEF and GDS (``7f5ae0cd…``, ``2dd18746…``) before it stopped.


Steps and times, from ``build/ci/*.log`` of the clone:

.. code-block:: text

   === grade-build passed in 290 s
   === grade-eco-build passed in 173 s
   === spare-build passed in 273 s
   === metal-build passed in 208 s
   === signoff-whole passed in 2773 s
   === eco-signoff-whole passed in 2798 s
   === grade-signoff-whole passed in 2846 s
   === grade-eco-signoff-whole passed in 2912 s
   === spare-signoff-whole passed in 3273 s
   === metal-signoff-whole passed in 3422 s
   === xreset passed in 2 s
   === scan-shift passed in 2 s
   === signoff-floorplan passed in 40 s
   === signoff-slvt passed in 14 s
   === clock-report passed in 13 s
   === clock-report-selftest passed in 13 s
   === hold-table passed in 8 s
   === hold-table-selftest passed in 0 s
   === eco-check passed in 30 s
   === eco-check-selftest passed in 122 s
   === eco-equivalence passed in 102 s
   === eco-floorplan passed in 40 s
   === eco-floorplan-selftest passed in 58 s
   === grade-scan-shift passed in 3 s
   === grade-signoff-floorplan passed in 28 s
   === grade-signoff-slvt passed in 12 s
   === grade-clock-report passed in 14 s
   === grade-hold-table passed in 7 s
   === grade-signoff-equivalence passed in 85 s
   === grade-eco-budgets passed in 16 s
   === grade-eco-check passed in 29 s
   === grade-eco-check-selftest passed in 124 s
   === grade-eco-equivalence passed in 90 s
   === grade-eco-floorplan passed in 34 s
   === grade-eco-clock-report passed in 13 s
   === grade-eco-hold-table passed in 10 s
   === grade-eco-slvt passed in 6 s
   === grade-eco-scan-shift passed in 6 s
   === spare-floorplan passed in 28 s
   === spare-floorplan-selftest passed in 97 s
   === spare-signoff-slvt passed in 12 s
   === spare-clock-report passed in 12 s
   === spare-hold-table passed in 7 s
   === spare-scan-shift passed in 2 s
   === spare-signoff-equivalence passed in 88 s
   === metal-timing passed in 11 s
   === metal-floorplan passed in 22 s
   === metal-slvt passed in 2 s
   === metal-clock-report passed in 6 s
   === metal-hold-table passed in 5 s
   === metal-scan-shift passed in 2 s
   === metal-xreset passed in 1 s
   === metal-bench passed in 286 s
   === metal-bench-selftest passed in 262 s
   === metal-equivalence passed in 96 s
   === release-sums passed in 7 s
   === release-sums-selftest passed in 7 s
   57 passed, 0 failed

Each whole run was ``signoff run CONFIG -j 6 --release --out build/signoff/NAME``,
and each ended:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS imphal_cfi: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS imphal_cfi_eco: 31 passed; not applicable: antenna, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS imphal_cfi_1200: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS imphal_cfi_1200_eco: 31 passed; not applicable: antenna, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS imphal_cfi_spare: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS imphal_cfi_metal: 31 passed; not applicable: antenna, levels, faults

The layouts against ``runs/release_sums.txt`` (``make release-sums``):

.. code-block:: text

   sha256sum --strict -c runs/release_sums.txt
   build/imphal_cfi/final.def: OK
   build/imphal_cfi/final.gds: OK
   build/imphal_cfi_eco/eco.def: OK
   build/imphal_cfi_eco/eco.gds: OK
   build/imphal_cfi_1200/final.def: OK
   build/imphal_cfi_1200/final.gds: OK
   build/imphal_cfi_1200_eco/eco.def: OK
   build/imphal_cfi_1200_eco/eco.gds: OK
   build/imphal_cfi_spare/final.def: OK
   build/imphal_cfi_spare/final.gds: OK
   build/imphal_cfi_metal/metal.def: OK
   build/imphal_cfi_metal/metal.gds: OK

``make release-sums-selftest`` damaged the first sum in a copy and saw the
comparison fail, as it should. ``record`` compared each whole run's figures
with ``runs/signoff.csv``, which runs 17, 18, 19, 20, 21 and 23 wrote, and
every figure matched. The own checks of run 23 (``metal-timing``,
``metal-floorplan``, ``metal-slvt``, ``metal-clock-report``,
``metal-hold-table``, ``metal-scan-shift``, ``metal-xreset``,
``metal-bench``, ``metal-bench-selftest`` and ``metal-equivalence``) ran as
steps of this run and passed.

What was not run: the DRC deck covers 65 of the die's 325 windows in each
whole run, and no other draw was made in this run (the draws on run 23 are in
``runs/16_metal_trim.rst``). The smaller-outline derivative is not part of
``make signoff`` or of this release.

The GDS sums of runs 17 to 20 in ``runs/release_sums.txt`` are those of
release 1.2 (``runs/14_release.rst``); their DEF sums, and both sums of runs
21 and 23, were written by ``make release-sums-record`` from the build in which runs
21 and 23 were recorded (committed in ``5c20c4e``), whose GDS files of runs
17 to 20 had those same sums.
