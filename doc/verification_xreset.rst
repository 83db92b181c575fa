Four-state reset check
======================

Every flop in the slice resets synchronously, and a synchronous reset only
reaches flops whose clock runs. The whitener, the spectral engine, each lane,
each integrator entry and each ring configuration word sit behind a clock
gate, so the synchronized reset is ORed into those gates' enables and must
open them before it can act. The shadow copy of the configuration is the one
gate that stays closed in reset. We check the result in a short four-state
simulation of the RTL, in which every flop and memory starts unknown and every
clock gate starts closed, and in which no control output may be unknown once
the reset has acted.

Start state
-----------

The testbench ``tests/xreset/xreset_tb.sv`` runs ``imphal_cfi`` with the RTL
of ``rtl/``, the SRAM models of ``models/`` and the clock-gate cell model
``tb/models/icg_model.sv``. Flops and memory words start unknown.

The latch in the cell model would also start unknown. An unknown gated clock
still gives the flops behind it rising edges in simulation, so a reset would
reach them through a gate that is closed in silicon. ``tests/xreset/xreset_start.sv``
therefore holds the latch of every gate low from time 0 until that gate's own
enable is known, and a gate opens only when the reset logic opens it. A gate
whose enable never becomes known stays closed for the whole run. With the
latch left unknown instead, a copy of the RTL without ``rst`` in the lane
gate's enable passed (``runs/xreset.rst``).

The same file counts the gates (40 at three lanes) and checks that word 0 of
each of the 20 memories is still unknown before the first clock edge. The
testbench also requires ``in_ready``, ``out_valid`` and ``ring_out_frame`` to
be unknown at that point, so that a simulation that starts from 0 cannot
pass.

Stimulus
--------

``clk`` runs at 900 ps and ``ring_clk`` at 10 ns, started 2.3 ns late so that
their rising edges never meet. ``scan_en``, ``scan_in``, ``in_valid``,
``ring_in_frame`` and every data input are held at 0. Both reset pins are low
from time 0 and rise after a falling edge of their own clock. There are two
runs.

.. list-table::
   :header-rows: 1
   :widths: 12 12 16 18 42

   * - Run
     - ``out_ready``
     - ``rst_n`` low
     - ``ring_rst_n`` low
     - Purpose
   * - ``stalled``
     - 0
     - 4 ``clk`` cycles
     - 4 ``ring_clk`` cycles
     - A held egress keeps an unknown ``out_valid`` unknown, and the pulses
       are one cycle longer than the shortest that the pins accept.
   * - ``idle``
     - 1
     - 300 ``clk`` cycles
     - 10 ``ring_clk`` cycles
     - The core leaves reset well after the ring, so the ring asks for the
       reload while the core is still in reset.

Checks
------

Core outputs are sampled at every falling edge of ``clk`` from the fourth
rising edge on, because ``interface.rst`` lets the reset take three edges to
act. Ring outputs are sampled in the same way on ``ring_clk``. The reset
times are those of the table in ``interface.rst``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Signal
     - Rule
   * - ``in_ready``, ``out_valid``, ``scan_out``
     - never unknown
   * - ``out_last``
     - not unknown while ``out_valid`` is high
   * - ``out_valid``
     - never high, because no tile is sent
   * - ``in_ready``
     - low until both resets can have ended (18 ``clk`` edges after
       ``rst_n`` rises and 4 ``ring_clk`` edges after ``ring_rst_n``), high
       no later than 20 ``ring_clk`` cycles after both must have ended (20
       and 6 edges), and never low again
   * - ``ring_out_frame``, ``ring_out_data``, ``scan_out``
     - never unknown at ``ring_clk``
   * - ``ring_out_frame``
     - never high, because no frame is sent
   * - ``ring_out_data``
     - 0 during the ring reset
   * - clock-gate enables
     - every one known by the end of the run

The reload after a core reset takes about 10 ``ring_clk`` cycles, and the
deadline for ``in_ready`` allows twice that. After the deadline the run goes
on for a window of 4,000 ``clk`` cycles, so each run samples about 4,300
``clk`` and 390 ``ring_clk`` cycles. The first 10 failures are printed with
their time, and the run ends with ``XRESET PASS`` or with ``XRESET FAIL`` and
a non-zero exit. A run on the current RTL ends like this::

   xreset: in_ready rose at 109.800 ns, 67.500 ns after the later reset pin
   xreset: clock-gate enables known 40 of 40, the last at 37.300 ns
   xreset: checked 4328 clk cycles and 386 ring_clk cycles, window 4000 clk cycles after 297.900 ns
   XRESET PASS

Running
-------

::

   make -f tools/xreset.mk xreset

runs both runs on ``rtl/`` in about half a second each and keeps their logs in
``build/xreset/check/``. ``XRESET_RTL`` points it at another copy of the RTL.
A run passes only when the simulator exits cleanly, the testbench prints
``XRESET PASS`` and the log holds no error message of the simulator. A
missing source file, a simulator error or a run longer than 60 s fails it.

``make -f tools/xreset.mk xreset-selftest`` runs the check, then copies
``rtl/`` to ``build/xreset/broken/`` with the reset terms of ``out_valid``
taken out of ``cfi_egress.sv``. Both runs must fail on that copy, and the
``stalled`` run on an unknown ``out_valid``. The result is kept in
``runs/xreset.rst``.

Not covered
-----------

* A flop without a reset whose next state is known anyway while the inputs
  are idle. With ``ring_in_frame`` low, ``ring_out_frame`` takes 0 at the
  first ``ring_clk`` edge whether or not it has a reset, so a copy without
  that reset passed. Only a ring reset that comes while a frame passes
  through the node can show such a fault, and the ``ring_reset`` run of the
  top-level bench passed on that copy too (``runs/xreset.rst``).
* X-optimism of RTL simulation. An ``if`` on an unknown condition takes its
  ``else`` branch, so the RTL can show a known value where a netlist would
  stay unknown. The netlist is not run here. A start from 0 found one such
  case at power-up (``runs/xreset.rst``).
* ``out_data`` and ``out_tag``, which carry data and are loaded only with a
  beat.
* ``scan_out``, which the RTL ties low, so its rule says nothing until the
  chains are stitched.
* Resets in mid-traffic and a transfer in the first cycle after a reset,
  which the ``core_reset`` and ``ring_reset`` runs of the top-level bench
  cover.
* Verilator, which has only two states. The check runs in the simulator named
  in ``tools/`` alone.
