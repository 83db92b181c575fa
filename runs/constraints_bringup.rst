Constraints and sign-off configuration bring-up
===============================================

The two mode files were first judged by ``signoff run --early`` on a small
synthesized netlist with every port of the block, both reset synchronizers, a
commit handshake, one of each memory and two hand-placed scan flops. The
first version of ``func.sdc`` cut ``scan_in`` and ``scan_out`` with false
paths but gave them no port delay, and failed twice::

   FAIL  constrained  18 of 19 items passed
           fail output_delay/func: 1 outputs have no set_output_delay: scan_out[0]
   FAIL  exceptions   2 of 3 items passed
           fail paths: 2 of 20 exceptions match no path in any mode: set_false_path at constraints/func.sdc:73, ...

A false path does not take the place of a port delay, and without a delay
there is no path for the false path to cut. The scan ports now have a delay
of 0 against their chain's clock (``ring_clk`` for chain 15) and are cut
after that. The same netlist then passed ``sdc``, ``constrained`` and
``exceptions`` in both modes, and so did the change-order variant.

The flow's first placement with stitched chains (a stand-in netlist of 69,170
cells) then ran through ``--early`` in 5 min 19 s::

   PASS  exceptions   3 of 3 items passed, 316 s
   PASS  constrained  19 of 19 items passed, 317 s
           note: timed by set_max_delay alone, with no port budget: ring_rst_n, rst_n
   PASS  sdc          21 of 21 items passed, 317 s

The first placement of the full netlist (85,972 cells, three lanes) passed
``--early`` in 4 min 59 s with 50,310 timed endpoints::

   PASS  constrained  19 of 19 items passed, 297 s
   PASS  exceptions   3 of 3 items passed, 297 s
   PASS  sdc          21 of 21 items passed, 297 s

The crossing check ran on the placements of the full netlist
(``-D stage=place --only crossings``). Every handshake and held-data entry
matched, but the two reset entries restricted to ``shift`` failed::

   fail other/rst_n: rst_n: matches no crossing that an earlier entry has not taken
   note: mode shift only shifts scan chains, and was not searched

The crossing search leaves out a mode that only shifts the chains, so an
entry for ``shift`` alone can never match. The reset entries stay with
``modes = ["func"]`` and the ``shift`` entries were removed, after which the
check passed 7 of 7 items in 2 min 39 s.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Before
     - After
   * - ``--early`` on the test netlist
     - 952 cells
     - constrained and exceptions fail
     - sdc, constrained, exceptions pass in both modes
   * - ``--early`` on the flow's placement
     - 69,170 cells (stand-in)
     - not run
     - sdc, constrained, exceptions and taps pass
   * - ``--early`` on the flow's placement
     - 85,972 cells
     - not run
     - sdc, constrained, exceptions and taps pass
   * - ``--only crossings`` on the flow's placement
     - 85,972 cells
     - 7 of 9 items (two ``shift`` entries unmatched)
     - 7 of 7 items, 851 crossings (2 resets, 5 handshake bits, 844 held bits)

Not yet run: the timing checks of a routed layout, which are the first to
judge the port budgets against the built clock tree.
