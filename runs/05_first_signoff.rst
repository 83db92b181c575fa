First whole sign-off run
========================

The first whole ``signoff run signoff/imphal_cfi.toml`` judged the layout of
run 9 (``runs.csv``), built from commit ``8472165`` with the RTL whose core
reset is held for 64 cycles. It took 41 minutes at ``-j 6`` and ended in
``SIGNOFF FAIL`` with 25 checks passed and four failed. Every SRAM has a
typical-only timing view, so the slacks that involve one are estimates, and
the SRAMs' power is what Liberty and the limits' ``macro_mw`` state.

.. code-block:: text

   FAIL  slack        34 of 36 items passed
         fail hold/shift/TT: -0.007869 ns (at least 0), scan_in[4] to u_core_reset.u_sync.meta$_DFF_P_/SI; 10 of 24208 endpoints miss
         fail hold/shift/FF: -0.019931 ns (at least 0), scan_in[4] to u_core_reset.u_sync.meta$_DFF_P_/SI; 13 of 24208 endpoints miss
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 5.9923 % (at most 3), 41.9 mV at u_corner_turn.gen_bank[0].u_bank.u_ram (11.308, 23.328)
         fail drop/VSS: 7.3159 % (at most 3), 51.2 mV at gen_lane[1].u_lane.u_spectrum_ram.u_ram (237.301, 32.976)
   FAIL  gatesim      12 of 24 items passed
         fail synth/test=fit_sweep: ... tests/cases/tiles.hex:4620: $readmem file address beyond bounds of array
   ERROR record       runs/signoff.csv has no row for imphal_cfi

Passed: lock, placement, size, structure, grid, design, crossings, lvs,
equiv, electrical, parasitics, corners, coverage, bench, macros, power,
routing, rtl, constrained, exceptions, clocks, sdc, drc, mutants, goals.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - +24.2 / +226.7 / +310.4 ps
   * - Hold slack, func, SS / TT / FF
     - +29.4 / +18.1 / +9.3 ps
   * - Hold slack, shift, SS / TT / FF
     - +9.8 / -7.9 / -19.9 ps
   * - Clock latency and skew (clk, SS)
     - 339 ps, 103 ps
   * - Power on the workload (typical)
     - 126.2 mW, of which 105.4 mW in the SRAMs
   * - Static drop, VDD / VSS
     - 5.99 / 7.32 % (limit 3 %)
   * - Router violations, DRC markers beyond stock
     - 0, 0
   * - Coverage, lines / branches
     - 99.6 / 99.4 %
   * - Mutants caught, all / control
     - 100 / 100 %
   * - Gate interval product
     - 1,836 (limit 2,047)

Diagnosis and fixes
-------------------

*Hold in shift mode.* Every failing endpoint is the first flop of a chain,
fed straight from ``scan_in``. The functional constraints cut ``scan_in``, so
the flow's hold repair, which already lifts the ``scan_en`` case analysis to
cover the chain hops, never saw these paths. The clock tree and route stages
now lift the ``scan_in`` false path for their hold repair.

*IR drop.* The grid fed over its M9 pins drops 6 to 7 % where the SRAMs draw
their current, twice the limit. It is reworked in ``04_power_grid.rst``.

*Gate-level simulation.* The failures are a load error of the bench, not of
the netlist: the case files had grown while the run was going, and the
bench's array for the tiles was smaller than the new file. The bench and the
cases are now sized together.

*Record.* ``runs/signoff.csv`` is written with ``--record`` from the run that
passes.
