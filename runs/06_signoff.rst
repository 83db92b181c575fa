Whole sign-off on the new grid, and the SRAM clock lead
=======================================================

Two whole ``signoff run signoff/imphal_cfi.toml`` passes judged the base
revision after the power grid of ``04_power_grid.rst``, each at ``-j 6`` in
about 48 minutes and each on a folder that ``make final`` rebuilt from an
empty ``build/`` at eight threads.

* Run 12, from commit ``3f86a97``: every check passed but ``record``, which
  asks for a first run with ``--record``. The shift-mode hold miss of the
  first whole run (``05_first_signoff.rst``) is gone, since the clock and
  route stages now repair hold on the scan inputs too, and the drop stays at
  1.56%.
* Run 13, from commit ``669e596``: ``SIGNOFF PASS``, run with ``--record``,
  which wrote ``runs/signoff.csv``.

SRAM clock lead
---------------

Run 12 met timing, but its lane SRAMs missed the 40 ps clock lead at FF that
the specification sets (``flow/sram_clock.tcl`` writes
``reports/sram_clock.txt`` at the clock stage, on estimated wires):

.. code-block:: text

   instance                                       pin    lead_ps   aim_ps  net
   gen_lane\[0\].u_lane.u_spectrum_ram.u_ram      clk       23.3     40.0  gen_lane\[0\].u_lane._0384_
   gen_lane\[1\].u_lane.u_spectrum_ram.u_ram      clk       21.3     40.0  gen_lane\[1\].u_lane._0384_
   gen_lane\[2\].u_lane.u_spectrum_ram.u_ram      clk       26.8     40.0  gen_lane\[2\].u_lane._0384_
   u_spectral.u_fft.u_delay.u_ram                 wclk      38.3     40.0  u_spectral._0135_

Each of these SRAMs sits behind a clock gate. Its buffer climbs the tree
until it reaches the gate's output (net ``_0384_`` is the lane gate's), and
can go no higher, so the lead is only the depth of the subtree below the gate.

A first attempt cloned the clock gate for each SRAM and let the clone's clock
input climb. That reached 42 to 48 ps, but the equivalence checker found no
partner for the five cloned gates' latches and failed on the register file's
``rclk``. It was dropped.

The script now puts a ``BUFx8`` below the gate instead. The buffer takes every
load of the gate but the SRAM clock buffers, and the gate's own clock input
moves one buffer up the tree, so the flops below keep about their arrival and
the SRAM gains the buffer's delay. The script climbs to 45 ps, because lane 2
lost 0.4 ps of a 40 ps lead to legalization and hold repair in a trial that
stopped at 40. Run 13 put in seven such buffers, and the netlist gained
nothing but buffers.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 9
     - Run 12
     - Run 13
   * - Verdict
     - FAIL (4 checks)
     - FAIL (``record`` only)
     - PASS
   * - Setup slack, func, SS
     - +24.2 ps
     - +22.5 ps
     - +21.5 ps
   * - Hold slack, func, FF
     - +9.3 ps
     - +9.1 ps
     - +10.0 ps
   * - Hold slack, shift, FF
     - -19.9 ps
     - +9.1 ps
     - +10.0 ps
   * - Clock latency and skew, ``clk`` at SS
     - 339 ps, 103 ps
     - 344 ps, 102 ps
     - 350 ps, 90 ps
   * - Port register skew, ``clk`` at SS (at most 45 ps)
     - not recorded
     - 42.0 ps
     - 29.8 ps
   * - Least SRAM clock lead at FF, clock stage
     - not recorded
     - 21.3 ps
     - 46.9 ps
   * - Hold buffers, final
     - not recorded
     - 2,463
     - 2,762
   * - Standard cells, placed
     - 88,052
     - 88,157
     - 87,751
   * - Static drop, VDD and VSS
     - 5.99%, 7.32%
     - 1.54%, 1.56%
     - 1.54%, 1.56%
   * - Power on the workload
     - 126.2 mW
     - 126.2 mW
     - 126.2 mW

Run 13's sign-off lines for the figures above:

.. code-block:: text

   pass setup/func/SS: 0.021543 ns (at least 0), u_whiten.data_input[66]$_DFF_P_/QN to u_whiten.product_i[2][18]$_DFF_P_/D
   pass hold/func/FF: 0.009974 ns (at least 0), gen_lane[2].u_lane.u_multiplier.multiplier_q[4]$_DFF_P_/QN to gen_lane[2].u_lane.u_multiplier.multiplier_q[5]$_DFF_P_/SI
   pass hold/shift/FF: 0.009974 ns (at least 0), gen_lane[2].u_lane.u_multiplier.multiplier_q[4]$_DFF_P_/QN to gen_lane[2].u_lane.u_multiplier.multiplier_q[5]$_DFF_P_/SI
   pass port_skew/func/SS/clk: 0.029849 ns (at most 0.045), u_ingress.beat_valid$_SDFF_PP0_/CLK at 0.3202, mean 0.35; 0 of 278 port registers over
   pass drop/VDD: 1.5366 % (at most 3), 10.8 mV at u_corner_turn.gen_bank[3].u_bank.u_ram (60.718, 23.328)
   pass drop/VSS: 1.5601 % (at most 3), 10.9 mV at clkbuf_leaf_13_clk (18.9, 20.52)
   SIGNOFF PASS imphal_cfi: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The hold buffers were counted by instance name in ``final.def``. None of them
drives an SRAM input in either run. In both, most of them sit on scan inputs
(``SI``), where the shift paths from one flop to the next are short, and run
13 has about 170 more of those. We have not traced why the gate buffers add
shift-path hold buffers.

On the final database and its extraction, ``make clock-report`` (added after
these runs) gave every SRAM a lead of at least 40.3 ps over each flop that
drives its inputs at FF, and 46.6 ps for the lane SRAMs:

.. code-block:: text

   instance                                       pin    flops   lead_min  lead_mean   aim_ps
   gen_lane[1].u_lane.u_spectrum_ram.u_ram        clk       77       46.6       48.4     40.0
   u_corner_turn.gen_bank[10].u_bank.u_ram        clk       42       40.3       49.3     40.0
   u_spectral.u_fft.u_delay.u_ram                 rclk      50       47.5       49.3     40.0

The project's own checks passed on run 13 as well: equivalence of
``final.v`` with the RTL, the floorplan and scan check, the SLVT share (0%),
the scan shift through all 16 chains, and the four-state reset simulation.

Not checked
-----------

The DRC deck ran on 65 of the die's 325
windows. Every SRAM has a typical-only timing view, so the slacks that
involve an SRAM and the SRAMs' share of power and drop are estimates.
