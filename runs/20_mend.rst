Runs 25 to 31: every revision laid out again from the mended RTL
================================================================

Four defects were found at the ports of the block, each with a case that
the unit benches now hold (``tests/unit/control/control_tb.sv`` tests
``reload_write`` and ``status_reset``, ``tests/unit/datapath/tb_ingress.sv``
tests ``misframed_hold`` and ``core_reset``):

* A configuration write whose command byte arrived at the edge at which the
  reload after a core reset raised its commit request was accepted, and the
  reload ran over it (``cfi_ring``).
* An early ``in_last``, or the ``in_last`` that ends a discard, let the next
  tile in with ``hold`` high, so a commit could wait behind misframed tiles
  (``cfi_ingress``).
* ``in_ready`` was still high in the first cycle of a core reset, and the
  beat offered then was taken and dropped (``cfi_reset_sync``,
  ``cfi_ingress``).
* The status holding register reloaded in a core reset while the ring could
  still be taking it (``cfi_config_sync``).

Commit ``b52337b`` mends each at its cause, and the RTL is frozen there. Every
revision carries that RTL, so each was laid out again: run 25 is the base,
26 its change order, 27 the 1.2 GHz grade, 28 the change order on the grade,
29 the spare-cell revision, 30 the metal-only change on it and 31 the
smaller-outline derivative. The scripts that make each revision are the same
as for runs 17 to 24, with the two mends below. Nothing of runs 17 to 24 is
needed by the new layouts, so no script or patch was retired.

The four tests
--------------

Each new test was run on the RTL as it stood before ``b52337b`` (with only
the new ``rst_next`` port added to the old ``cfi_reset_sync`` and
``cfi_ingress``, unused) and on the mended RTL, in both simulators of the unit
make files (``make -f tools/unit_control.mk``, ``make -f
tools/unit_datapath.mk ingress UNIT_ARGS=+test=NAME``):

.. list-table::
   :header-rows: 1

   * - Test
     - Before the mend
     - Mended
   * - ``reload_write``
     - fails: ``offset 0, command meets reload 1, command out 82, STATUS 2``,
       then ``reload ran over an accepted write (3 request edges, 1 loads)``
     - passes
   * - ``status_reset``
     - fails six times: ``status_hold changed from 0028000300ff to
       000000000000 in a cycle with rst high``
     - passes; the ring took the word with ``rst`` high in 4 ring cycles
   * - ``misframed_hold``
     - fails: ``in_ready high 0 cycles after a misframed end of 100 beats
       with hold high``
     - passes
   * - ``core_reset``
     - fails: ``in_ready 1 in a cycle with rst high``
     - passes; 6 of 6 resets came while beats were being taken

Every earlier unit test passes on the mended RTL (28 control runs, whiten,
corner turn, ingress and integrator with 0 failures), and so does the locked
top-level bench (sign-off's ``bench``, 16 of 16). The ingress bench now takes
``rst`` and ``rst_next`` from a ``cfi_reset_sync``, and its model counts beat
0 taken with ``hold`` high as a failure at every tile boundary, misframed ends
included. Its random ``framing`` test never caught the second defect on the
old RTL; only the directed test does. The check in ``status_reset`` that the
ring reads the old count or 0, never a mix, cannot fail in zero-delay
simulation, so the stability assertion on ``status_hold`` is its real guard.

What moved
----------

The mends add a few gates (``u_ring`` 1,672 cells, ``u_config_sync`` 1,874,
``u_ingress`` 237), but synthesis of the whole block moved, as in
``runs/18_dense.rst`` (D1): 83,249 cells against 80,861, of which the
whitener takes +1,499, the spectral engine +527 and the three lanes +301.
The base starts at 62.6% of its core (61.7% for run 17).

``in_valid`` and ``in_last`` now reach ``in_ready`` through two levels of
multiplexer and the reset term. On the base and the grade that costs nothing
at the 360 ps ingress budget, but the change order on the grade raises it to
450 ps at 833 ps, and there ``in_valid`` to ``in_ready`` missed by 39.8 ps
before port repair. The repair, which times SS and FF in one session, left it
at +0.4 ps, and ``make grade-eco-check``, one corner a session, read -2.8 ps
and failed. ``scripts/eco.mk`` now has the repair aim 10 ps above the budgets
(``ECO_SETUP_MARGIN``). It then swaps the threshold voltage of 16 cells
(input and output buffers, hold buffers on ``in_valid`` and three ingress
gates) and the check reads +11.2 ps (``in_last``) at SS. The base's change
order needs no repair (worst port setup +44.6 ps), so the margin leaves it as
it was.

The metal-only change
---------------------

The change is made by the same script on the new spare-cell layout, and
three layouts of it were made before one was right:

#. The router stopped with ``DRT-0073`` (no access point for
   ``metal_tap_14``). The branch of ``_1007_`` to a spare ``NOR4`` had taken
   the 18 nm M2 landing of a scan flop's ``SI`` pin as its tap, because it lay
   as near as the M3 piece above it. Short pieces on M2 are now never taken
   (``eco/metal/route.tcl``).
