Speed grade 1.2 GHz, run 19
===========================

Run 19 is the base revision built again for ``clk`` at 833 ps, from the frozen
RTL (``b9a5571``) with the outline, pins, power grid and port budgets of run
17. ``make GRADE=1200 final views`` built it from an empty folder
(``build/imphal_cfi_1200``) at eight threads in about four minutes, and a
second build gave the same ``synth.v``, ``final.def``, ``final.v``,
``final.spef`` and ``final.gds`` byte for byte. The only setting that differs
is the period that the constraints read (``flow/grade_1200.mk``).

.. image:: ../doc/images/layout_1200.png
   :alt: Routed layout of the 1.2 GHz grade, run 19

The picture is run 19's final layout (``make GRADE=1200
build/imphal_cfi_1200/images/final.png``, shrunk to 800 pixels). Macros and
pins stand where run 17 has them.

Starting point
--------------

Run 17 timed at 833 ps (``make slack-bands SLACK_PERIOD=833``) missed by
45.4 ps on its own extraction, with 1,176 endpoints below 0. Sign-off's slack
check on the same database against the grade's limits
(``signoff run signoff/imphal_cfi_1200.toml -D build=build/imphal_cfi --only
slack``) gave::

   fail setup/func/SS: -0.03894 ns (at least 0), gen_lane[1].u_lane.u_sweep.extra[1]$_DFF_P_/QN
     to gen_lane[1].u_lane.u_sweep.add_kky[18]$_DFF_P_/D; 911 of 24995 endpoints miss, by 14.38 ns in all

Every failing class is an adder or a multiplier inside one unit
(``doc/specification.rst``, Speed grade 1.2 GHz). The worst paths all have
the same shape: a select net of high fan-out, AO222 partial products, two to
six ``FAx1`` levels of a carry-save tree and the final adder. None is set by
wire length or by the clock tree.

Attempt 1: synthesis at 833 ps
------------------------------

The first lever of the plan is synthesis again at the new period, with the
flow unchanged. The synthesis estimate went from 16 ps to spare at 900 ps to
1 ps at 833 ps, with 5,447 more cells (86,308) and 5.4% more cell area,
mostly in the whitener and the spectral engine. Placement came out at
+10.4 ps, the clock stage at +19.5 ps and the final stage at +14.0 ps on the
flow's own extraction. Global routing had no overflow, and the detailed
router left no violation. No repair needed SLVT, so the second and later
levers of the plan were not tried.

The whole sign-off run (``signoff run signoff/imphal_cfi_1200.toml
--record``) first failed on ``power`` and ``ir`` alone, because the bench's
workload ran ``clk`` at the 900 ps of ``design.json`` and the power check
refuses a workload at another period than the signed one. The configuration
now gives the workload run ``+period_ns=0.833``, and the run was repeated.
The repeat (commit ``f4ee8f1``, 42 minutes at six cores) ended::

   PASS  slack        36 of 36 items passed, 762 s
   PASS  power        4 of 4 items passed, 1521 s
   PASS  ir           2 of 2 items passed, 1830 s
   PASS  clocks       16 of 16 items passed, 2039 s
   PASS  mutants      2 of 2 items passed, 2524 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS imphal_cfi_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record

The power check's own lines give the workload's period and the drop::

   total: 139.3 mW on the run test=workload +period_ns=0.833, mode func, corner TT
   period/clk: the workload test=workload +period_ns=0.833 runs clk at 0.834 ns, and the mode func signs it off at 0.833 ns
   drop/VDD: 1.7114 % (at most 3), 12 mV at clkbuf_7_8_0_clk (74.763, 43.47)
   drop/VSS: 1.6266 % (at most 3), 11.4 mV at u_corner_turn.gen_bank[0].u_bank.u_ram (11.308, 22.944)

Its figures are the grade's rows of ``runs/signoff.csv``. The mutant check
found the same two survivors in ``rtl/cfi_lane_fit.sv`` as the base's
(96.7% of all and 95.0% of control mutants killed).

Worst paths
-----------

Functional setup at SS, +20.3 ps, runs from the last FFT stage into the power
unit (``u_spectral.u_fft.u_stage6.out_real[2]`` to
``u_spectral.u_power.low_sum[21]``). Both flops sit under the spectral
engine's clock gate and share the tree down to its second level, which gives
back 44 ps of clock reconvergence pessimism. The data path is an AO33 partial
product, three ``FAx1`` levels and a carry chain of AOI and OA cells (683 ps
of data after the clock-to-output). The capture flop is an RVT ``SDFHx1``,
whose setup time (34.3 ps) is the one item that an LVT flop would shorten.
The next paths, from the corner turn's sample register into the window
multiplier, are within 0.2 ps of it.

Shift setup at SS, +455.9 ps, is the bounded crossing from the ring's
coefficient registers into the core's shadow copy
(``u_ring.coef[1].value[15]`` to ``u_config_sync.cfg_coef[47]``), at the
833 ps bound.

