Own checks on damaged inputs
============================

Each of the project's own check scripts was run once on an input that it must
reject, to show that it can fail. ``make check-selftest`` repeats the first two
in CI on a damaged copy of the last layout, and requires the same items to
pass on the intact copy.

Floorplan and scan check
------------------------

``scripts/check_floorplan.py`` first ran on a small hand-placed layout with the
block's ports, three memories and about 950 cells. Its north pins sat 89 um
below the die edge, one register file was turned by 90 degrees, global
placement had left cells over an SRAM, and every flop but two was a plain
flop. The script failed exactly those items::

   FAIL macro_orientation: 3 macros, turned by 90 degrees: u_rf R90
   FAIL keepout_clear: 11 cells inside a macro or its halo: _1187_ in u_lane, ...
   FAIL pin_sides: 0 of 278 on the north edge, 55 of 55 on the west edge; misplaced: in_data[0], ...
   FAIL scan_flops: 437 flops, without a scan twin: 435 (ack$_DFF_P_, ...); latches: 0
   FAIL scan_coverage: 2 of 437 flops on a chain; off chain: ack$_DFF_P_, ...

On the first placement of the full netlist (``place.def``, 119,675 cells) all
14 items passed. A copy with the first SRAM turned to ``W`` and the pins
``in_data[0]`` and ``in_data[1]`` swapped then failed::

   FAIL macro_orientation: 23 macros, turned by 90 degrees: gen_lane\[0\].u_lane.u_spectrum_ram.u_ram R90
   FAIL pin_order: dwell buffer order west to east; out of order: in_data[0] before in_data[1]

The first version of the keep-out item measured the pin-side placement
blockages beside the SRAMs as if they were halos and reported a keep-out of
-14.63 um. It now takes the halo or the gap that the cut rows leave, which is
1.08 um around every macro.

SLVT share
----------

``scripts/slvt_share.py`` counted 0% SLVT on the full placement and 100% on a
copy of its netlist with every cell renamed to its SLVT twin::

   PASS slvt_share: 0.0% SLVT (at most 25%)
   FAIL slvt_share: 100.0% SLVT (at most 25%)

On an earlier placement made from a stand-in netlist, where repair had added
SLVT cells, it found 36.3%, the same figure as the flow's own summary.

Equivalence
-----------

``tools/equivalence.sh`` proved the small test netlist equal to its RTL, then
failed on a copy in which one ``XOR2xp5`` had been replaced by an
``XNOR2xp5``, with the checker's verdict "not equivalent" (exit 1)::

   FAIL equivalence: exit 1 on build/synth_bad.v (0 equal, 1 different, 2 no answer, 3 to 5 refused or not run)

Routing layers
--------------

On the first routed layout (``route.def``, 97,759 routed signal nets) the
routing-layer item read the flow's setting ``M2-M7`` and found no signal wire
above M7, and the other 13 items passed as well. With a copy of the flow's
settings that routes signals on ``M2-M9`` the item failed::

   FAIL routing_layers: the flow routes signals on M2-M9 (target M2-M7); 0 nets routed here, 0 of them above M7

A routed wire above M7 has not been planted, so that half of the item has
only been seen to pass.

Equivalence of the placed netlist
---------------------------------

The first placed netlist of the full design, with stitched chains, was
proved equal to the RTL in 1 min 38 s. An earlier attempt on a placement that
was older than the RTL ended without an answer (exit 2), which the script
reports as a failure.

Clock report
------------

``make clock-report`` on run 13's final database passed at SS and FF, with a
least SRAM lead of 40.3 ps at FF. ``make clock-report-selftest`` runs the FF
session again with an aim of 200 ps, which no SRAM reaches, and it failed as
it must::

   FAIL clock_report: 21 SRAM clock pins lead one of their driving flops by less than 200 ps at FF
