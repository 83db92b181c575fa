Four-state reset check on the RTL
=================================

The check of ``doc/verification_xreset.rst`` ran on the RTL of commit
``8038758`` at three lanes, with ``rtl/``, ``models/`` and ``tb/models/``
unchanged against that commit. The command was::

   make -f tools/xreset.mk xreset-selftest

It ran on 2026-12-21 and took 1.1 s of wall time for the check, the broken
copy and both of its runs, on a machine shared with other runs. Each run took
0.2 s there, and 0.2 to 0.6 s over the several times we ran it. Both runs
passed on the intact RTL::

   stalled  xreset: start  in_ready x  out_valid x  ring_out_frame x  memories unknown 20 of 20  clock gates closed 40
   stalled  xreset: in_ready rose at 109.800 ns, 67.500 ns after the later reset pin
   stalled  xreset: clock-gate enables known 40 of 40, the last at 37.300 ns
   stalled  xreset: checked 4328 clk cycles and 386 ring_clk cycles, window 4000 clk cycles after 297.900 ns
   stalled  XRESET PASS
   idle  xreset: rst_n rose at 270.000 ns, ring_rst_n at 102.300 ns
   idle  xreset: in_ready rose at 297.900 ns, 27.900 ns after the later reset pin
   idle  XRESET PASS
   XRESET PASS on rtl

In the ``stalled`` run the ring reset ends last, at 87.3 ns, and ``in_ready``
rises 2.25 ``ring_clk`` cycles later. In the ``idle`` run the core reset ends
last, at 286.65 ns, and ``in_ready`` rises 12.5 ``clk`` cycles later, which
holds the drain of 8 cycles and the load. We read the ends of the internal
resets from a probe of ``rst`` and ``ring_rst`` that is not part of the
check. The last gates to open are those of the ring configuration words,
whose reset comes one ``ring_clk`` cycle after the ring's own.

Broken copy
-----------

The self-test copied ``rtl/`` to ``build/xreset/broken/rtl`` and took the
reset terms of ``out_valid`` out of ``cfi_egress.sv``::

   <   assign hold_term = out_valid && !rst;
   <   assign load_term = load && !rst;
   ---
   >   assign hold_term = out_valid;
   >   assign load_term = load;

With ``out_ready`` low, ``out_valid`` then keeps its power-up value, and the
egress never reads as empty, so the reload never starts. Both runs failed::

   stalled  xreset: 3.600 ns  out_valid unknown
   stalled  xreset: 4.500 ns  out_valid unknown
   stalled  xreset: in_ready never rose
   stalled  XRESET FAIL: 4329 failed checks
   xreset: FAIL stalled (exit 1), 0.2 s, see build/xreset/broken/check/stalled.log
   idle  xreset: 3.600 ns  out_valid unknown
   idle  XRESET FAIL: 1 failed checks
   xreset: FAIL idle (exit 1), 0.2 s, see build/xreset/broken/check/idle.log
   XRESET FAIL on build/xreset/broken/rtl
   xreset-selftest: PASS, both runs failed on the broken copy

With ``out_ready`` high the fault shows in one cycle only, because the next
state of ``out_valid`` is then known as soon as the integrator has reset. That
is why the ``stalled`` run holds the egress.

Closed clock gates at the start
-------------------------------

We first let the latch of each clock gate start unknown, as the cell model
does by itself. A copy with ``rst`` taken out of the lane gate's enable
(``start | ~idle``, the fault of design review finding 6) then passed, because
an unknown gated clock still gives rising edges in simulation and the lane
flops took their reset through it. Holding every latch low until its enable
is known made that copy fail.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Lane gate enable without ``rst``
     - Latch starts unknown
     - Latch starts low (as committed)
   * - verdict, ``stalled`` run
     - ``XRESET PASS``
     - ``XRESET FAIL: 2 failed checks``
   * - ``in_ready``
     - rose at 109.800 ns
     - never rose
   * - clock-gate enables known
     - 40 of 40
     - 37 of 40
   * - lane assertion ``shared_multiplier``
     - never failed
     - failed in every cycle after the core reset

Other bad inputs
----------------

