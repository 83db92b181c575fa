Power grid and static drop
==========================

The first whole sign-off run (``05_first_signoff.rst``) failed the static
drop on both rails, with the grid fed over its M9 pin shapes:

.. code-block:: text

   fail drop/VDD: 5.9923 % (at most 3), 41.9 mV at u_corner_turn.gen_bank[0].u_bank.u_ram (11.308, 23.328)
   fail drop/VSS: 7.3159 % (at most 3), 51.2 mV at gen_lane[1].u_lane.u_spectrum_ram.u_ram (237.301, 32.976)

Where the drop built up
-----------------------

The run's ``ir/VDD.current.csv`` and ``ir/VSS.current.csv`` show the SRAM
current funnelled through a few straps above M5. On VDD the drop grew from
2 to 4 mV in the north to 42 mV at the west column of banks. The first VDD
strap on M9 stood at x = 33.5 um, so the banks west of it were fed over M8
alone, at 0.25 ohm per um, and M7 straps every 21.6 um collected the whole
bank field through single vias:

.. code-block:: text

   M8,22.9140,23.1480,M8,32.7390,23.3070,7.796e-03
   M6,65.8800,23.5770,M7,65.8800,23.4600,7.218e-03

On VSS the lane SRAMs, 6 um tall, met one core M6 strap of each net. The
nearest VSS M7 strap stood at x = 227.9 um, west of lane 1's SRAM (x = 230.0
to 244.6 um), so all of its 5.4 mA ran west along that one 0.288 um M6 strap:

.. code-block:: text

   M6,227.8800,33.9930,M6,230.2860,33.9930,5.440e-03

Feeding the grid over whole M9 pin shapes also treated M9 as ideal. Sign-off
now feeds each rail at the 75 points where the chip's micro-bumps would meet
the M9 straps (40.95 um bumps in a checkerboard, 16 um pads, ``[power]`` in
``signoff/imphal_cfi.toml``), which is harsher.

Fix
---

M8 and M9 carry no signals, so their 1.6 um straps went from 21.6 and 32.4 um
to 5.4 um per net, nearly as dense as the 1 um spacing between wide straps
allows. The core M7 pitch went from 21.6 to 10.8 um per net. Every SRAM got
M7 straps from M6 to M8 over its outline (4.32 um over the banks, 2.16 um over
the others) and M5 straps of 0.312 um, which take five V5 cuts instead of two.
The lane SRAMs and the register file also got M6 straps at 2.16 um. The
specification's power grid section derives the sizes.

The first layout with this grid (run 11, in a separate build folder) passed
at 2.20% on VDD and 1.70% on VSS. Its worst VDD node was a clock buffer at
(54.918, 13.23), at the end of a row that stops at bank 3's halo. The nearest
M5 strap at x = 55.5 um misses those rows, so their rails were fed from the
strap at x = 50.1 um alone, through one stack of single cuts carrying 58 uA.
The grid generator now adds straps at such rail ends (run 12), which sign-off
judged as follows:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1169 s
         pass drop/VDD: 1.5364 % (at most 3), 10.8 mV at u_corner_turn.gen_bank[3].u_bank.u_ram (60.718, 23.328)
         pass drop/VSS: 1.5601 % (at most 3), 10.9 mV at clkbuf_leaf_13_clk (18.9, 20.52)
         note: static, with ideal supplies: VDD at the 75 points of power.sources; VSS at the 75 points of power.sources
   PASS  drc          3 of 3 items passed, 1282 s
         note: 71567 markers lie in 14 rules that stock blocks break too, and are not judged

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 9
     - Run 11
     - Run 12
   * - Feed
     - M9 pin shapes
     - 75 bump points a net
     - 75 bump points a net
   * - Static drop, VDD
     - 5.99% (41.9 mV)
     - 2.20% (15.4 mV)
     - 1.54% (10.8 mV)
   * - Static drop, VSS
     - 7.32% (51.2 mV)
     - 1.70% (11.9 mV)
     - 1.56% (10.9 mV)
   * - Largest current in one M6-M7 via, VDD
     - 7.2 mA
     - 1.5 mA
     - 1.5 mA
   * - Largest current in one M8 segment, VDD
     - 7.8 mA
     - 4.0 mA
     - 4.0 mA
   * - Global-route overflow
     - 1
     - 4
     - 6
   * - Router violations, full rule check
     - 0, 0
     - 0, 0
     - 0, 0
   * - DRC markers beyond stock
     - 0
     - not run
     - 0
   * - Setup and hold slack, final
     - +16.9, +9.6 ps
     - +21.1, +9.1 ps
     - +14.4, +9.5 ps

The overflowing gcell edges of runs 11 and 12 lie on horizontal layers over
and just above the north row of banks, between x = 30 and 50 um, one track
over each, and the detailed router cleared them. The workload's power stayed
at 126.2 mW. The slacks are the flow's own, at its final stage, not sign-off's.

Not checked
-----------

Run 11 was judged on its DEF with ``-D stage``, but the DRC deck reads the GDS
of ``build/imphal_cfi`` only, so its DRC was not run. Run 12 is the build in
``build/imphal_cfi``, judged with ``--only grid,power,ir,routing,drc``. The
deck runs on 65 of the die's 325 windows, and a second draw (``--only drc
--seed 2``) was clean as well, so at most 130 windows were checked. The SRAMs'
power is what Liberty and the limits state, so the drop figures are
estimates. The bumps' own drop and that of the package are the chip's.
