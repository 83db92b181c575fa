Runs
====

``runs.csv`` holds one row per layout run that was kept, and each run that
decided something has a short record beside it. The flow prints the row of
its last stage with ``make run-row RUN=N``.

==========  ================================================================
Column      Meaning
==========  ================================================================
run         Number of the run, in order
lanes       ``LANES`` of the RTL that was synthesized
stage       Last stage reached
wns_ps      Worst setup slack at the slow corner, 5% derates, 27 ps uncertainty
tns_ps      Total negative setup slack
hold_ps     Worst hold slack over the slow and fast corners, once a tree exists
overflow    Gcells over capacity after global routing
drc         Violations left by the detailed router and its full rule check
cell_um2    Standard-cell area without taps and fill
cells       Standard cells without taps and fill
slvt_pct    Share of the standard cells on SLVT
==========  ================================================================

Placement and clock-tree rows are timed on estimated wires, route rows on
global routes, and final rows on parasitics extracted by the router with the
platform's rules. None of them is a sign-off figure, but for the row of
runs 22, 23 and 30 (``metal``), whose slack figures are sign-off's. Every SRAM has a
typical-only timing view, so each figure that involves an SRAM is an
estimate.

Records
-------

* ``01_first_placement.rst``: die size and placed timing at six and three
  lanes
* ``sizing.rst``: cell count per unit and the choice of ``LANES``
* ``02_sram_clock.rst``: SRAM clock pins on the register tree
* ``03_bank_spacing.rst``: spacing between back-to-back banks
* ``constraints_bringup.rst``: the constraints' first sign-off checks
* ``own_checks.rst``: the project's own checks on damaged inputs
* ``scan_shift.rst``: scan shift through every chain of the routed netlist
* ``xreset.rst``: the four-state reset simulation
* ``05_first_signoff.rst``: the first whole sign-off run, on run 9
* ``eco_first.rst``: the first change-order run, on run 9
* ``04_power_grid.rst``: the power grid and static drop, runs 11 and 12
* ``06_signoff.rst``: whole sign-off on runs 12 and 13, and the SRAM clock
  lead behind clock gates
* ``07_eco.rst``: the change order on run 13 and its sign-off
* ``08_release.rst``: ``make signoff`` from a clean checkout of the runs 13
  and 14 revision
* ``09_clock_and_scan.rst``: the balanced clock tree, scan chains stitched
  by leaf cluster, and the hold buffers they saved, runs 15 to 18
* ``hold_buffers_run13.txt``, ``hold_buffers_run17.txt``: the hold buffers
  by the path each one fixes, written by ``make hold-table``
* ``10_release.rst``: release 1.0, ``make signoff`` from a clean clone
* ``11_speed_grade.rst``: the 1.2 GHz grade, run 19, against run 17, and
  ``hold_buffers_run19.txt``
* ``12_release.rst``: release 1.1, ``make signoff`` from a clean clone of the
  three revisions, GDS checksums with fixed header dates
* ``13_grade_eco.rst``: the change order on the 1.2 GHz grade, run 20, timed
  by both timers before repair, its repair and sign-off, and the depth of the
  grade's clock tree against run 17
* ``14_release.rst``: release 1.2, ``make signoff`` from a clean clone of the
  four revisions with the release bars
* ``15_spares.rst``: the spare-cell revision, run 21, and the metal-only change
  on it, run 22, with the attempts that failed; ``spares_run21.txt`` and
  ``spares_run22.txt`` list the spares by kind and place, written by ``make
  spare-report`` and ``make metal-spare-report``
* ``16_metal_trim.rst``: the metal-only change with the old wiring of nets
  that lose a pin cut back on M1 to M4, run 23, against run 22, and the DRC
  windows that hold the change's wiring
* ``17_release.rst``: release 1.3, ``make signoff`` from a clean clone of the
  six revisions with the release bars
* ``18_dense.rst``: the smaller-outline derivative, run 24, against run 21:
  why its patched netlist is larger, cells by unit, regions and routing
  demand, its whole sign-off run, and the drop at 32 bump alignments
  (``dense_ir_sweep_run24.txt``, written by ``make dense-ir-sweep``);
  ``hold_buffers_run24.txt``, written by ``make dense-hold-table``
* ``19_release.rst``: release 1.4, ``make signoff`` from a clean clone of the
  seven revisions with the release bars
* ``20_mend.rst``: runs 25 to 31, every revision laid out again from the
  mended RTL, the tests of the four defects, the change order's port repair
  margin and the three layouts of the metal-only change;
  ``hold_buffers_run25.txt``, ``hold_buffers_run27.txt`` and
  ``hold_buffers_run31.txt`` (``make hold-table``, ``grade-hold-table`` and
  ``dense-hold-table``), ``spares_run29.txt`` and ``spares_run30.txt``
  (``make spare-report`` and ``metal-spare-report``)
* ``21_rebuild.rst``: ``make signoff`` from a clean clone of runs 25 to 31,
  which rebuilt them byte for byte but is not a release run
* ``release_sums.txt``: the sums of the seven revisions' DEF and GDS files,
  written by ``make release-sums-record`` from the build of runs 25 to 31,
  and compared by ``make release-sums``

``signoff.csv`` holds the figures that ``signoff run --record`` wrote for
runs 25 to 31: the base (``imphal_cfi``), the change-order revision
(``imphal_cfi_eco``), the 1.2 GHz grade (``imphal_cfi_1200``), the change
order on the grade (``imphal_cfi_1200_eco``), the spare-cell revision
(``imphal_cfi_spare``), the metal-only change (``imphal_cfi_metal``) and the
derivative (``imphal_cfi_dense``). The figures of runs 17 to 24 are in the
file's history and in their records.
