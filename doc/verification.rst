Verification
============

The slice is verified at its ports by one self-checking testbench,
``tb/imphal_cfi_tb.sv``, written from the specification and from
``interface.rst`` rather than from the RTL. The bench plays three parts at
once: the dwell buffer on the ingress, the consumer on the egress, and the
host at the head of a register ring whose chain holds this one slice, so every
frame it sends comes back on ``ring_out_*``. Every result beat is compared with
results that the bit-exact model has computed ahead of time, and the port and
ring protocols are checked in every cycle of every run.

Expected results
----------------

``model/cfi_model.py`` chains the unit models in the order of the data flow.
Each beat of a tile is whitened (``model/datapath.py``), and the corner turn
then regroups the whitened samples into 32 spectra, read in the order gate 0
to 7 and, within a gate, sub-gate 0 to 3. Sample (pulse *p*, gate *g*,
sub-gate *s*) comes from beat 8 *p* + *g*. Each spectrum goes through the
window, FFT and power (``model/spectral.py``) and the clutter-fit lane
(``model/lane.py``), and the four lane results of a gate are summed and scaled
into one result beat (``model/datapath.py``). ``run_tile(beats, config)``
returns the 8 result beats of a tile in gate order.

``model/timing.py`` adds the cycles. From the notch half-width of every pass
of the 32 spectra it follows the rules of the result timing in
``interface.rst`` cycle by cycle (the engine's first bins, the three lanes,
the integrator's port and the egress register) and gives the cycle of each of
the 8 beats of a tile that is alone in the slice, with ``out_ready`` high or
held low until a given cycle. It says nothing about tiles that share the
slice, or about throughput. ``python3 model/timing.py`` runs its own
self-test on equal spectra.

Running ``python3 model/cfi_model.py`` runs its self-test. It checks that a
silent tile gives zero results, that complex tones placed in some gates land in
those gates with the lag-1 phase of their Doppler bin and are not taken as
clutter, that a tone at zero Doppler is mostly removed and counted as clutter,
and that a zero whitening matrix silences a tile.

``tests/cases/gen_cases.py`` writes the vectors that the bench reads. It is
deterministic (a fixed seed and Python's own random generator), and
``--check`` compares the committed files with a fresh run. Each file starts
with a line that names the generator and ends with a marker word, which the
bench checks so that a file read short is never taken for a pass.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - File
     - Contents
   * - ``tiles.hex``
     - 10 tiles of 512 ingress beats, 128 bits a line
   * - ``configs.hex``
     - 20 sets of settings, 64 words of 16 bits each: 16 whitening entries,
       32 window coefficients, then shift, W0, M, margin and frac
   * - ``expected.hex``
     - 8 result beats for every pair of tile and settings, tile-major
   * - ``timing.hex``
     - for every pair, the cycles of the 8 result beats of the tile alone in
       the slice with ``out_ready`` high, 16 bits each; then the held-egress
       case of the ``single`` run (tile, settings and release) and its 8
       cycles
   * - ``manifest.txt``
     - for every pair, the pass count and last notch half-width of each of
       the 32 spectra, and the number of saturated power bins

The tiles are synthetic radar echoes. Each scatterer has a Gaussian Doppler
spectrum, and every bin gets a complex Gaussian amplitude with that spectrum
as its variance, so the pulse series fluctuates as a real echo does. Range
oversampling correlates the four sub-gates by 0.6 to the power of their
distance, and the whitening matrix of the realistic settings is the inverse
of that correlation's Cholesky factor, whose only entries are 1, 1.25 and
-0.75. The receiver noise is 30 LSB rms in I and in Q. Strengths are given in
dB above that noise.

.. list-table:: Tiles
   :header-rows: 1
   :widths: 20 80

   * - Tile
     - Contents
   * - ``weather``
     - one weather echo a gate, 15 to 30 dB, at Doppler bins -28 to 25 and
       spectrum widths of 0.7 to 3 bins
   * - ``clutter``
     - narrow ground clutter at zero Doppler, 35 to 45 dB and 0.1 to 0.35 bins
       wide, with weather elsewhere in most gates
   * - ``clutter_weather``
     - clutter at zero Doppler with weather centred 2 to 6 bins away, so that
       the notch must stop at the weather
   * - ``wide_clutter``
     - strong narrow clutter with a wide skirt (1.5 to 2.5 bins), which stands
       above the fit next to the notch and drives W up; in gate 7 a clean
       Gaussian clutter spectrum at full scale, whose fit rises above the
       28-bit power range inside the notch at a shift of 20
   * - ``noise``
     - noise alone, its floor 6 dB higher in each gate
   * - ``extremes``
     - full-scale inputs: DC at +32767 and at -32768, the Nyquist bin, a
       full-scale tone, opposite limits on neighbouring sub-gates, a square
       wave, random limits, and one silent gate
   * - ``zero``
     - all samples 0, which gives an all-zero spectrum
   * - ``mixed_a``, ``mixed_b``
     - clutter and weather at random strengths and velocities, with noise
       floors 0 to 36 dB up
   * - ``quiet``
     - noise of 4 LSB rms in gates 0 to 5, weak echoes at Doppler bins 9 and
       -11 in gate 6, and a DC offset of a few tens of LSB in gate 7 (below)

The noise field of a result beat is 64 times the smallest bin of each
sub-gate, summed over four sub-gates and shifted right by 10, so it reads 0
unless the smallest bin is above about 4. Realistic clutter sets the power
shift, which leaves the noise floor low in the 28-bit range. The ``noise`` and
mixed tiles raise the floor in some gates so that the noise path is checked
with values other than 0.

.. list-table:: Settings
   :header-rows: 1
   :widths: 14 42 44

   * - Name
     - Values
     - Use
   * - ``default``
     - the reset values: identity, window all 65535, shift 27, W0 2, M 4,
       margin 16, frac 16
     - runs that write nothing, reset runs
   * - ``default_b``
     - the reset values with one register of every group changed: first
       ``COEF`` and ``WINDOW`` words, shift 26, W0 3, M 5, margin 20, frac 24
     - reset and commit phases, where a mix of two sets must show
   * - ``typical``
     - whitening matrix, Hann window, shift 21, W0 2, M 6, margin 24, frac 16
     - ordinary traffic
   * - ``workload``
     - as ``typical`` but W0 7, M 8, margin 255, frac 0
     - the worst case: W stays at 7 for four passes in every spectrum
   * - ``alternate``
     - matrix scaled by 0.875, Hamming window, shift 22, W0 3, M 4,
       margin 40, frac 40
     - the second set in commit runs
   * - ``saturate``
     - matrix of +32767 and -32768, window all 65535, shift 0, raw W0 0 and
       M 15, margin 0, frac 255
     - saturation of the whitening sums and the power, and the clamps of
       W0 and M
   * - ``wide``
     - identity, window all 65535, shift 22, W0 4, M 8, margin 24, frac 0
     - W grows to its clamp of 7 on the wide clutter
   * - ``fit_m*_w*``
     - identity, window all 65535, shift 20, margin 8, frac 0, and twelve
       pairs of M (raw 0 and 2 to 7) and W0 (1 or 4)
     - with the other sets, every pair of W and M in the fit table, and the
       exponent's saturation
   * - ``quiet``
     - as ``typical`` but shift 0
     - the low bits of the FFT in the powers

Most tiles are loud enough that the result beat, which drops 10 bits of the
lane sums, cannot show an error in the last bit of a power, of an FFT product
or of a fitted log value. The ``quiet`` tile is built to show such errors:

* Without a power shift, a change of one LSB in an FFT output moves a power by
  about twice the output's magnitude, which is some thousands here. The
  generator draws the noise of each of gates 0 to 5 again until one of its
  sub-gates has a twiddle product whose 14 dropped bits lie within 2 LSB
  below the rounding step under the ``quiet`` settings. Gates 1 and 4 have
  such a product in the imaginary part after stage 2, gates 2 and 3 in the
  real part after stage 2, gate 5 in the imaginary part after stage 4 and
  gate 0 in the real part after stage 4. Note that a flat window scales a
  quiet input by exactly 64, so every product is a multiple of 64 and never
  lands there. The Hann window avoids this.
* In gate 6 the levels of the two echoes are stepped until, with the
  ``wide`` settings, the fitted log power is -1 (one LSB below zero) at a
  notch bin of every sub-gate in every pass, where E must give 0. The echo
  at Doppler -11 is kept near 0.69 of the level at Doppler 9 in log units,
  which holds the intercept of the parabola near zero for W = 4 and M = 8.
* A DC offset puts all its power in bin 0, so with the ``wide`` settings the
  neighbours of the notch are all 0, the fit is exactly 0 and every notch bin
  is written as E(0) = 1. The offsets (23, -9), (-17, 21), (12, 31) and
  (-25, 3) give bin 0 the powers 4 (I^2 + Q^2) after the shift of 22. Their
  clutter sum is 12,280, which is 8 below a multiple of 1024, and a lane that
  wrote 0 instead of 1 into its 2W + 1 = 9 notch bins would add 9 to it. So
  the clutter field reads 11, and 12 after such an error in any one lane.

The generator refuses to write vectors in which two sets that a run must tell
apart give an equal result beat on the tiles used there.

Checking
--------

The bench keeps a list of the settings that the core may load, one
generation for each commit, one for each reload after a core reset, and one
for the reset values when a ring reset cuts such a reload off. When
the first beat of a tile is taken, the tile is given the range of generations
from the newest one known to be loaded to the newest one committed. When its
eighth result beat arrives, all 8 beats must equal the expected beats of one
generation in that range, and that generation may not be older than the one
used by the tile before it. So a tile runs on one set of settings entirely,
and no tile after the first new-settings tile uses the old ones. A commit is
known to be loaded once ``STATUS`` reads back with no commit pending.

Besides the data, every run checks:

* tags, gate order and ``out_last`` on gate 7 only, and that tiles come out in
  the order they went in;
* the result timing of every tile that is alone in the slice while
  ``out_ready`` stays high (or is held as in ``single``): the cycle in which
  each of gates 1 to 7 is offered, counted from the cycle gate 0 is offered,
  must equal ``timing.hex`` for the settings that the tile's results matched.
  In the Verilator pass of the twelve runs with this check, 34 tiles were
  timed: 12 in ``fit_sweep``, 10 in ``core_reset_phases``, 5 in
  ``ring_reset``, 3 in ``core_reset`` and 2 each in ``single`` and
  ``arithmetic``. The other runs overlap their tiles or vary ``out_ready``;
* that a result beat stays unchanged while ``out_valid`` is high and
  ``out_ready`` low, and that ``in_ready`` is low in the cycle after beat 511;
* that ``in_ready`` and ``out_valid`` are low from the fourth clock edge after
  ``rst_n`` falls until 18 edges after it rises, and never unknown once a
  reset has acted;
* that the ring output is idle and 0 during a ring reset, that every frame
  that no ring reset cuts comes back whole, with its hop count decremented and the command marked
  done by this slice, and that reads and writes return what the register map
  says;
* the three counters against the bench's own counts since the last core
  reset, read after traffic has stopped.

A tile in flight at a core reset may be lost, in whole or after some of its
gates have left, but no gate of it may come out after the reset. No output is
judged before the first reset has acted, so the bench also runs on netlists
that start from random state.

Runs
----

A run is chosen by ``+test=NAME`` and takes ``+seed=N`` for its random
choices. The clock period comes from ``+period_ns``, and ``ring_clk`` runs at
10 ns from an unrelated phase. ``scan_en`` and ``scan_in`` stay 0. Cycles are
``clk`` cycles at 900 ps with three lanes, and the finding numbers are those
of ``design_review.rst``.

.. list-table::
   :header-rows: 1
   :widths: 16 54 18 12

   * - Run
     - What it does
     - Covers
     - Cycles
   * - ``workload``
     - Six tiles back to back with the ``workload`` settings and the egress
       always ready. Prints the throughput figures (below), and its activity
       is the one used for power.
     - findings 1, 2, 3
     - 32,900
   * - ``single``
     - Reads every register back to back after reset, sends frames for the
       next slice and with hop count 0, unknown operations, writes with
       unused bits, a write to read-only registers and a write cut after 5
       bytes. Then one tile at the reset settings and 4,000 cycles of
       silence. A second ``mixed_a`` tile follows with the egress held until
       the release in ``timing.hex``, so that gate 2's hand-off meets the
       last result of gate 3 in lane 0 (the example in ``interface.rst``).
       Both tiles must be timed, and the counters are read last.
     - finding 1, result timing
     - 17,100
   * - ``backpressure``
     - Four tiles with ``typical`` settings, the ingress offering a beat in
       30 to 90 percent of cycles and the egress ready in random bursts, while
       ``STATUS`` is read at random.
     - ingress and egress handshakes
     - 17,000
   * - ``egress_hold``
     - Four tiles with the egress held off until ``in_ready`` has been low
       for 2,000 cycles. A commit made then stays pending, a write is refused
       and the register keeps its value, and when the egress opens the later
       tiles use the new settings.
     - finding 8
     - 27,900
   * - ``malformed``
     - Five misframed tiles among six good ones: ``in_last`` at beats 299, 0
       and 510, beat 511 without ``in_last`` followed by 20 more beats, and a
       tile without ``in_last`` whose successor is discarded whole. The
       ingress offers beats in 85 percent of cycles.
     - R2-5
     - 19,200
   * - ``arithmetic``
     - The wide clutter, clutter beside weather and the quiet tile with the
       ``wide`` settings, the extremes, zero and clutter tiles with
       ``saturate``, the extremes with ``typical``, then the quiet tile twice
       with ``typical`` and once with ``quiet``. The slice drains before each
       commit. With ``typical`` the quiet spectra stop after two or four
       passes, and two lanes finish in the same cycle twice. One of the
       held lanes then also meets a hand-off.
     - findings 3, 4
     - 43,900
   * - ``commit``
     - Six tiles streaming with the egress ready 70 percent of the time. The
       ``alternate`` set is written and committed in the middle, a write
       during the drain is refused, and later ``typical`` is committed again.
     - findings 8, 5
     - 22,000
   * - ``fit_sweep``
     - The wide clutter once with each of the twelve ``fit_m*_w*`` sets, a
       commit before each tile.
     - finding 3, R2-1
     - 68,900
   * - ``core_reset``
     - A core reset in traffic, with a beat offered through the reset and in
       the first cycle after it and ``STATUS`` read during it; a reset of 3
       cycles, the shortest that the interface allows, which always meets a
       status transfer; a reset after half the coefficients were written,
       after which ``in_ready`` must stay low for 3,000 cycles and ``STATUS``
       read 6 until the host commits; a reset that ends while the host is
       writing a full set.
     - findings 6, 7, R2-2, R2-4
     - 30,900
   * - ``core_reset_phases``
     - A commit of ``default_b`` or ``default`` with a core reset placed
       0.65 to 1.5 ring periods after the commit frame's last byte, nine
       points across request, load and acknowledge, and once during a drain
       with a tile in the slice. The next tile must use the new settings.
     - finding 5
     - 43,100
   * - ``ring_reset``
     - A ring reset in traffic, after which the core keeps ``typical`` and the
       registers read their reset values; frames sent 0 to 7 cycles after
       further ring resets, which are answered whole or not at all and always
       from 8 cycles on; eight ring resets across the phases of a commit, each
       followed by a tile that must use the old or the new set; four ring
       resets during the reload after a core reset; and a final commit that
       must load what the ring holds. Eight more ring resets cut a passing
       frame after 0 to 7 of its bytes have left, in four cases with a second
       frame back to back, and the bench checks that those bytes are the head
       of the correct reply, that the output is idle during the reset and
       nothing of either frame comes out after it, and that the next frame is
       answered.
     - findings 5, R2-3
     - 59,300

The ``backpressure`` and ``commit`` runs draw their gaps and timing from the
seed, so they can be listed more than once with different seeds.

Throughput
~~~~~~~~~~

The ``workload`` run prints ``FIGURE gate_cycles N``, the mean interval
between result beats from the first gate of the second tile over the next 32
gates, rounded up, and ``FIGURE lanes N`` from ``cfi_pkg::LANES``. The first
tile is left out because the pipeline is still filling. The goal holds
(gate_cycles - 1) x lanes at or below 2047. With three lanes the run reads 613
cycles, which gives 1836.

Running
-------

``tools/bench.mk`` builds the bench with Verilator as sign-off does and runs
every run listed in ``design.json``, judging each by its last line. It also
runs the same list in the simulator in four states, and its ``cases`` target
runs the model's self-test and checks that the committed vectors are current.
A full Verilator pass of the twelve runs takes about 3 seconds after a
build of about 80 seconds, and the runs reach 99.6 percent of the RTL's lines
and of its branches. What they miss is the saturation of the lag-1 fields
(below) and the default item of the lane's cosine table, which no index reaches.

Mutants
-------

Sign-off draws mutants of the RTL and runs every bench run on each. Two
survivors of the first draw are caught by the ``quiet`` tile in the
``arithmetic`` run: an error of 2 in the dropped bits of the imaginary
twiddle product after stage 2, and the sign test of the exponent moved by one
LSB, which gives 2^28 - 1 instead of 0 for a fitted value of -1.

A third survivor of run 13's sign-off was in ``cfi_lane.sv``: lane 0's
``res_valid`` inverted, instead of held, while ``res_ready`` is low. Lane 0
sees ``res_ready`` low with a result ready only in the cycle of a hand-off,
and the mutant then drops the result for one cycle and offers it again, so
it is taken one cycle late. It is neither lost nor changed, and gates still
leave in order. Only the cycle of ``out_valid`` moves, which the bench did not
check, and in none of the twelve runs did a hand-off meet a lane 0 result.
The result timing in ``interface.rst`` now fixes that cycle, and the held
tile of ``single`` puts gate 2's hand-off on the last result of gate 3 in
lane 0. We saw the new check fail on a scratch copy of the RTL with the
mutated line in lane 0 alone: in a Verilator pass of the twelve runs,
``single`` failed with gate 3 offered 1016 cycles after gate 0 against 1015,
and gates 4 to 7 one cycle late, while the other eleven runs passed.

``signoff run signoff/imphal_cfi.toml --only mutants`` on the RTL of run 13
with this bench drew the same 50 mutants and now catches this one in
``single``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off mutant check
     - All mutants
     - Control mutants
   * - run 13's sign-off (``runs/06_signoff.rst``)
     - 93.3%, 28 of 30
     - 95.0%, 19 of 20
   * - with the result timing check
     - 96.7%, 29 of 30
     - 95.0%, 19 of 20

Two survivors remain. No input at the ports can show them, and each stays
listed here as a weakness of the bench:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why the ports cannot show it
   * - ``cfi_lane_fit.sv``, lane 1: ``c`` loaded in every cycle of the solve
       instead of at step 7
     - The loads before step 7 are overwritten at step 7. After it, while
       the fit waits at step 8 for the stop decision, the multiplier still
       returns n12 x Sy, because the fit's operands stay at n12 and Sy after
       step 4 and the sweep does not use the shared multiplier once the fit
       has started. So every later load gives the same ``c``, and ``c`` is
       read only from the start of the curve.
   * - ``cfi_lane_fit.sv``, lane 2: ``threshold_neg`` loaded at the negative
       edge without ``stepping``
     - Outside stepping, ``negative_side`` is 0 (after a reset, a new
       spectrum or the start of a curve) or ``position`` is 1, where the last
       step leaves it. ``at_edge`` needs ``position`` = W + 1, which is at
       least 2, so the extra load never happens.

Both are equivalent in every state that can be reached from reset, but the
proof in sign-off does not settle within its time. A debug build with probes
in the lanes confirmed over all twelve runs that the sweep never asked for
the multiplier while a fit was at step 5 or later, and that ``at_edge`` and
``negative_side`` were never both set outside stepping.

Not covered
-----------

The bench checks function at the ports. It does not cover:

* the analog race of a synchronizer: the simulation has no delays, so it shows
  the order of events across the two clocks but not metastability;
* the 16-bit counters wrapping, which needs 65,536 tiles;
* a counter read torn between its bytes, which the ring's design rules out
  but no run provokes on purpose;
* the saturation of the lag-1 fields in the result beat, which no input can
  reach: with every bin at 2^28 - 1 where the weight is positive, four lanes
  give at most 21,344,127 after the shift, against a limit of 33,554,431;
* the lane's arithmetic corners beyond the vectors, which the lane's own unit
  test covers;
* scan shift, clock-gate power saving and timing, which have their own
  checks;
* the result timing of tiles that share the slice, and the delay from beat
  511 to the first bin, which depends on the phase of the engine's frame.
  Only the watchdog of each run bounds them.

Metal-only change
-----------------

The metal revision changes two rows of the register map (``interface.rst``,
Registers): ``ID`` reads ``0x43464902``, and ``TILES_DROPPED`` stops at 65,535
instead of wrapping. The frozen RTL and the bench stay as they are. The
changes are the patches ``eco/metal/rtl.patch`` and ``eco/metal/bench.patch``,
which ``make metal-source`` applies to a copy of ``rtl``, ``tb``, ``model``,
``models`` and ``tests/cases`` in ``build/imphal_cfi_metal/src``. It also
writes that copy's ``design.json``, which sign-off's metal configuration reads.
The model computes no register values, so it needs no change, and the test
vectors are the same.

The patched bench differs from the bench above in three places:

* ``ID`` must read ``0x43464902`` wherever it is read (``single`` and
  ``ring_reset``).
* Where the counters are read, the expected ``TILES_DROPPED`` is the bench's
  count of misframed tiles held at 65,535. ``TILES_ACCEPTED`` and
  ``GATES_SENT`` are still expected modulo 65536.
* ``malformed`` goes on after its counter check. With a beat offered in every
  cycle it sends 65,535 one-beat tiles with ``in_last`` on their first beat,
  which the slice drops at one a cycle, and then a good ``weather`` tile. The
  drop count is then 65,540, so the register must read 65,535, and the good
  tile must come out and be counted. The run grows from 19,200 to 89,700
  cycles, the longest of the twelve, and its watchdog from 50,000 to 120,000.

The check went into ``malformed`` because sign-off takes twelve runs at most.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Command
     - Result
   * - ``make metal-bench``
     - 12 of 12 pass in 3.24 s, ``malformed`` 0.59 s
   * - ``make -f tools/bench.mk verilator`` (frozen bench and RTL, for
       comparison)
     - 12 of 12 pass in 2.94 s, ``malformed`` 0.14 s
   * - ``make metal-bench-selftest`` (patched bench on the frozen RTL)
     - ``single``, ``malformed`` and ``ring_reset`` fail, the other nine pass
   * - ``make metal-xreset``
     - both runs pass (0.3 s and 0.2 s)
   * - ``signoff run signoff/imphal_cfi_metal.toml --only
       lock,design,bench,mutants,coverage -j 4``
     - all five pass. Lines 99.59%, branches 99.57%, mutants 29 of 30 and 19
       of 20 in control logic

All of these ran with the patches of commit 1653712 and the make targets of
commit 9b8fa0c, at 900 ps, and the times are wall-clock times. The selftest
fails as follows::

   FAIL  test=single: BENCH FAIL at cycle 3199: register 00 reads 43464901 after reset, expected 43464902
   FAIL  test=malformed: BENCH FAIL at cycle 89554: drop count at its stop: register 06 reads 00000004, expected 0000ffff
   FAIL  test=ring_reset: BENCH FAIL at cycle 5143: identification reads 43464901 after a ring reset

The two mutant survivors are the two in ``cfi_lane_fit.sv`` described above.
No mutant of the draw fell on the changed lines. We also built a scratch copy
of the patched RTL with the stop at ``16'hfffe``, and ``malformed`` failed on
it with ``register 06 reads 0000fffe, expected 0000ffff``.

Sign-off's whole run of the metal revision (run 22, ``runs/15_spares.rst``)
then ran the patched bench on the patched RTL (``bench``) and on the routed
netlist (``gatesim``), and both passed. The twelve runs grow from 399,900
to 470,400 cycles (18%) with the patched bench. The wrap of ``TILES_ACCEPTED`` and
``GATES_SENT`` is still not reached, and no run resets the core while the
drop count is at its stop.
