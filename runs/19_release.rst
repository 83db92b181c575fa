Release 1.4: make signoff from a clean clone
============================================

``make signoff SIGNOFF_CORES=6`` ran on a fresh clone of commit ``483eb17``
with ``build/`` a link to an empty folder and an empty home folder, at the
default eight threads, on 23 December 2026 from 09:16 to 11:15 UTC. It
rebuilt the base revision (run 17), the change order (run 18), the 1.2 GHz
grade (run 19), the change order on the grade (run 20), the spare-cell
revision (run 21), the metal-only change (run 23) and the smaller-outline
derivative (run 24) with their views, judged the six revisions two side by
side and the derivative alone with the release bars (``--release``, under
which an open item fails), ran the project's own checks, and compared the
seven revisions' DEF and GDS files with ``runs/release_sums.txt``. It ended
with ``68 passed, 0 failed`` in 7,128 s (119 minutes). Beside it ran only
the derivative's clock report and hold table in another checkout, in its
first minutes.

Each whole run ended in SIGNOFF PASS with its record matched (``record``
compares the figures with ``runs/signoff.csv``):

.. code-block:: text

   SIGNOFF PASS imphal_cfi: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS imphal_cfi_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS imphal_cfi_1200: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS imphal_cfi_1200_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS imphal_cfi_spare: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS imphal_cfi_metal: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS imphal_cfi_dense: 30 passed; not applicable: frozen, antenna, levels, faults

All fourteen sums matched (``make release-sums``), so runs 17 to 21, 23 and
24 rebuilt byte for byte. Run 22, the metal-only change's first layout, is
kept on record only and is not rebuilt: the metal-only change's build gives
run 23, its newest. The derivative's two sums were appended to release
1.3's twelve from run 24's build (``9207652``); this run is the first that
compared them on a clean rebuild. The commits after ``483eb17`` change run
records, documents and tool notes, none of the files that the builds or the
sign-off configurations read.

Steps and times, from the clone's ``make signoff`` output:

.. code-block:: text

   === grade-build passed in 139 s
   === grade-eco-build passed in 75 s
   === spare-build passed in 129 s
   === metal-build passed in 111 s
   === dense-build passed in 141 s
   === signoff-whole passed in 1317 s
   === eco-signoff-whole passed in 1297 s
   === grade-signoff-whole passed in 1370 s
   === grade-eco-signoff-whole passed in 1395 s
   === spare-signoff-whole passed in 1290 s
   === metal-signoff-whole passed in 1307 s
   === dense-signoff-whole passed in 1297 s
   === xreset passed in 1 s
   === scan-shift passed in 1 s
   === signoff-floorplan passed in 13 s
   === signoff-slvt passed in 6 s
   === clock-report passed in 6 s
   === clock-report-selftest passed in 5 s
   === hold-table passed in 3 s
   === hold-table-selftest passed in 0 s
   === eco-check passed in 11 s
   === eco-check-selftest passed in 48 s
   === eco-equivalence passed in 39 s
   === eco-floorplan passed in 13 s
   === eco-floorplan-selftest passed in 28 s
   === grade-scan-shift passed in 1 s
   === grade-signoff-floorplan passed in 14 s
   === grade-signoff-slvt passed in 6 s
   === grade-clock-report passed in 6 s
   === grade-hold-table passed in 3 s
   === grade-signoff-equivalence passed in 37 s
   === grade-eco-budgets passed in 5 s
   === grade-eco-check passed in 12 s
   === grade-eco-check-selftest passed in 51 s
   === grade-eco-equivalence passed in 39 s
   === grade-eco-floorplan passed in 14 s
   === grade-eco-clock-report passed in 6 s
   === grade-eco-hold-table passed in 4 s
   === grade-eco-slvt passed in 2 s
   === grade-eco-scan-shift passed in 2 s
   === spare-floorplan passed in 14 s
   === spare-floorplan-selftest passed in 44 s
   === spare-signoff-slvt passed in 6 s
   === spare-clock-report passed in 5 s
   === spare-hold-table passed in 3 s
   === spare-scan-shift passed in 2 s
   === spare-signoff-equivalence passed in 41 s
   === metal-timing passed in 6 s
   === metal-floorplan passed in 13 s
   === metal-slvt passed in 1 s
   === metal-clock-report passed in 4 s
   === metal-hold-table passed in 3 s
   === metal-scan-shift passed in 1 s
   === metal-xreset passed in 1 s
   === metal-bench passed in 114 s
   === metal-bench-selftest passed in 115 s
   === metal-equivalence passed in 40 s
   === dense-signoff-floorplan passed in 14 s
   === dense-floorplan-selftest passed in 28 s
   === dense-signoff-slvt passed in 6 s
   === dense-clock-report passed in 6 s
   === dense-hold-table passed in 4 s
   === dense-scan-shift passed in 2 s
   === dense-xreset passed in 0 s
   === dense-bench passed in 118 s
   === dense-signoff-equivalence passed in 40 s
   === release-sums passed in 1 s
   === release-sums-selftest passed in 2 s

The whole runs took 22 to 23 minutes each, against 46 to 57 minutes in
release 1.3's run, which shared the machine with CI and a drop run.
