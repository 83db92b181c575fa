make signoff from a clean clone of dd2f5e1
==========================================

``make signoff SIGNOFF_CORES=6 SIGNOFF_BARS="--release --record"`` ran on a
fresh clone of commit ``dd2f5e1`` with ``build/`` a link to an empty folder
and an empty home folder, at the default eight threads, on 23 and 24 December
2026 from 23:50 to 01:01 UTC. ``SIGNOFF_BARS`` was given so that each whole
run would apply the release bars and also write the figures of runs 25 to
31, which are new. It ended with ``60 passed, 8 failed`` in 70 minutes, and
it is not a release run.

What it showed:

* It rebuilt the base (run 25), the change order (run 26), the 1.2 GHz grade
  (run 27), the change order on the grade (run 28), the spare-cell revision
  (run 29), the metal-only change (run 30) and the derivative (run 31) with
  their views, and all fourteen DEF and GDS sums matched
  ``runs/release_sums.txt``, which ``make release-sums-record`` wrote from
  the working build. The rebuild is byte for byte.
* Of the 56 own checks and sum comparisons that followed, 55 passed, among
  them the port checks of both change orders, the six equivalence proofs of
  the routed
  netlists (base change order, grade, grade change order, spare-cell,
  metal-only change against the patched RTL and derivative), the scan
  shifts, the reset simulations, the clock reports and hold tables, the
  metal-only change's timing through its 15 spares and its patched bench.
* The seven whole sign-off runs did not start. Sign-off refuses ``--record``
  with ``--release``::

     SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

  The whole runs with ``--record`` were made in the working build instead
  (``runs/20_mend.rst``), on layouts with the same sums.
* ``dense-floorplan-selftest`` failed: ``the check passed with the start held
  to 70``. Its ceiling was fixed at 70%, below run 24's start of 71.1% but
  above run 31's 69.9%. Commit ``b0f6578`` takes the ceiling from the start
  that the intact check reads, and the selftest then fails both damaged
  cases on ``utilization``, as it should.

A release run (``make signoff`` with the release bars alone, which compares
each whole run with the recorded figures) has not been made of runs 25 to
31.

Steps and times, from the clone's output:

.. code-block:: text

   === grade-build passed in 322 s
   === grade-eco-build passed in 136 s
   === spare-build passed in 283 s
   === metal-build passed in 205 s
   === dense-build passed in 259 s
   === signoff-whole FAILED in 2 s (exit 2)
   === eco-signoff-whole FAILED in 2 s (exit 2)
   === grade-signoff-whole FAILED in 2 s (exit 2)
   === grade-eco-signoff-whole FAILED in 2 s (exit 2)
   === spare-signoff-whole FAILED in 3 s (exit 2)
   === metal-signoff-whole FAILED in 2 s (exit 2)
   === dense-signoff-whole FAILED in 1 s (exit 2)
   === xreset passed in 1 s
   === scan-shift passed in 2 s
   === signoff-floorplan passed in 23 s
   === signoff-slvt passed in 8 s
   === clock-report passed in 11 s
   === clock-report-selftest passed in 10 s
   === hold-table passed in 5 s
   === hold-table-selftest passed in 1 s
   === eco-check passed in 21 s
   === eco-check-selftest passed in 80 s
   === eco-equivalence passed in 77 s
   === eco-floorplan passed in 23 s
   === eco-floorplan-selftest passed in 56 s
   === grade-scan-shift passed in 4 s
   === grade-signoff-floorplan passed in 36 s
   === grade-signoff-slvt passed in 12 s
   === grade-clock-report passed in 16 s
   === grade-hold-table passed in 11 s
   === grade-signoff-equivalence passed in 123 s
   === grade-eco-budgets passed in 25 s
   === grade-eco-check passed in 45 s
   === grade-eco-check-selftest passed in 143 s
   === grade-eco-equivalence passed in 127 s
   === grade-eco-floorplan passed in 38 s
   === grade-eco-clock-report passed in 20 s
   === grade-eco-hold-table passed in 18 s
   === grade-eco-slvt passed in 8 s
   === grade-eco-scan-shift passed in 13 s
   === spare-floorplan passed in 44 s
   === spare-floorplan-selftest passed in 134 s
   === spare-signoff-slvt passed in 17 s
   === spare-clock-report passed in 23 s
   === spare-hold-table passed in 12 s
   === spare-scan-shift passed in 5 s
   === spare-signoff-equivalence passed in 107 s
   === metal-timing passed in 16 s
   === metal-floorplan passed in 30 s
   === metal-slvt passed in 2 s
   === metal-clock-report passed in 11 s
   === metal-hold-table passed in 9 s
   === metal-scan-shift passed in 3 s
   === metal-xreset passed in 1 s
   === metal-bench passed in 266 s
   === metal-bench-selftest passed in 247 s
   === metal-equivalence passed in 121 s
   === dense-signoff-floorplan passed in 36 s
   === dense-floorplan-selftest FAILED in 71 s (exit 2)
   === dense-signoff-slvt passed in 14 s
   === dense-clock-report passed in 17 s
   === dense-hold-table passed in 10 s
   === dense-scan-shift passed in 4 s
   === dense-xreset passed in 1 s
   === dense-bench passed in 325 s
   === dense-signoff-equivalence passed in 92 s
   === release-sums passed in 11 s
   === release-sums-selftest passed in 11 s
