Sizing of LANES
===============

The first full synthesis ran on the RTL of commit ``d53ac17`` with ``LANES``
at its planned value of 6, at the SS corner and 900 ps, with registers kept
and LVT and RVT cells. Cells per unit, as the flow's count gives them
(``build/imphal_cfi/reports/synth_cells.txt``):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Plan
   * - Lane (each of 6)
     - 8,896
     - 1,172
     - 7,000
   * - Whitener (``u_whiten``)
     - 24,595
     - 1,343
     - 20,000
   * - Spectral engine (``u_spectral``)
     - 21,232
     - 2,629
     - 12,000
   * - Corner turn
     - 2,886
     - 927
     - 3,000
   * - Integrator and egress
     - 6,330
     - 1,670
     - 4,000
   * - Ring, configuration, sequencer, resets
     - 4,821
     - 1,829
     - 6,000
   * - Top-level glue
     - 2,182
     - 0
     -
   * - Total
     - 115,650
     - 15,588
     - 85,000

At six lanes the block is over the 110,000 cells that sign-off holds on one
machine here. Each lane adds 8,896 cells, so the totals are 80,066 at two
lanes, 88,962 at three and 97,858 at four. Three lanes come nearest 85,000,
so ``LANES`` is 3.

Three lanes still meet the throughput goal. A lane needs at most 476 cycles a
spectrum, so a gate needs 4 x max(64, 476 / 3) = 635 cycles on average against
the 683 that one gate per ceil(2048 / 3) cycles allows, and the goal
(gate_cycles - 1) x lanes is 1,902 against 2,047.

The units over their plan are the spectral engine (the two complex twiddle
multipliers take about 10,000 cells) and the whitener (32 single-cycle 16 by 16
multipliers). They are counted at their real size and not trimmed to the plan.
