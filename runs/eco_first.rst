First change-order run
======================

The change order ran on the final database of run 9, the base revision at
commit 71e7a85 with the RTL frozen at b9a5571 (88,052 standard cells, setup
slack 16.9 ps and hold slack 9.6 ps on the router's extraction). ``make eco``
moved the 139 egress pins by 833 M5 tracks (39.984 um), so the group now spans
x 164.988 to 224.604 um on a die 245.7 um wide. It routed the moved nets again
and found every north port inside the new budgets, so the repair step did not
run and no cell changed. The script itself took 35 s and the GDS merge another
two minutes.

Ports
-----

Worst slack in ps of each port group, from the port tables that the script
writes. All three columns are timed by the router on its own extraction, the
base with its own SPEF and the ECO after its reroute.

=====================  ======  =====  ============  ===============  =====
Ports                  Corner  Check  Base, 360 ps  Base, 450/495 ps  ECO
=====================  ======  =====  ============  ===============  =====
Ingress data           SS      setup  212.1         122.1            122.1
Ingress data           FF      hold   13.2          13.2             13.2
Egress data            SS      setup  258.5         123.5            69.1
Egress data            FF      setup  393.3         258.3            235.3
Egress data            FF      hold   38.3          38.3             48.0
``in_ready``           SS      setup  243.8         243.8            243.8
``out_ready``          SS      setup  253.5         253.5            229.0
``out_ready``          FF      hold   29.2          29.2             38.8
=====================  ======  =====  ============  ===============  =====

The new budgets take 90 ps from the ingress paths and 135 ps from the egress
paths, and the 40 um of extra wire behind each egress port buffer takes about
55 ps more at SS. The worst port is ``out_data[66]``. Sign-off, timed on its
own extraction, gives that port 154 ps at SS:

.. code-block:: text

   pass output_setup/func/SS: 0.15401 ns (at least 0), u_egress.out_data[66]$_DFFE_PP_/QN to out_data[66]

The gap comes from the register that each picks as the mean clock arrival.
With both corners loaded in one session the router chose an integrator
register, and sign-off, one corner at a time, a register of the FFT. The
change order's own check reads the router's table, which is the lower of the
two for setup here.

Touched cells
-------------

==========================  ===================  ===================
Figure                      ``eco_touched.txt``  Sign-off ``frozen``
==========================  ===================  ===================
Added                       0                    0
Resized                     0                    0
Moved                       0                    0
Removed                     0                    0
Share of 88,052 cells       0.000%               0 (goal at most 2)
Clock network changes       0                    ``clock_tree`` passed
Nets rerouted               139 moved            141
==========================  ===================  ===================

The two nets beyond the moved ones are signal nets whose wires the router
shifted to make way. ``make eco-check`` passed with the same count from the
two DEFs, and ``make eco-check-selftest`` saw it fail on each of its four
damaged inputs.

Equivalence and sign-off
------------------------

The equivalence checker proved ``eco.v`` equal to the RTL in 86 s with the
base's synthesis stages as hints (``tools/eco_equivalence.txt``). The netlist
is identical to the base's ``final.v``, since no cell changed.

``signoff/imphal_cfi_eco.toml`` was run in parts, each with ``-D base=`` on a
copy of run 9's folder, because the base flow was rebuilding
``build/imphal_cfi`` at the time.

============  ======  ==========================================================
Check         Result  Note
============  ======  ==========================================================
frozen        pass    ports, logic, clock tree, placement, pins, pin order, outline
equiv         pass    12,078 registers and 148 outputs proved
rtl           pass    10,353 of 12,078 registers proved, the rest over 64 random runs
placement     pass    64.9% utilization
routing       pass    no violation
electrical    pass
clocks        pass
sdc           pass
slack         fail    shift hold only, as in the base
goals         pass    ``eco_touched_pct`` 0; the locked throughput goal needs the bench
============  ======  ==========================================================

The two slack failures are the base's own and have nothing to do with the
change order:

.. code-block:: text

   fail hold/shift/TT: -0.007869 ns (at least 0), scan_in[4] to u_core_reset.u_sync.meta$_DFF_P_/SI; 10 of 24208 endpoints miss
   fail hold/shift/FF: -0.01997 ns (at least 0), scan_in[4] to u_core_reset.u_sync.meta$_DFF_P_/SI; 13 of 24208 endpoints miss

Every functional item passed at SS, TT and FF, the port paths included.

Found on the way
----------------

*Clock wires moved by the router.* A first run, on an earlier build of the
base, ended with the script's own error, because two clock leaf nets
(``clknet_leaf_34_clk`` and ``clknet_leaf_1_u_integrator__0359_``) came out
with new wire lengths. The router had moved their pin-access vias next to the
new egress routes by up to 0.15 um, although the nets were marked
``dont_touch``. The script now marks the clock nets special during each
detailed route. The same run then left every clock net's DEF text unchanged,
with no rule violation.

*Registers resized under the repair.* To try the repair branch, the script
was run with ``ECO_SETUP_MARGIN=120``, which sends the router after every
endpoint under 120 ps. Among the cells it resized were registers, and the
router removed the wires of their clock nets. Nine clock nets came out open:

.. code-block:: text

   [WARNING RCX-0570] Net clknet_leaf_25_u_whiten__01191_ is open: its metal does not reach all its pins.

Every clock sink is now ``dont_touch`` as well. The next try kept the clock
network, but sign-off's frozen check failed on 68 resized cells that
legalization had pushed aside:

.. code-block:: text

   fail placement: 68 changes: rebuffer11394 (was 229.662 8.64 R0, is 229.5 8.64 R0), ...

The repair is now held to buffers and threshold-voltage swaps. With the same
forced margin it then touched 35 cells (32 swaps, 3 hold buffers) and moved
none, but did not lift the worst egress port, whose cost is the wire.

*A denser power grid.* The script also ran on a base built from commit
452d3d1 with a power grid then under trial (88,157 cells, setup slack
14.4 ps). It changed no cell there either, the worst egress port had 65.9 ps
at SS, and the own check, the equivalence proof and sign-off's frozen check
all passed.

Not run
-------

The whole sign-off of the change order was not run, so bench, gatesim,
coverage, mutants, structure, crossings, macros, grid, antenna, power, IR
drop, DRC, LVS, corners, parasitics, constrained, exceptions and the record
are open. The netlist is the base's, so the RTL and netlist checks should give
the base's results, but the base's IR drop and gatesim failures will show here
too. The figures above need a rerun on the base that the IR drop and shift
hold fixes produce.
