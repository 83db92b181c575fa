Spacing between back-to-back banks
==================================

The first detailed route, at six lanes, left 24 violations, all of them
metal spacing on M1 to M4 between the two banks of each back-to-back pair.

.. code-block:: text

   violation type: Metal Spacing
       srcs: inst:u_corner_turn.gen_bank\[1\].u_bank.u_ram inst:u_corner_turn.gen_bank\[2\].u_bank.u_ram
       bbox = (35.9540, 2.1600) - (35.9640, 44.1600) on Layer M1

A bank is 8.36 um wide, which is no whole number of 0.054 um sites. Snapping
the next pair to the placement grid left a 10 nm gap between the two banks'
obstructions, which cover M1 to M4 completely. The pairs now keep a gap of at
least 0.1 um, rounded up to the site grid.

==========================  ======  =====
Route                       Before  After
==========================  ======  =====
Router violations           24      0
Full rule check             -       0
Global-route overflow       -       21
==========================  ======  =====

The run after the fix is the three-lane design, so apart from the spacing the
two layouts differ. The 21 overflowing gcells of the global route were all
cleared by the detailed router.