#. The layout routed with 0 rule faults, but ``make metal-equivalence`` ended
   with no answer after 931 s (1,485 points differing, suspects in the drop
   counter), sign-off's ``equiv`` found the next states of all 16 bits of
   ``TILES_DROPPED`` different from the synthesized patched netlist, and its
   ``gatesim`` run failed: ``drop count at its stop: register 06 reads
   00000004, expected 0000ffff``. The patch had taken the counter's shared
   enable to be high for a drop or the reset, as it was in run 21's netlist.
   Here it is a hold: an ``AND2`` of the drop's complement and the reset's
   ``QN``, high while the count stays, with the bits' own logic clearing in
   reset. Driving its loads with "enable and not full, or the reset" made the
   counter count through 65,535 and count in reset. A first mend (enable and
   (not full or the reset)) is right for an enable only and failed the same
   way.
#. ``eco/metal/patch.tcl`` now evaluates bit 0's next state through the
   cells' Liberty functions, with the net at 0 and 1 out of reset, and reads
   it as a hold. A hold becomes hold or (full and not the reset), in a
   ``NOR2`` and an ``OR2`` from the nearest cluster, so the change uses 15
   spares (14 before). eqcheck proves the routed netlist equivalent to the
   patched RTL in about a minute, and sign-off's ``equiv`` passes (6 of 6).

The router's ``check_wiring`` finds 8 faults in run 30's layout and none in
run 29's: seven dead ends of M2 on five tie nets (``spare_c20_low``,
``spare_c29_low``, ``spare_c40_low``, ``spare_c41_low`` and
``spare_c52_low``), where a wire
piece that serves kept pins runs on past the via of a lost pin, and one
overlap of two wires of ``_1000_`` on M4. The trim removes whole pieces and
does not shorten one, so these stay. They are metal of the net itself and
make no open or short, and the router's full rule check finds 0 violations.

Layouts
-------

Flow figures of each layout (``runs/runs.csv``), at eight threads:

.. code-block:: text

   run  revision           stage  wns_ps  hold_ps  overflow  drc  cells
   25   base               route   15.0     11.2      2       0   87230
   25   base               final   18.4     11.3      -       -   87230
   26   change order       eco     18.4     11.3      -       0   87230
   27   1.2 GHz grade      route    9.6     10.6      0       0   92277
   27   1.2 GHz grade      final    8.5     10.3      -       -   92277
   28   grade change order eco      9.0     10.3      -       0   92277
   29   spare-cell         route   12.9     11.1      1       0   88788
   29   spare-cell         final   18.3      9.1      -       -   88788
   31   derivative         route   11.1     11.2      8       0   87894
   31   derivative         final   13.8     10.9      -       -   87894

Hold buffers by ``make hold-table``: 861 on run 25 (950 on run 17), 1,254 on
run 27 (948 on run 19), 1,115 on run 29 and 1,175 on run 31 (1,289 on run 24)
(``runs/hold_buffers_run25.txt``, ``hold_buffers_run27.txt``,
``hold_buffers_run31.txt``). Spares: ``runs/spares_run29.txt`` and
``runs/spares_run30.txt``.

Sign-off
--------

Each revision's whole run, ``signoff run signoff/NAME.toml -j 6 --record``
in the working build, two side by side, ended in SIGNOFF PASS and wrote its
figures to ``runs/signoff.csv`` (``record`` is not compared in a run that
writes it). The first run of the change order was ended by the kernel's
out-of-memory killer beside two other runs and was made again. Against the
runs of release 1.4:

.. code-block:: text

   revision            run     setup SS   hold SS   hold FF   drop VDD/VSS   power
   base                17 ->25  +28.1 +24.1  +32.2 +33.5  +10.4 +10.4  1.85/1.54 1.54/1.51  127.0 128.1
   change order        18 ->26  +28.1 +24.1  +32.2 +33.5  +10.4 +10.4  1.85/1.54 1.54/1.51  127.0 128.1
   1.2 GHz grade       19 ->27  +20.3 +14.8  +34.2 +31.1  +11.0 +10.0  1.71/1.63 1.67/1.63  139.3 138.5
   grade change order  20 ->28  +20.3 +16.7      - +31.1  +11.0 +10.0  1.71/1.63 1.67/1.63  139.3 138.5
   spare-cell          21 ->29  +17.4 +24.8  +27.3 +27.5   +9.0  +9.0  1.67/1.54 1.54/1.51  127.1 127.3
   metal-only change   23 ->30  +17.3 +24.8  +27.3 +27.5   +9.0  +9.0  1.67/1.54 1.54/1.51  127.1 127.3
   derivative          24 ->31  +26.4 +21.5  +32.2 +31.5  +10.9 +10.7  2.13/1.43 2.13/1.41  128.4 127.8

Slack in ps (func mode), drop in percent, power in mW at TT on the workload
(an estimate, typical-only SRAM views). The worst egress setup of the grade's
change order is +47.5 ps at SS (+45.0 on run 20).

Not done on these runs: the derivative's drop was judged only at 5/4 pitch
east, the offset that was worst of 32 on run 24, and the sweep over the 32
offsets was not repeated; run 24's analysis of the derivative's regions was
not repeated; no extra DRC draws (``--seed``) were made, so of the 21
windows that hold run 30's changed wiring the whole run's draw took 4 and 17
were judged by the router's full rule check and sign-off's ``routing`` and
``lvs`` alone (``make metal-windows``); and no release run has been made of
runs 25 to 31 (``runs/21_rebuild.rst``).
