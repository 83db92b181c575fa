Design review
=============

Before any design work the plan was read against the requirements, case by
case. Concrete cases were worked through it step by step (area and pin counts
against the floorplan, port budgets across the boundary and the corners, the
clock and power plans, and the design's own hazards), its budgets were
recomputed, and only faults that a failing case showed were kept. A second
reading of the plan later added five cases (R2-1 to R2-5). Every finding was
checked against the plan, the kit's views or the arithmetic, and the plan and
the specification now carry the fix. Severity is high where the design could
not meet a requirement or would not work, and medium where a requirement was at
risk.

The "covered by" column names the bench run (``doc/verification.rst``), the
model self-test or the layout run (``runs/``) that shows the case.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A lane reserved when a spectrum entered the FFT was held for about 541
       cycles against 512, so six lanes gave 359 to 370 cycles a gate against
       342. A delay-feedback FFT also never emits its last spectrum without
       more input, so a lone tile never sent gate 7.
     - high
     - A lane is chosen when the spectrum's first bin leaves the engine. The
       whole engine advances on one enable and runs on with zero input.
     - bench run ``workload`` (``gate_cycles``), run ``single`` (a tile
       followed by silence)
   * - 2
     - At six lanes, gates leave 352, 256 and 352 cycles apart. Read as the
       largest gap, (352 - 1) x 6 = 2106 breaks the goal of 2047 on correct
       RTL.
     - medium
     - ``gate_cycles`` is the mean interval over at least 24 steady-state
       gates.
     - bench run ``workload``
   * - 3
     - The notch width had no cap. At W = 12 a lane needs 516 cycles, so six
       lanes need 344 cycles a gate against 342.
     - high
     - W is clamped to 1 to 7 and M to at most 8 (now 2 to 8, see R2-1).
     - bench runs ``workload`` (W = 7, four passes), ``arithmetic`` and
       ``fit_sweep`` (wide clutter against the clamp)
   * - 4
     - Pass 1 wrote its fit over the notch in the only copy of the spectrum,
       so pass 2 compared a fit with a fit and the removed power collapsed.
     - high
     - The notch only grows, over bins that no pass has written, and the
       removed power is the load total less the sweep total.
     - lane model self-test (clutter beside weather), bench run
       ``arithmetic``
   * - 5
     - With toggle handshakes, a reset of one side after one commit looked
       like a new commit to the other side.
     - high
     - Four-phase level handshakes whose request and acknowledge reset to 0.
       The core loads only while the synchronized request is high.
     - bench runs ``core_reset_phases``, ``ring_reset`` and ``commit``
   * - 6
     - A synchronous reset never reaches flops behind a closed clock gate, so
       idle lanes kept unknown state after power-up.
     - high
     - The synchronized reset is ORed into every clock-gate enable and is held
       long enough for every gated unit to see clock edges.
     - four-state reset simulation (``tests/xreset``) with every gate closed
       at power-up, bench run ``core_reset``
   * - 7
     - The reload after a core reset read the ring registers outside any
       handshake, so a reset that ended during a matrix update copied a mix.
     - medium
     - The reload is an ordinary commit with the same write lock.
     - bench run ``core_reset``
   * - 8
     - One shadow copy loaded at a tile boundary mixed the settings of three
       tiles that were in different units.
     - medium
     - A commit drains the slice and loads only when it is empty. It stays
       pending while egress is held off.
     - bench runs ``commit`` and ``egress_hold``
   * - 9
     - M6 and M8 both run horizontally in ASAP7, so the planned vias between
       them did not exist and the M9 pins reached no cell.
     - high
     - Vertical M7 straps join M6 to M8, every 10.8 um in the core and
       denser over the SRAMs.
     - ``grid`` and ``ir`` of the whole sign-off runs on runs 9, 12 and 13
       (``runs/05_first_signoff.rst``, ``runs/04_power_grid.rst``,
       ``runs/06_signoff.rst``), floorplan check script
   * - 10
     - The whitener did not fit in the 35 um strip above the banks, and
       spread under the planned egress pins.
     - medium
     - The egress group starts near x = 125 um over the integrator, at most
       60 um wide, and the whitener spreads down the bank channels.
     - placement density map of the trial netlist, pin check of the
       floorplan script
   * - 11
     - An SRAM clock advance set at SS shrinks to about 28 ps at FF, against
       58 ps of hold and uncertainty.
     - low
     - The advance is required at FF (at least 40 ps there). The tree
       builder aims at 110 ps at SS, which gives 48 ps or more at FF, and
       halos leave room for one hold buffer per SRAM input.
     - hold at FF in the whole sign-off runs on runs 9, 13 and 17, each
       SRAM's lead at FF (``make clock-report``, which fails under 40 ps) and
       the hold-buffer count in ``runs/06_signoff.rst`` and
       ``runs/09_clock_and_scan.rst``
   * - 12
     - The limits set ``cells`` at twice the planned size, so the size check
       allows 255,000 cells where sign-off holds about 110,000 here.
     - medium
     - No change to the limit, because synthesis settings alone move the count
       by half. ``LANES`` is set at the first synthesis to come nearest
       85,000 cells.
     - sizing record in ``runs/``
   * - R2-1
     - The fit's inverse table was indexed by W alone, while its matrix
       depends on M. With W = 3, a table for M = 8 and M = 4, a flat spectrum
       at log2 P = 10 fitted a = 12.67. M = 1 gave a singular matrix.
     - high
     - The table is indexed by W and M, and M is clamped to 2 to 8. The model
       checks every pair against a direct least-squares fit.
     - lane model self-test, lane unit test, bench run ``fit_sweep``
   * - R2-2
     - A core reset while software had written half of the coefficients
       started an automatic commit that loaded a mix of new and old words.
     - high
     - The ring keeps a flag for writes since the last commit. While it is set
       the automatic reload is skipped and ``in_ready`` stays low until
       software commits.
     - bench run ``core_reset``
   * - R2-3
     - A ring reset during a pending commit changed the registers at the same
       edge that dropped the request, while the core could still load.
     - high
     - On a ring reset the request clears first and the configuration
       registers reset at least one ``ring_clk`` cycle later.
     - bench run ``ring_reset`` (a zero-delay simulation shows the order of
       the two resets, not the analog race)
   * - R2-4
     - The news of a short core reset sent through the status handshake could
       be missed, leaving ``in_ready`` low forever.
     - high
     - The core holds a "needs configuration" level from reset until a load
       completes, through its own synchronizer. The ring reloads while it is
       high.
     - bench run ``core_reset`` (a 3-cycle reset during a status transfer)
   * - R2-5
     - The plan did not say whether a misframed tile gives results, nor where
       the next tile starts after a missing ``in_last``.
     - medium
     - A misframed tile is dropped without results and its buffer reused.
       After beat 511 without ``in_last``, beats are discarded up to and
       including the next ``in_last``.
     - bench run ``malformed``

The plan for the change order on the 1.2 GHz grade was read once against the
budgets, the limits and the existing change-order scripts and configuration
before any work on it. Four cases failed, and the plan was fixed for each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The base's frozen table keeps ``placement``, so moving a cell toward
       the new pins, or widening one that legalization then displaces,
       would fail ``frozen`` however few cells it touched.
     - high
     - The repair levers agree with the table: with ``placement`` kept, only
       added buffers and same-footprint swaps. Moving or widening a cell
       needs ``placement`` out of the table with a reason, the SRAM
       positions held by the project's check, and the 2% goal.
     - sign-off ``frozen`` and ``eco_touched_pct`` on run 20 (five LVT
       swaps, ``placement`` kept)
   * - G2
     - The starting slack mixed two timers. The project's port table picked
       its reference register with both corners loaded and read up to 91 ps
       below sign-off on the same layout.
     - high
     - The moved and unrepaired grade was timed by sign-off's slack check
       and by the project's check first, and the project's check now times
       one corner a session. The remaining gap of about 40 ps at an output
       comes from what each timer takes from the reference register
       (``doc/constraints.rst``).
     - ``runs/13_grade_eco.rst``, sign-off ``slack``
   * - G3
     - The floorplan and pin check holds the egress group 50 um from the
       north-east corner, which a change order breaks by design (21.1 um).
     - medium
     - On a change-order layout the check takes the plan's 10 um bound, and
       it runs on both change orders.
     - ``make eco-floorplan`` and ``make grade-eco-floorplan``, and their
       selftests
   * - G4
     - ``GRADE=1200`` changed only the build folder, so the grade's change
       order would have written into run 18's folder and ``views/eco`` and
       been judged by the base's configuration.
     - medium
     - The grade's change order has its own folder, configuration and views
       folder (``build/imphal_cfi_1200_eco``,
       ``signoff/imphal_cfi_1200_eco.toml``, ``views/1200_eco``).
     - run 18 rebuilt byte for byte after run 20 was built, and ``make
       signoff`` rebuilding it with its record matched

Also checked, with no failing case: output hold at FF after faster drivers,
the locked 360 ps port entries against the 450 and 495 ps constraints (the
limit is a floor), and the touched-cell budget against the 139 egress ports.

Spare cells and the metal-only change
-------------------------------------

The plan for the spare-cell revision and its first metal-only change was read
once against the flow's scripts, the project's own checks, the kit and
sign-off's frozen check before any work on it. Four cases failed, and the plan
was fixed for each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - MO1
     - The chain stitch after the clock tree takes every ``SDFH*`` as a scan
       flop, and stops on a spare flop, whose clock is a tie net. Past that,
       its sweep of buffers that drive nothing would delete every spare
       buffer.
     - high
     - The stitch, its buffer sweep and its tie-cell sweep skip
       ``spare_*``. With no spare present they do what they did before.
     - run 21's clock stage kept all 1,003 spares (``runs/spares_run21.txt``);
       run 17 rebuilt to the same GDS with the changed script
   * - MO2
     - The floorplan and scan check fails scan coverage on every flop that no
       chain reaches, so the 59 spare flops would fail it.
     - high
     - The check counts ``spare_*`` apart (item ``spare_flops``: one flop a
       cluster, on no chain, clock on a tie-low net).
     - ``make spare-floorplan``, and ``make spare-floorplan-selftest``, which
       sees the item fail with a spare flop on a chain and with a clocked one
   * - MO3
     - The kit has no 2:1 mux, and with two-input gates alone a 16-bit
       all-ones detect takes 16 gates over three clusters.
     - medium
     - Each cluster also holds a NAND4, a NOR4 and an AO22. The detect used
       four NOR4 and a NAND4 from four clusters, because the counter's flops
       have only QN outputs and the incrementer's carry arrives too late
       (``runs/15_spares.rst``).
     - run 22: setup +84.9 ps at SS through the spares
       (``make metal-timing``)
   * - MO4
     - A home-made comparison of the layers below the first metal misses a
       threshold-voltage swap, and sign-off's placement item leaves out fill,
       so a refill in another flavour would pass.
     - medium
     - The frozen table keeps ``base_layers`` and the change places no
       filler again. The project writes no layer comparison.
     - sign-off ``frozen`` on run 22

Also checked, with no failing case: where the counter lives (the sequencer on
``clk``, with only its snapshot crossing to the ring), the ``ID`` bits on
``ring_clk``, the length of the saturation test, both new configurations
including the locked base limits, the crossing check and the clock report with
a tied-low spare flop (the clock report needed one line to skip spare flops,
run 21), spare count and area, and the scan shift simulation.

Smaller-outline derivative
--------------------------

The plan for the derivative ``imphal_cfi_dense`` (the block in a slot of
231.12 x 115.56 um) was read once against the requirements, the flow's
scripts and settings, the project's checks and the sign-off records before
any work on it. Four cases failed, and the plan was fixed for each. The
last column names what covers each fix on run 24 (``runs/18_dense.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The slot was sized from the frozen netlist (18,149 um2), but the
       derivative synthesizes the patched RTL, which gave 84,260 cells
       against 80,861.
     - high
     - The slot is fixed at 70% of the frozen netlist, as a chip fixes a
       slot; the derivative starts higher, and the record explains the
       extra cells by unit before the floorplan.
     - ``runs/18_dense.rst``: synthesis of each patch alone and of copies of
       the frozen RTL; the extra cells lie in the whitener, spectral engine
       and lanes, not in the changed units; start 71.1%; the placed cells
       by unit against run 21 (``scripts/unit_cells.py``)
   * - D2
     - The floorplan check holds every layout at 62% starting utilization,
       so it fails the derivative's 71%.
     - high
     - The check takes a start ceiling (72%) only from the derivative's make
       target; the other revisions keep 62 +- 3%.
     - ``make dense-signoff-floorplan`` (15 of 15 on run 24), ``make
       dense-floorplan-selftest`` (fails held to 62% and to 70%), the check
       on runs 17 and 21 unchanged; the slot held by sign-off's goal on
       ``die_area_um2`` (26,708 um2, SIGNOFF PASS)
   * - D3
     - The floorplan stops at the placement density, and raising it in
       ``flow/settings.tcl`` would change every revision's stamps.
     - high
     - Die, density and egress place are set in ``flow/dense.tcl``, which
       only the derivative's build reads.
     - the other revisions' stamp files were not rewritten; the release run
       of release 1.3 rebuilt runs 17 to 21 and 23 byte for byte after the
       switch was added (``runs/17_release.rst``), and that of release 1.4
       rebuilt them and run 24 (``runs/19_release.rst``)
   * - D4
     - A quarter-pitch sweep over one pitch misses half of the bump
       alignments, and the project's own drop analysis would not rank them
       as sign-off does.
     - medium
     - 32 offsets over two pitches in x and one in y, each by sign-off's own
       ``ir`` check with its own output folder; the committed configuration
       at the worst.
     - ``make dense-ir-sweep`` judged all 32 offsets on run 24 by
       sign-off's ``ir`` check (``runs/dense_ir_sweep_run24.txt``): worst
       2.127% ``VDD`` at 5/4, 0, where the committed configuration is fed,
       and the whole sign-off run passed ``ir`` there
