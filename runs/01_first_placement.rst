First placement
===============

The first full netlist, at six lanes, was floorplanned from its cell area
with every flop counted at the size of its SDFH twin (16,684 um2 of cells
and 6,247 um2 of SRAMs). At 62% that gave a die of 275.40 x 137.70 um, and
the netlist placed at 900 ps with no SLVT cell. The cell counts behind the
choice of ``LANES`` are in ``sizing.rst``.

.. code-block:: text

   stage         place
   die_um        275.400 x 137.700
   wns_ps        11.4
   tns_ps        0.0
   cells         119153
   slvt_pct      0.0

At three lanes the netlist has 12,373 um2 of cells with scan flops and
5,983 um2 of SRAMs, and the die is 246.78 x 123.39 um. It places 9.7 ps short,
on four paths inside the whitener's products, which the clock tree stage
closes:

============== ======== ======= ========
Three lanes    Place    CTS     Route
============== ======== ======= ========
WNS (ps)       -9.7     8.3     10.4
TNS (ps)       -30.4    0.0     0.0
Hold WNS (ps)  -        10.0    10.3
Cells          85,972   88,188  90,052
============== ======== ======= ========

The worst paths of each unit at each stage are in
``build/imphal_cfi/reports/STAGE_units.txt``.

SLVT
----

SLVT is barred from every step of the flow. A last setup repair may use it
where paths still fail, but that repair is taken back whole if more than a
quarter of the cells would end up on SLVT. Neither netlist has needed it so
far.

Not checked
-----------

Placement is timed on estimated wires with ideal clocks, so hold is not
judged there.
