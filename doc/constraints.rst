Timing constraints
==================

Imphal-CFI has two clocks and two timing modes. The core clock ``clk`` runs
the whole datapath at 900 ps (1.111 GHz) at the SS corner, and the register
ring clock ``ring_clk`` runs the ring node and its register file at 10 ns. The
two clocks come from different sources and have no phase relation. In the
functional mode ``func`` both run at speed, and in the scan shift mode
``shift`` both run at 10 ns with every scan mux selecting its scan input.

Each mode has one self-contained SDC file. Times are in ps and loads in fF,
the units of the ASAP7 Liberty files. The sign-off configuration and
``design.json`` give times in ns.

The core period is a variable of each file. It is 900 ps unless the
environment sets ``CORE_PERIOD_PS``, which the 1.2 GHz grade sets to 833 in
its flow (``flow/grade_1200.mk``) and in its sign-off modes
(``signoff/imphal_cfi_1200.toml``). The crossing and reset bounds below are
one core period, so they follow it. Everything else, the port budgets
included, is the same in both.

.. list-table::
   :header-rows: 1

   * - File
     - Mode
     - Read by
   * - ``constraints/func.sdc``
     - ``func``
     - synthesis, every layout stage, sign-off
   * - ``constraints/shift.sdc``
     - ``shift``
     - sign-off
   * - ``constraints/eco/func.sdc``
     - ``func`` after the I/O change order
     - the change-order revision only

The layout flow reads ``func.sdc`` at every stage, and sources it again once
the clock tree is built, with ``::clock_tree_built`` set to 1. That second
reading matters because the port delays count from the mean clock arrival at
the registers (see the port budgets below), which exists only once there is a
tree. Shift
paths are repaired in the functional mode too, because the scan-input setup and
hold checks of the SDFH flops stay active with ``scan_en`` held at 0.

Clocks and variation
--------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func`` period
     - ``shift`` period
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk``
     - ``clk``
     - 900 ps
     - 10 ns
     - 27 ps
     - 8 ps
   * - ``ring_clk``
     - ``ring_clk``
     - 10 ns
     - 10 ns
     - 27 ps
     - 8 ps

Cell and net delays are derated by 5%, early and late, in both modes. The
three memory views (``fakeram7_256x32``, ``fakeram7_64x28`` and
``fakeregfile_32x46``) are typical only, at 0.7 V and 25 C, so their cell
delays get a 10% derate instead. Every timing figure that involves a memory
is therefore an estimate resting on a typical-only model.

Every input, the clock ports included, is driven by a ``BUFx4_ASAP7_75t_R``,
and every output drives 4 fF.

Port budgets
------------

All port delays are set against ``at_mean_arrival`` of the port's clock, from
the sign-off command's ``sdc.tcl``. Before the clock tree is built this is
plain ``-clock clk``. Once the tree exists it adds a ``-reference_pin`` at the
register whose clock arrival lies nearest the mean, so that a port budget
counts from where the clock actually reaches the registers rather than from
the clock pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func`` max / min
     - ``shift`` max / min
   * - ``in_valid``, ``in_data``, ``in_tag``, ``in_last`` (inputs)
     - ``clk``
     - 360 / 0 ps
     - 4.5 ns / 0
   * - ``in_ready`` (output)
     - ``clk``
     - 360 / 0 ps
     - 4.5 ns / 0
   * - ``out_valid``, ``out_data``, ``out_tag``, ``out_last`` (outputs)
     - ``clk``
     - 360 / 0 ps
     - 4.5 ns / 0
   * - ``out_ready`` (input)
     - ``clk``
     - 360 / 0 ps
     - 4.5 ns / 0
   * - ``ring_in_data``, ``ring_in_frame``, ``ring_out_data``, ``ring_out_frame``
     - ``ring_clk``
     - 4.5 ns / 0
     - 4.5 ns / 0
   * - ``scan_in[0..14]``, ``scan_out[0..14]``
     - ``clk``
     - cut (see below)
     - 4.5 ns / 0
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``ring_clk``
     - cut (see below)
     - 4.5 ns / 0

The minimum delay of 0 keeps a hold check on every clocked port, since the
neighbour may launch right on the clock edge.

The reference register is chosen afresh in every timing session. For each
rising-edge register of the clock (SRAMs and clock gates left out) the
helper takes the clock arrival midway between early and late, averages these
into the mean, and picks the register whose arrival lies nearest it at every
corner loaded. The choice therefore depends on which corners the session
holds. Sign-off times one corner a session, so each corner gets the register
nearest its own mean (at SS on the grade's change order, run 20:
``gen_lane[0].u_lane.u_sweep.total[9]``, 361.9 ps). A session with SS and FF
loaded together picks the register that is nearest the mean at both, which
can be another one. The project's port table (``eco/ports.tcl``, used by
``make eco-check`` and ``make eco-budgets``) follows sign-off and loads one
corner a session, with the extraction read before the constraints.

The two timers still differ in what they take from that register. Sign-off
compares the port path with the register's late clock arrival, while the
router takes its early arrival, derated by 0.95, and adds back the common
clock path (CRPR). At SS this puts the router's required time at an output
about 40 ps earlier than sign-off's. On the grade's moved and unrepaired
layout ``out_tag[2]`` has +24.8 ps in sign-off's slack check and -16.8 ps in
the router, with mean arrivals of 361.9 and 361.7 ps. The project's check is
therefore the stricter of the two, and a change order is repaired until that
check passes.