Hold at FF, +11.0 ps in both modes, is a scan link from the configuration
shadow copy into an integrator entry (``u_config_sync.cfg_window[81]`` QN to
``u_integrator.gen_entry[7].lag1_re[32]`` SI), unbuffered. Its flops hang
below two different gates, so only the tree down to ``clkbuf_leaf_2_clk`` is
shared, and the repair's 5 ps margin at the route stage set the figure.

Before and after
----------------

Sign-off figures come from the whole runs (run 17 at 900 ps, run 19 at
833 ps). Clock figures with a corner come from ``make clock-report`` (early
arrivals at the flops, extracted wires), hold buffers from ``make
hold-table`` (``hold_buffers_run17.txt``, ``hold_buffers_run19.txt``) and cell
counts from ``make check-slvt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 17, 900 ps
     - Run 19, 833 ps
   * - Setup slack, func, SS / TT / FF, ps
     - +28.1 / +229.3 / +311.9
     - +20.3 / +196.6 / +271.9
   * - Setup slack, shift, SS / TT / FF, ps
     - +596.4 / +703.9 / +761.6
     - +455.9 / +581.3 / +651.7
   * - Hold slack, func and shift, SS / TT / FF, ps
     - +32.2 / +17.7 / +10.4
     - +34.2 / +18.8 / +11.0
   * - ``clk`` skew, SS / FF, ps (sign-off ``clock_skew``)
     - 17.2 / 13.8 (13.8)
     - 25.9 / 16.5 (22.2)
   * - ``clk`` insertion delay, mean, SS / FF, ps
     - 320.8 / 190.2
     - 336.8 / 200.3
   * - ``ring_clk`` insertion delay, mean, SS / FF, ps
     - 266.7 / 151.1
     - 296.8 / 174.7
   * - Mean ``clk`` arrival that port budgets count from, SS, ps
     - 345.4
     - 361.9
   * - Port register skew, ps
     - 9.0
     - 12.9
   * - Least SRAM clock lead at FF, ps
     - 48.5
     - 52.0
   * - Hold buffers (shift, flop to flop, port)
     - 950 (264, 80, 606)
     - 948 (361, 66, 521)
   * - Cells, synthesized / placed
     - 80,861 / 85,615
     - 86,308 / 93,082
   * - SLVT share
     - 0.0%
     - 0.0%
   * - Cell area, um2 (utilization)
     - 12,734.0 (64.2%)
     - 13,625.5 (67.3%)
   * - Wire length, um
     - 523,679
     - 543,562
   * - Power on the workload at TT, mW
     - 127.0 at 900 ps (SRAMs 105.4)
     - 139.3 at 833 ps (SRAMs 113.6)
   * - Leakage, mW (share of the power)
     - 2.63 (2.1%)
     - 2.64 (1.9%)
   * - Workload time and energy
     - 29,612 ns, 3,760 nJ
     - 27,654 ns, 3,851 nJ
   * - Static drop, VDD / VSS
     - 1.85% / 1.54%
     - 1.71% / 1.63%

The skew on ``clk`` grew by 8.7 ps at SS and stays inside the tree's 30 ps
bound, which ``make clock-report`` now checks at both corners. The earliest
flops are the spectral engine's below its gate (mean 329.0 ps at SS) and the
latest the ingress registers on the north-west leaves (up to 352.5 ps), as in
run 17, where they were 318.2 and 332.3 ps. The trees are about 16 ps deeper
on ``clk`` and 30 ps on ``ring_clk`` because the placement is denser, and we
did not trace it further.

Own checks on run 19
--------------------

Each ran on the grade's build with ``make grade-TARGET``:

.. code-block:: text

   PASS clock_report: build/imphal_cfi_1200/reports/clock_ss.txt
   PASS clock_report: build/imphal_cfi_1200/reports/clock_ff.txt
   PASS clock-report-selftest
   PASS hold_table: build/imphal_cfi_1200/reports/hold_buffers.txt, ...
   floorplan and scan check: 14 of 14 items passed
   PASS slvt_share: 0.0% SLVT (at most 25%)
   SCAN SHIFT PASS: 16 chains, 12074 flops, 1034 cycles
   PASS equivalence: build/imphal_cfi_1200/checks/final.v equals the RTL

The SLVT count gives every unit 0 SLVT cells. The equivalence check proved
the routed netlist equal to the RTL with ``scan_en`` held at 0 (verdict
EQUIVALENT, exit 0).

Change-order budgets on the grade
---------------------------------

``make grade-eco-budgets`` timed the change order's budgets (ingress 450 ps,
egress 495 ps) on run 19 at 833 ps, with the egress pins where the base has
them. The worst setup slack is +8.4 ps on ``out_tag[2]`` and +28.0 ps on
``in_valid`` at SS, and the worst hold slack +18.9 ps. On run 17 the 40 um
move of the egress group cost 72 ps of egress setup, so a change order on
the grade will need repair on the egress paths. That change order is not part
of this run.

Not checked
-----------

The grade was judged at 833 ps only. Its SRAM timing, power, drop and clock
leads rest on typical-only SRAM views and are estimates. The DRC deck checked
65 of the die's 325 windows in its run; three further draws brought that to
179 (``12_release.rst``). The attempts planned after synthesis (SLVT, placement, the clock tree,
useful skew) were not needed and were not run.
