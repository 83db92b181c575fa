Scan shift through the routed netlist
=====================================

The check of ``doc/verification_scan.rst`` ran on the routed netlist that
``make final`` left in ``build/imphal_cfi/``: three lanes, 90,052 standard
cells, 20 SRAMs and 12,072 scan flops (``final.v``, SHA-256 starting
``ebcec2222f90``), with the chain list of the same run (``scan_chains.tsv``,
``d1a31a7664fc``). The command was::

   make -f tools/scan.mk scan-shift-selftest

All 16 chains shifted with the length and polarity of the chain list::

   chain     clock    length      seen  polarity  expected  result
       0       clk       744       744      true      true  pass
       2       clk       745       745  inverted  inverted  pass
       3       clk       744       744      true      true  pass
      15  ring_clk       906       906      true      true  pass
   SCAN SHIFT PASS: 16 chains, 12072 flops, 1034 cycles
   scan-shift: PASS on build/imphal_cfi/final.v with build/imphal_cfi/scan_chains.tsv, 2.0 s

The check took 2.0 s of wall time, reading the netlist included, on a machine
shared with other runs. The self-test, with both runs and the damaged copy,
took 4.9 s.

The same check also passed on a netlist written from ``route.def`` by
``scripts/def_netlist.tcl`` (``build/scan/route.v``, 1.5 s), the form in
which CI keeps the last layout's netlist.

Of the 12,072 scan inputs, 9,829 are driven straight from the previous
flop's ``QN``, 1,863 through buffers and 380 through inverters that repair
put on those nets. The polarity seen matches every chain's length, so those
inverters cancel within each chain.

Broken chain
------------

To see the check fail, ``tests/scan/break_chain.py`` wrote a copy of the
netlist to ``build/scan/broken/final.v`` with the scan inputs of positions
100 and 400 of chain 3 swapped. Flop 400 then takes the output of flop 99, so
the path from ``scan_in[3]`` is 100 + 344 = 444 flops long, and flops 100 to
399 form a loop of their own. The check found that length and failed the
chain::

   chain 3 position 100: u_spectral.u_fft.u_line2.word[10][25]$_DFF_P_ SI now on \u_spectral.u_fft.u_line5._036_
   chain 3 position 400: u_spectral.u_fft.u_line5.word[1][36]$_DFF_P_ SI now on \u_spectral.u_fft.u_line2._0649_
   chain     clock    length      seen  polarity  expected  result
       3       clk       744       444      true      true  FAIL
   SCAN SHIFT FAIL: 1 of 16 chains
   scan-shift: FAIL on build/scan/broken/final.v with build/imphal_cfi/scan_chains.tsv (exit 1, 15 of 16 chains passed), 1.8 s

The other 15 chains passed on that copy, and the self-test passed because
chain 3 alone had failed.

Other bad inputs
----------------

We also ran the check by hand on other damaged inputs, made under
``build/scan/`` and ``/tmp``. Each one failed, and ``make`` stopped with an
error. The last column is the simulator's exit status as the check reports
it.

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - Input
     - What the check printed
     - Simulator
   * - intact netlist and chain list
     - 16 chains pass
     - 0
   * - chain 3, scan inputs of positions 100 and 400 swapped
     - chain 3 seen 444, ``FAIL``
     - 1
   * - chain 7, scan input of position 200 tied to 0
     - chain 7 seen ``none``, ``FAIL``
     - 1
   * - chain list without the last flop of chain 5
     - chain 5 length 743, seen 744, ``FAIL``
     - 1
   * - chain list without position 300 of chain 5
     - ``chain 5 position 301, expected 300``
     - 1
   * - chain list with a line that is not a chain entry
     - ``cannot read 'garbage line'``
     - 1
   * - chain list with a header only
     - ``chain 0 has no flops``
     - 1
   * - netlist cut off after 10 MB
     - the simulator's syntax error
     - 1
   * - no netlist, or no chain list
     - ``scan-shift: FAIL, no netlist ...``
     - not started
   * - time limit of 0.2 s
     - no result, stopped by the time limit
     - 124

Not checked
-----------

Capture, ATPG, the shift timing, the order of flops within a chain and the
clock of each flop are outside this check, as ``doc/verification_scan.rst``
says. The testbench was run only in the simulator named in ``tools/``, not in
Verilator.