The north-edge budget follows from the period. With an input delay of 360 ps
the path from the pin to the first flop has 900 - 360 - 27 = 513 ps, less
the setup time of that flop. The 5% derates take about 5% of a period
(45 ps) off that, half on the late data path and half on the early capture
clock, which leaves about 470 ps from pin to flop. An output has the same
470 ps from the clock edge at the launching flop to the pin, its
clock-to-output included. This is why every north port has a register next
to its pin: 470 ps at SS covers the wire from the edge to the first row of
flops and a buffer or two, but no logic. At 833 ps the same budget leaves
833 - 360 - 27 = 446 ps, or about 405 ps after the derates. The ring ports have
10 ns - 4.5 ns - 27 ps, or about 5 ns, which is ample for the ring node on the
west strip.

The change order raises the ingress input delay to 450 ps and the egress
output delay to 495 ps. The same arithmetic then leaves about 380 ps from
the ingress pins to their flops, and about 330 ps from the egress flops'
clock edge to their pins, of which the flop's clock-to-output takes the first
part. ``in_ready`` and ``out_ready`` are not data of that change and keep
360 ps. The base layout keeps these margins from the first floorplan, so that
the change order can be closed by a script on the routed database.

Case analysis
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - ``func``
     - ``shift``
     - Why
   * - ``scan_en``
     - 0
     - 1
     - It selects the functional or the scan input of every SDFH flop, and
       drives the test enable of every clock gate.

No reset is held by case analysis in either mode, so the reset paths are timed
in both.

Exceptions
----------

Every exception stands in the SDC with its reason in a comment directly above
it. There is no multicycle path, and no false path inside one clock other than
the cut of the scan ports in ``func``.

.. list-table::
   :header-rows: 1

   * - Exception
     - Modes
     - Reason
   * - ``set_max_delay -ignore_clock_latency`` (one core period) from ``rst_n``
     - both
     - The pin is asynchronous and enters a two-stage synchronizer on
       ``clk``. The bound keeps the wire to the first stage within one core
       period.
   * - ``set_max_delay -ignore_clock_latency`` (one core period) from ``ring_rst_n``
     - both
     - The pin is asynchronous and enters a two-stage synchronizer on
       ``ring_clk``. It gets the same bound as ``rst_n``, which keeps the wire
       short rather than letting it stretch over the ring's 10 ns.
   * - ``set_false_path -hold`` from ``rst_n`` and from ``ring_rst_n``
     - both
     - The synchronizer resolves either order of the reset edge and the clock
       edge, so there is no hold requirement.
   * - ``set_max_delay -ignore_clock_latency`` (one core period) from ``clk`` to
       ``ring_clk`` and from ``ring_clk`` to ``clk``
     - both
     - Every crossing passes a synchronizer or is held data. With one core
       period of data path, held data settles well inside the two cycles of
       the receiving synchronizer.
   * - ``set_false_path -hold`` between ``clk`` and ``ring_clk``, both ways
     - both
     - The clocks have no phase relation, so a hold check between them means
       nothing.
   * - ``set_false_path`` from ``scan_in[*]`` and to ``scan_out[*]``
     - ``func``
     - With ``scan_en`` at 0 the scan ports carry no functional data and have
       no functional budget.

The bound on the crossings uses ``-ignore_clock_latency``, so it limits the
data path alone and does not depend on how the two trees are balanced. A
false path on the whole crossing would have removed the bound, and a clock
group would have done the same, which is why neither is used.

Clock crossings
---------------

These are the crossings that the bounds above cover. The sign-off crossing
check holds the netlist to the same list.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Scheme
   * - ``rst_n`` pin
     - ``cfi_reset_sync`` on ``clk``
     - reset synchronizer, two stages
   * - ``ring_rst_n`` pin
     - ``cfi_reset_sync`` on ``ring_clk``
     - reset synchronizer, two stages
   * - commit request (ring)
     - core, through ``cfi_sync``
     - level synchronizer
   * - commit acknowledge and configuration need (core)
     - ring, through ``cfi_sync``
     - level synchronizer
   * - status request (core) and status acknowledge (ring)
     - the other side, through ``cfi_sync``
     - level synchronizer
   * - ring configuration registers
     - the core's shadow copy
     - held data, loaded only while the synchronized commit request is high
   * - the core's status holding register
     - the ring's status registers
     - held data, taken only while the synchronized status request is high

The crossing check searches the functional mode only. In ``shift`` the
synchronizer flops are ordinary links of the scan chains, and the only data
that moves is scan data along each chain, which never changes clock.

How they are checked
--------------------

CI runs ``signoff run --early`` on every placement, which reads both files in
every mode and corner and holds them to the locked limits: periods,
uncertainty, derates, drivers, loads and port budgets (``sdc``), no
unconstrained endpoint or unbounded crossing (``constrained``), and a reason
and a matching path for every exception (``exceptions``). The crossing list
above is held to the netlist by the ``crossings`` check, and the budgets
against the built clock tree only by the full sign-off run on a routed
layout. The change-order revision's constraints (``constraints/eco/func.sdc``)
raise the locked 360 ps budgets, and ``signoff run --early`` accepts any
budget at or above them, so whether they carry exactly 450 and 495 ps is held
by the revision's own check: ``make eco-check`` (``scripts/check_eco.py``)
reads every ingress and egress port from the revision's port report and
fails unless each has exactly one maximum delay of its group's value. ``make
eco-check-selftest`` shows it failing on damaged constraints and layouts
(``doc/eco.rst``).