We also ran the check by hand on other copies under ``build/xreset/manual/``.
Every fault below except one made ``make`` stop with an error.

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - Input
     - What the check printed
     - Result
   * - reset of the lane's ``idle`` flag removed
     - ``in_ready still low 20 ring_clk cycles after both resets ended``
     - both fail
   * - ``!rst`` removed from ``ready_idle`` in ``cfi_ingress.sv``
     - ``3.600 ns  in_ready unknown``
     - both fail
   * - lane gate enable without ``rst``
     - ``3 clock-gate enables still unknown``, ``in_ready never rose``
     - both fail
   * - reset of ``ring_out_frame`` removed in ``cfi_ring.sv``
     - ``XRESET PASS``
     - both pass
   * - ``cfi_pkg.sv`` missing
     - ``xreset: FAIL, missing file ...``
     - not started
   * - ``endmodule`` of ``cfi_egress.sv`` misspelt
     - the simulator's syntax error, ``exit 1``
     - both fail
   * - time limit of 0.05 s
     - ``xreset: FAIL stalled, stopped after 0.05 s``
     - both fail

The ``ring_out_frame`` copy passes because its next state is ``byte_valid``,
which is 0 while ``ring_in_frame`` is low, so the flop is known after the
first ``ring_clk`` edge with or without its reset. The fault is real all the
same: a frame that is passing when a ring reset comes would keep
``ring_out_frame`` high through the reset, against ``interface.rst``. The
``ring_reset`` run of the top-level bench also passed on that copy (in the
simulator, seed 1), so that run never resets the ring while a frame passes
through the node. We did not try the other runs of the bench on it.

Power-up with a late ring reset
-------------------------------

The start check was also seen to fail. With every flop and memory starting
at 0 instead of unknown (a start option of the simulator), the ``stalled``
run failed on ``outputs known before the first clock edge`` and on
``0 of 20 memories start unknown``, as it should. It also failed on
``in_ready high before both resets can have ended``, which is a fault of the
RTL and not of the check.

Both pins are low from time 0, ``rst_n`` for 4 ``clk`` cycles and
``ring_rst_n`` for 4 ``ring_clk`` cycles, which the interface allows. The core
reset ends at 20.25 ns, while the ring reset only asserts at the ring's third
edge, 27.3 ns. In between, the ring node sees the core's "needs
configuration" flag and raises a commit request from its power-up state. The
core takes it, drains for 8 cycles and loads at 36.45 ns, from ring registers
that have not been reset yet (they reset at 47.3 ns). The load clears the
flag, so no reload follows the ring reset. The core runs on with a power
shift of 0 and an all-zero whitening matrix, while ``SHIFT`` reads 27 and
``STATUS`` shows nothing pending. ``interface.rst`` says that after both
resets the reload loads the reset values.

The four-state runs cannot show this. The request is unknown before the ring
reset, and the sequencer's ``if (commit_request)`` then takes its ``else``
branch. A random start (five seeds) showed the early load in one of them,
where the registers it loaded happened to hold their reset values already.

A scratch copy with ``HOLD_CYCLES`` of the core reset raised from 16 to 40 in
``imphal_cfi.sv`` keeps the core in reset until after the request has fallen,
and then loads the reset values.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Start from 0, ``stalled`` pins
     - ``HOLD_CYCLES`` 16 (``rtl/``)
     - ``HOLD_CYCLES`` 40 (scratch copy)
   * - request raised, fallen
     - 27.3 ns, 37.3 ns
     - 27.3 ns, 37.3 ns
   * - core reset ends
     - 20.25 ns
     - 41.85 ns
   * - load
     - 36.45 ns, power shift 0
     - 106.65 ns, power shift 27
   * - ``in_ready`` rises
     - 39.6 ns
     - 109.8 ns
   * - settings in use at the end
     - shift 0, W0 0, whitening 0
     - shift 27, W0 2, identity

The four-state runs also pass on the scratch copy. A hold of 40 cycles is
only just enough with these phases, because the request falls one
``ring_clk`` cycle after the ring reset asserts and must then cross to the
core. The hold must cover about four ``ring_clk`` cycles and the
synchronizer, about 48 ``clk`` cycles. The alternative is a rule in
``interface.rst`` that ``rst_n`` may rise only after ``ring_rst_n`` has been
low for four ``ring_clk`` cycles. Either change is for the RTL and interface
owners, and the release times in ``interface.rst`` change with the first.

Not checked
-----------

Nothing here runs a netlist, so the X-optimism of RTL simulation (an ``if``
on an unknown condition takes its ``else`` branch) is not ruled out.
``out_data``, ``out_tag`` and the tied-off ``scan_out`` are outside the check,
as ``doc/verification_xreset.rst`` says. The testbench ran only in the
simulator named in ``tools/``, in four states, and not in Verilator.
