Release run: make signoff from a clean checkout
===============================================

``make signoff SIGNOFF_CORES=6`` ran on a fresh clone of commit ``eba77ea``
with an empty ``build/`` and an empty home folder. It rebuilt the base
revision from synthesis to GDS and its hand-off views, ran the change order
on it, and then judged both. It took 109 minutes, of which the two sign-off
runs took 49 and 48.

The rebuilt ``final.v`` was byte for byte the netlist of run 13, and the
final timing summary was the same, so the flow repeats at eight threads. The
change order again touched no cell.

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS imphal_cfi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   === signoff-whole passed in 2922 s
   === xreset passed in 1 s
   === scan-shift passed in 2 s
   === signoff-floorplan passed in 41 s
   === signoff-slvt passed in 13 s
   === clock-report passed in 15 s
   === clock-report-selftest passed in 9 s
   === eco-check passed in 9 s
   === eco-check-selftest passed in 38 s
   === eco-equivalence passed in 98 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS imphal_cfi_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   === eco-signoff passed in 2872 s
   11 passed, 0 failed

``record`` now compares each run's figures with ``runs/signoff.csv``, which
runs 13 and 14 wrote, and every figure matched. The commits after
``eba77ea`` change documents and the tool notes only, none of the files that
the build reads.

What was not run: the DRC deck covers 65 of the die's 325 windows in each
run, and no other draw (``--seed``) was tried on these layouts.
