Scan shift simulation
=====================

The block has 16 scan chains. They are stitched by location after the first
global placement and again, leaf cluster by leaf cluster, once the clock tree
is built. Chains 0 to 14 are on ``clk`` and hold 732 to 758 flops each (run
17), and chain 15 holds the 906 flops on ``ring_clk``. Every scan flop is an ``SDFH``,
whose only output is ``QN``, so each flop inverts the bit that it passes on. A
bit therefore leaves a chain of even length as it went in, and inverted after
an odd length. Sign-off times the shift mode but does not trace the chains, so
we shift through them in a simulation of the routed netlist.

What the check does
-------------------

The testbench ``tests/scan/scan_shift_tb.sv`` runs the routed netlist
(``build/imphal_cfi/final.v``) with the ASAP7 cell models, their timing
turned off, and the SRAM models in ``models/``. It holds ``scan_en`` at 1,
``rst_n`` and ``ring_rst_n`` high and the functional inputs low, and pulses
``clk`` and ``ring_clk`` together with a period of 10 ns. The resets are
synchronous and the clock gates pass the clock while ``scan_en`` is high, so
no reset sequence is needed before shifting.

The expected lengths come from the chain list that the stitch writes
(``build/imphal_cfi/scan_chains.tsv``, with the columns chain, clock, position
and instance). The testbench reads it at run time and stops on a line it
cannot read, an unknown clock, a chain on two clocks, a gap in the positions
or an empty chain.

Each ``scan_in[i]`` gets a pseudo-random bit stream of its own, from a 32-bit
xorshift seeded with the chain number. The shift runs for the longest chain
plus 128 cycles, 1,034 cycles today. The flops start unknown, so a chain's
output stays at X until the first bit of the stream has passed through it.
For each chain the testbench then finds the shortest delay at which
``scan_out[i]`` repeats the stream, true or inverted, in every cycle to the end
of the run, with at least 64 bits compared. A chain passes when that delay is
its length in the list and the polarity is the one its length gives. When the
chain's own stream is not found, the streams of the other chains are tried,
so that a chain fed from the wrong ``scan_in`` is named.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Column
     - Meaning
   * - ``length``
     - flops of the chain in the chain list
   * - ``seen``
     - delay in cycles at which ``scan_out`` repeats the stream, or ``none``
   * - ``polarity``
     - ``true`` or ``inverted``, as seen
   * - ``expected``
     - the polarity that the length gives
   * - ``result``
     - ``pass`` or ``FAIL``

A run on run 17's layout ends like this::

   chain     clock    length      seen  polarity  expected  result
      14       clk       735       735  inverted  inverted  pass
      15  ring_clk       906       906      true      true  pass
   SCAN SHIFT PASS: 16 chains, 12074 flops, 1034 cycles
   scan-shift: PASS on build/imphal_cfi/final.v with build/imphal_cfi/scan_chains.tsv, 2.4 s

Running
-------

The check needs the routed netlist and the chain list, which ``make final``
leaves in ``build/imphal_cfi/``. Then::

   make -f tools/scan.mk scan-shift

``SCAN_NETLIST`` and ``SCAN_CHAINS`` point it at other files, such as a
netlist written from the routed DEF by ``scripts/def_netlist.tcl``. The log
goes to ``build/scan/scan_shift.log``, and the run takes about 2 seconds. It
passes only when the simulator exits cleanly, the testbench prints its PASS
line and all 16 chains pass. A missing netlist, chain list or cell model, a
simulator error or a run longer than 10 minutes fails it.

``make -f tools/scan.mk scan-shift-selftest`` runs the check, then builds a
copy of the netlist in ``build/scan/broken/`` with the scan inputs of
positions 100 and 400 of chain 3 swapped. The check must fail chain 3 on that
copy and pass the other 15. The result is kept in ``runs/scan_shift.rst``.

Not covered
-----------

* Capture. ``scan_en`` never falls, so no functional value is captured and
  the data side of the scan muxes is not exercised.
* ATPG. No test patterns are generated and no fault coverage is measured.
* Shift timing. The simulation has no delays. Setup and hold of the shift
  paths at 10 ns are judged by sign-off in the ``shift`` mode.
* The order within a chain. Only length and polarity are checked, so two
  flops of one chain that trade places against the list go unnoticed. The
  order matters once patterns are applied from the list.
* The clock of each chain. Both clocks are pulsed together, so a flop of
  chain 15 clocked from ``clk`` would still shift here.
