Imphal-CFI specification
========================

Imphal-CFI is one slice of the clutter-filter integrator of a phased-array
weather radar processor. It takes tiles of 8 range gates by 64 pulses from the
dwell buffer, whitens the four range-oversampled sub-gates of every sample,
turns each tile from pulse-major to gate-major order, forms a 64-bin Doppler
power spectrum for every sub-gate, removes ground clutter from each spectrum by
an iterated Gaussian fit in the log domain, and sends one result beat per range
gate. The top module is ``imphal_cfi``. It is laid out flat in ASAP7 with a core
clock of 900 ps (1.111 GHz) at the SS corner.

The sample format (signed 16-bit I and Q) follows *Development of FPGA-Based
Radar Back-End*, Section IV, and the use of range oversampling with a whitening
transform follows Section V of the same paper. Spectral processing of the
pulse series, as against pulse-pair processing, follows *A Generic Radar
Processor Design Using Software Defined Radio*, Section 4.

The ports, registers, ring protocol and reset behaviour seen from outside are
in ``interface.rst``. The numeric detail of each unit is in the unit sections
below, and ``model/`` holds a bit-exact Python model written from this text.

Data flow
---------

.. code-block:: text

   in_* --> cfi_ingress --> cfi_whiten --> cfi_corner_turn (16 banks)
                                               |
            cfi_window <-----------------------+
                |
            cfi_fft64 (32x46 register file + flop delays) --> cfi_power
                |
            bins, bit-reversed, with index --> cfi_lane x LANES (64x28 SRAM each)
                                                   |
            cfi_integrator (8 entries, gate order) --> cfi_egress --> out_*

``cfi_sequencer`` runs the engine enable, lane dispatch, integrator allocation,
the drain for a configuration load and the clock-gate enables. ``cfi_ring``
holds the registers in the ``ring_clk`` domain, and ``cfi_config_sync`` carries
the commit and status handshakes between the two clocks.

Sizing parameter
----------------

``LANES`` in ``cfi_pkg`` sets the number of clutter-fit lanes. It is 6 unless
the sizing record in ``runs/`` says otherwise, and may be 2 to 8.

Number formats
--------------

All samples are two's complement. ``sat_N(x)`` clamps ``x`` to the range of an
N-bit signed number, ``usat_N(x)`` to ``0 .. 2^N - 1``. ``x >>> n`` is an
arithmetic right shift, which rounds toward minus infinity. ``rnd(x, n)`` is
``(x + 2^(n-1)) >>> n``, rounding half up.

Ingress beat
~~~~~~~~~~~~

``in_data`` carries four sub-gate samples of one pulse of one gate. Sub-gate
``s`` (0 to 3) occupies bits ``32s + 31 .. 32s``, with I in the low half and Q
in the high half, each a signed 16-bit number.

A tile is 512 beats in pulse-major order: beat ``b`` holds pulse ``p = b div 8``
and gate ``g = b mod 8``. ``in_tag`` of beat 0 is the tile's tag. ``in_last``
must be set on beat 511 and only there.

Whitening
~~~~~~~~~

The whitener applies a 4 by 4 real matrix ``C`` of signed 16-bit coefficients
with 14 fraction bits (16384 is 1.0) to the four sub-gate samples, to I and Q
apart::

   y_I[r] = sat_16( rnd( sum_{t=0..3} C[r][t] * x_I[t], 14 ) )
   y_Q[r] = sat_16( rnd( sum_{t=0..3} C[r][t] * x_Q[t], 14 ) )

The sum is exact (34 bits) before rounding. The default matrix is the identity.

Corner turn
~~~~~~~~~~~

Buffer A is banks 0 to 7 and buffer B banks 8 to 15. The whitened sample of
pulse ``p``, gate ``g``, sub-gate ``s`` of a tile filled into buffer ``b`` goes
to bank ``8b + 4(g mod 2) + s`` at address ``64(g div 2) + p``, as the word
``{Q[15:0], I[15:0]}``. A spectrum ``(g, s)`` is the 64 words of pulses 0 to 63.
Spectra of a tile are read in the order ``g = 0..7``, and within a gate
``s = 0..3``.

Window
~~~~~~

The window has 32 unsigned 16-bit coefficients with 16 fraction bits, and
``w[n] = w[63 - n]`` for ``n`` of 32 to 63. For pulse ``n``::

   u_I[n] = (x_I[n] * w[n] + 2^9) >>> 10        (22-bit signed, never saturates)

and likewise for Q. The default window is all 65535.

FFT
~~~

The FFT is a 64-point radix-2^2 decimation-in-frequency transform, computed by
a single-path delay-feedback pipeline of six butterfly stages. Every butterfly
stage grows the word by one bit, so stage ``k`` (1 to 6) takes ``21 + k`` bit I
and Q and gives ``22 + k`` bits. Its delay line holds ``2^(6-k)`` words of the
stage's output width: 32 words of 23-bit I and Q for stage 1, which is the
``fakeregfile_32x46`` register file, and 16, 8, 4, 2 and 1 words in flops.

The trivial multiplication by ``-j`` sits in stages 2, 4 and 6. After stages 2
and 4 the data is multiplied by twiddle factors ``W = cos - j sin`` held as
signed 16-bit numbers with 14 fraction bits::

   re' = sat_w( rnd( re * Wr - im * Wi, 14 ) )
   im' = sat_w( rnd( re * Wi + im * Wr, 14 ) )

where ``w`` is the width of that stage's output (24 after stage 2, 26 after
stage 4), and ``Wr = rnd_to_int(16384 cos(2 pi m / N))``, ``Wi =
rnd_to_int(-16384 sin(2 pi m / N))``, rounded to the nearest integer, half away
from zero. The exact exponents ``m`` follow the radix-2^2 DIF decomposition and
are written out in the spectral engine section. Bins leave in bit-reversed
order, each with its natural index ``n`` (0 to 63), as 28-bit I and Q.

Power
~~~~~

::

   P[n] = usat_28( (I[n]^2 + Q[n]^2) >> shift )       shift is 0 to 31

The spectral engine section gives the pipeline of the window, FFT and power.

Clutter-fit lane
~~~~~~~~~~~~~~~~

A lane takes the 64 powers of one spectrum and writes each at its natural
address in its ``fakeram7_64x28``. Bin ``n`` has the signed Doppler index
``k = n`` for ``n < 32`` and ``k = n - 64`` otherwise.

*Log and exponent.* The log of a power is taken in fixed point with 8 fraction
bits by a linear (Mitchell) approximation. For ``P > 0`` let ``e`` be the index
of its leading one (0 to 27) and ``m = P - 2^e``; then::

   L(P) = 256 e + floor(256 m / 2^e)            (13-bit unsigned)
   L(0) = 0

The inverse takes a value ``v`` with 16 fraction bits. With ``e = v >>> 16`` and
``f = v mod 2^16``::

   E(v) = 0                                 if v < 0
   E(v) = 2^28 - 1                          if e >= 28
   E(v) = floor((65536 + f) * 2^e / 65536)  otherwise

*Settings.* ``W0`` is the first notch half-width, clamped to 1 to 7. ``M`` is
the number of neighbour bins on each side, clamped to 2 to 8. ``margin`` is an
unsigned 8-bit number of log2 units with 4 fraction bits. ``frac`` is an
unsigned 8-bit convergence fraction in 256ths.

*Notch and neighbours.* For a notch half-width ``W`` the notch is ``|k| <= W``
(``2W + 1`` bins) and the neighbours are ``W < |k| <= W + M`` (``2M`` bins).

*Sums.* Over the neighbours, with ``y(k) = L(P(k))``::

   Sy   = sum y             (17-bit unsigned)
   Sky  = sum k * y         (22-bit signed)
   Skky = sum k^2 * y       (25-bit unsigned)

*Fit.* The neighbour set is symmetric, so the linear term decouples. For every
pair ``(W, M)`` a table holds::

   S2  = sum over neighbours of k^2,  S4 = sum of k^4,  D = 2M * S4 - S2^2
   i11 = round(2^22 * S4 / D)          unsigned
   n12 = round(2^28 * S2 / D)          unsigned (the entry is -i12)
   i22 = round(2^32 * 2M / D)          unsigned
   r2  = round(2^28 / S2)              unsigned

with ``round`` to nearest, half up. The fitted log power, with 16 fraction
bits, is::

   a = ((i11 * Sy) << 6  -  n12 * Skky) >>> 20
   c = (i22 * Skky  -  (n12 * Sy) << 4) >>> 24
   b = (r2 * Sky) >>> 20
   f(k) = a + b k + c k^2

All of these are exact integer operations on signed numbers wide enough to hold
them. The lane writes ``E(f(k))`` into every notch bin.

*Passes.* A lane runs at most four passes. During the load it takes the sums
for ``W = W0`` and the load total ``T0 = sum over 64 bins of P``. Pass ``j``
(1 to 4) fits with the current ``W`` and writes the notch. The sweep after pass
``j`` reads all 64 bins and finds:

* the sweep total ``Tj = sum P``, and the removed power ``Rj = T0 - Tj``
  (signed);
* the next half-width: if ``W < 7`` and, for ``k = W + 1`` or ``k = -(W + 1)``,
  ``256 y(k) > f(k) + 4096 margin`` (both sides in 16 fraction bits, with
  ``f`` from pass ``j``), then ``W' = W + 1``, else ``W' = W``. Those bins
  hold original power, because no pass has written outside the notch;
* the sums for ``W'``;
* the result products described below.

The lane stops after pass ``j`` when ``j = 4`` or when
``256 |Rj - R(j-1)| < frac * |Rj|``, with ``R0 = 0``. The test can never pass
after pass 1, so a lane runs at least two passes. The sweep after the last
pass is the final sweep, and its products are the lane's result. A lane with
``frac = 0`` always runs four passes.

*Result.* Over the 64 bins of the final sweep, with ``Cn = rnd_to_int(16384
cos(2 pi n / 64))`` and ``Sn = rnd_to_int(16384 sin(2 pi n / 64))``::

   lag0    = sum P(n)                                 (34-bit unsigned)
   lag1_re = (sum P(n) * Cn) >>> 14                   (36-bit signed)
   lag1_im = (sum P(n) * Sn) >>> 14                   (36-bit signed)
   noise   = 64 * min P(n)                            (34-bit unsigned)
   clutter = max(0, R_last)                           (34-bit unsigned)

Gate integration and egress
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The integrator sums the four sub-gate results of a gate exactly and forms one
128-bit beat (least significant field first)::

   [25:0]    lag0    usat_26( sum lag0 >> 10 )
   [51:26]   lag1_re sat_26( sum lag1_re >>> 10 )
   [77:52]   lag1_im sat_26( sum lag1_im >>> 10 )
   [102:78]  noise   usat_25( sum noise >> 10 )
   [127:103] clutter usat_25( sum clutter >> 10 )

The shift of 10 is the division by four of the average and a scale of 1/256
that fits the fields in one beat. ``out_tag`` is the tile's tag, and
``out_last`` marks gate 7.

Internal interfaces
-------------------

These are the signals between units, which the top module wires as given. All
run on ``clk`` and all resets are synchronous and active high (``rst``).

Ingress to whitener to corner turn (``wr_*``): ``valid``, ``data[127:0]``,
``beat[8:0]``, ``buffer``, ``tag[7:0]``, ``done`` (beat 511 with ``in_last``)
and ``abort`` (a misframed tile, drop the fill). The whitener delays the
sideband with the data and renames it ``wh_*``.

Corner turn to spectral engine (``smp_*``): ``valid``, ``data[31:0]``,
``first`` (pulse 0), ``last`` (pulse 63), ``tag[7:0]``, ``gate[2:0]``,
``sub[1:0]``. The engine takes one sample in every cycle in which ``eng_en`` is
high and takes zero when ``valid`` is low. Spectra keep a 64-cycle grid: pulse
0 of a spectrum comes in an enabled cycle whose count of enabled cycles since
reset is a multiple of 64. Sample 0 entering in one enabled cycle gives bin 0 at
the engine output 78 enabled cycles later.

Spectral engine to lanes (``bin_*``): ``valid``, ``first``, ``last``,
``index[5:0]`` (natural), ``power[27:0]``, ``tag[7:0]``, ``gate[2:0]``,
``sub[1:0]``. A bin is presented for one cycle in which ``eng_en`` is high.

Sequencer to lanes: ``lane_start[LANES-1:0]`` (one-hot, with the first bin),
``lane_entry[2:0]`` (the integrator entry of the spectrum's gate). A lane
reports ``idle`` and presents its result with ``res_valid`` until
``res_ready``.

Sequencer to integrator: ``alloc`` with ``alloc_tag``, ``alloc_gate``, when a
gate's first spectrum is dispatched. The integrator reports ``entry_free``
and the index that the next allocation will take.

Configuration seen by the core: the shadow copy in ``cfi_config_sync`` drives
``cfg_coef[16][16]`` (whitening, entry ``4r + t``), ``cfg_window[32][16]``,
``cfg_shift[4:0]``, ``cfg_w0[2:0]``, ``cfg_m[3:0]``, ``cfg_margin[7:0]`` and
``cfg_frac[7:0]``, as packed vectors with entry 0 in the low bits. Units clamp
the raw values themselves where a range is given above.

Clock gates: the whitener, the spectral engine and each lane instantiate their
own ``cfi_clock_gate`` (enable, test enable on ``scan_en``). Each enable is
ORed with ``rst``, so that a synchronous reset reaches every gated flop.

The macro models in ``models/`` give the behaviour that the design relies on:
a read returns the word at the rising edge with ``ce_in`` (or ``ren_in``)
high, a write stores ``wd_in`` (not ORed with the old word), and ``rd_out`` is
unknown after an edge with the read enable low. The design never relies on a
macro output holding its value across such an edge.

Throughput
----------

A lane needs ``420 + 8W`` cycles for four passes, counted from the first bin
that leaves the engine: the load and first sweep (64), four fits of at most 24
cycles plus ``2W + 1`` writes, three more sweeps and the final sweep (64 each).
The lanes in ``rtl/`` take ``399 + 8W``, which is 455 at ``W = 7``. The engine
gives one spectrum every 64 cycles, and a gate has four spectra, so the mean
gate interval is ``4 max(64, 476 / LANES)`` cycles in the worst case. At
three lanes that is 635 cycles, against one gate per ``ceil(2048 / 3) = 683``
cycles. The bench measures it as ``gate_cycles`` (``doc/verification.rst``).
Single gaps between gates can be longer than the mean, because the lanes finish
in bursts.

Clocks and resets
-----------------

``clk`` (900 ps, or 833 ps in the 1.2 GHz grade) runs the whole datapath and
``ring_clk`` (10 ns) only the ring node and its registers. The two are
asynchronous and share only the commit and status handshakes and the
configuration data that those handshakes qualify.

Both resets are asynchronous at the pins and active low. Each goes through a
two-stage synchronizer (``cfi_reset_sync``) in its own domain and is then used
synchronously, so every flop can be a scan flop. The core reset is held for 64
more ``clk`` cycles, and it is ORed into every clock-gate enable, so every gated
unit sees clock edges while it is in reset. The exception is the shadow copy of
the configuration, whose gate opens only for a load. It has no reset, and
keeping it closed in reset is what leaves the core with the old or the new
settings in full. ``doc/interface.rst`` gives what a reset of each domain alone
does.

Clock gates (``ICGx1`` behind ``cfi_clock_gate``, test enable on ``scan_en``)
stop the whitener, the spectral engine, each idle lane, each integrator entry
and each ring configuration word.

Clock tree
~~~~~~~~~~

The tree is built by the router's tree builder with a skew bound of 30 ps,
buffers of ``BUFx4`` to ``BUFx12`` in LVT, and clock wires on M4 to M7. The
builder balances the branches behind the 14 clock gates on ``clk`` and the
ring's gates on ``ring_clk`` against the free branches itself, so nothing is
added to the tree once it is built.

Every SRAM is clocked ahead of the flops that drive its inputs. The SRAM
Liberty asks for 50 ps of hold at every corner (it is a typical-only view),
while its 218 ps clock-to-output leaves the read side room. The lead needed
is 40 ps at FF, where tree delays shrink. Before the tree is built each SRAM
clock pin gets a clock latency of -110 ps, and the builder builds that
latency into the tree as an early branch and then removes the setting
(``flow/cts.tcl``). The builder works at SS, and 110 ps there gave 48 ps or
more at FF. The SRAMs behind the lane gates and the spectral engine's gate
get their lead inside the gated subtree in the same way.

``make clock-report`` measures the finished tree on the final database and
its extraction, one corner a session (``flow/clock_report.tcl``), and
``make clock-report-cts`` does the same on the clock stage with estimated
wires. The report fails if any SRAM clock pin leads one of the flops that
drive its inputs by less than 40 ps at FF. On run 17 it gave these early
arrivals at the flops' clock pins:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Flops
     - Insertion delay, ps (min, mean, max)
     - Skew, ps
   * - ``clk``
     - SS
     - 11,168
     - 315.1, 320.8, 332.3
     - 17.2
   * - ``clk``
     - FF
     - 11,168
     - 186.0, 190.2, 199.8
     - 13.8
   * - ``ring_clk``
     - SS
     - 906
     - 263.9, 266.7, 274.9
     - 11.0
   * - ``ring_clk``
     - FF
     - 906
     - 148.3, 151.1, 157.3
     - 9.0

The least SRAM lead over a driving flop was 48.5 ps at FF (bank 10) and
88.3 ps at SS (the delay register file). At the clock stage the skew on
``clk`` was 9.9 ps at SS. Routing adds the rest, and the latest flops are the
ingress registers in the north-west corner, whose leaves are the farthest
from the root (``runs/09_clock_and_scan.rst``).

Scan
~~~~

Every flop is swapped to its ``SDFH`` twin after the floorplan. ``SDFH`` has
only ``QN``, so the chains invert. There are 16 chains: 15 on ``clk``, and one
on ``ring_clk`` with the 906 ring-domain flops. After the first global
placement the flops are stitched by location, so that placement sees the
chains. Once the clock tree is built they are stitched again, leaf cluster by
leaf cluster (``flow/scan_stitch.tcl``): the leaf clusters of ``clk`` are cut
into 15 bands of about equal count from south to north, and each chain runs
east through the lower half of its band and back west through the upper
half, a cluster's flops in the direction of travel. Chain neighbours then
share a clock buffer, so the short ``QN`` to ``SI`` path needs no hold
buffer. On run 17 the chains on ``clk`` hold 732 to 758 flops. No chain ends
on the first stage of a synchronizer. ``scan_en`` gets a buffer tree and
drives every clock gate's test enable. The ``shift`` mode times both clocks
at 10 ns with ``scan_en`` held at 1. ``tests/scan`` shifts a pattern through
every chain of the routed netlist.

Floorplan
---------

The outline is a 2:1 rectangle with the long side north, sized from 62%
starting utilization: standard cells with every flop at its scan size, plus
the SRAMs, over the core. The frozen RTL synthesizes to 80,861 cells with
12,166 um2 of cells at their scan size and 5,983 um2 of SRAMs, so the core is
18,149 / 0.62 = 29,273 um2. Rounded to the placement grid that is a core of
243.54 x 120.69 um (29,393 um2, 61.8% used) inside a die of 245.70 x 122.85 um
(30,184 um2). This outline is fixed from the RTL freeze on: the die is a
setting of the floorplan (``floorplan(die)`` in ``flow/settings.tcl``), and
the floorplan stops if a later netlist fills more of the core than the
placement density of 68%.

.. list-table::
   :header-rows: 1

   * - Region
     - Place
     - Why
   * - Ingress pins, input flops, whitener
     - north-west, x 10 to 90 um, and down the bank channels
     - next to ``in_data``; the whitener does not fit in the strip above the
       banks alone
   * - 16 banks
     - south-west, x 7 to 123 um, two rows of eight in facing pairs with
       12.1 um channels
     - writes come from the north, reads go east
   * - Bank registers and first read mux
     - the channels between facing pairs
     - each bank's pins are on one edge
   * - Spectral engine and register file
     - south-centre, register file at x 133 um facing the FFT
     - one read path from the bank field
   * - Lanes and their SRAMs
     - east half, SRAMs at x 169 and 230 um
     - the engine's output fans out east
   * - Integrator and egress
     - north, under the egress pins at x 125 to 185 um
     - results return north
   * - Ring node, sequencer, reset synchronizers
     - planned along the west edge. The placer has no fences: in run 21 the
       ring's registers lie in the north-centre beside the configuration
       synchronizer (median x 122 um), the reset synchronizers at x 110 um
       in the bank field's east channel
     - next to the west pins; the ring's ports take 4.5 ns, so its place
       does not bind

Macros are mirrored as the floorplan needs (R0, MX, MY, R180), never turned by
90 degrees, which would put their M4 pins across the layer's direction. They
sit on the row grid with their pins on M4 tracks, and soft keep-outs along
every pin edge leave room for hold buffers. Banks in a facing pair have their
pins toward the shared channel. ``flow/macros.tcl`` finds every macro by its
master and instance name.

The north edge carries 280 pins in the dwell buffer's order. The ingress group
spans x 10.0 to 89.5 um at a pitch of 0.576 um, and the egress group x 125.0
to 184.6 um at 0.432 um. After the change order's 40 um shift the egress group
ends at 224.6 um, 21 um from the north-east corner, and the edge east of it is
kept free for that move. Clocks, resets, ring and scan pins are on the west
edge.

Power grid
----------

The grid brings the supply from the M9 straps, which are the block's VDD and
VSS pins, down to the cell rails and the SRAM pins. M8 and M9 carry nothing but
power, so their straps are dense. M5 to M7 also carry signals, so their straps
are as sparse as the drop allows.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width, um
     - Pitch per net, um
     - Use
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - rails along the cell rows
   * - M5
     - vertical
     - 0.12
     - 5.4
     - joins the rails to M6 through V2 to V4
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - mesh with M5
   * - M7
     - vertical
     - 0.544
     - 10.8
     - joins M6 to M8, which run the same way
   * - M8
     - horizontal
     - 1.6
     - 5.4
     - joins M7 to M9
   * - M9
     - vertical
     - 1.6
     - 5.4
     - spreads the current from the bumps, block pins

The SRAMs have grids of their own over their outline and a 0.27 um halo,
because they draw most of the current from a small area. M5 straps of 0.312 um
at 2.16 um cross the M4 supply pins of every SRAM. These take five V5 cuts
each, where the core's 0.12 um straps take two. M7 straps lead the current
from M6 straight up to M8, at 4.32 um over the banks and at 2.16 um over the
other SRAMs, so no SRAM current runs far on M6. The lane SRAMs (6 um tall) and
the register file (16.8 um) would meet only one or three core M6 straps of
each net, so they also get M6 straps of their own at 2.16 um. The 42 um tall
banks are crossed by eight core M6 straps of each net, which is enough. Rows
end 1.08 um short of a macro, and the core M5 strap nearest to a row's end can
fall into that gap. The grid then adds a strap at the rail's end, which would
otherwise be fed from one side only.

The vias between M6 and M7 have a cut pitch of 0.078 um, and those between M8
and M9 of 0.114 um, because the default arrays break the cut spacing rules of
the DRC deck. An M7 pair every 10.8 um blocks about 22 of the 169 M7 tracks in
that span. The SRAM grids block about a third of the M7 tracks over the banks
and two thirds over the smaller SRAMs. Signals use less than a tenth of M7.

Supply feed
~~~~~~~~~~~

We assume that the chip is flip-chip mounted and that its micro-bumps lie on
a 40.95 um grid, six by three over each slice, with VDD and VSS alternating in
a checkerboard. Each bump lands on a 16 um pad that connects to the M9 straps
of its net lying wholly under it, which is two or three straps. The drop is
judged with the current fed at those straps, at the pad's centre and 6 um
either side of it (``[power]`` in ``signoff/imphal_cfi.toml``, 75 points per
net). The drop in the bumps, the package and the chip's own wiring above M9
comes on top and belongs to the chip's budget.

Drop budget
~~~~~~~~~~~

The static drop limit is 3% of the supply on each rail, 21 mV at the typical
corner's 0.7 V. On the bench's workload the block draws 126 mW, 180 mA on each
rail. Sign-off counts each SRAM at its Liberty power (about 3 mW) plus the
limits' 2.5 mW for a bank and 1 mW for each other SRAM, so the SRAMs draw
105 mW. A bank draws 8 mA, and the bank field as a whole about 130 mA over
116 x 84 um, or 13 uA per um2, twice the block's average. That is where the
drop is largest.

Most of the drop is spent in spreading the current from the bumps on M8 and
M9. At 1.6 um in 5.4 um, each of the two layers gives each net 30% of its
area, about 1.35 ohm a square at the kit's 0.4 ohm a square. A bump in the
bank field serves 2 x 40.95^2 = 3,350 um2, which is 44 mA there. Spreading
that current from the 16 um pad to the edge of a circle of the same area
(33 um radius) costs about 44 mA x 1.35 ohm / 2 pi x (ln(33 / 8) - 1/2), or
9 mV. The worst cells lie in the bank field under a bump of the other net,
where the nearest bumps of their own net are 41 um away. The 1 um spacing that
the deck requires between wide M8 or M9 straps keeps each net below a third of
either layer, so wider straps would gain little.

Below M8 a bank's 8 mA passes 31 V5 vias of five cuts at 11.8 ohm (0.6 mV),
then at most about 2 um of M6 at 1.3 ohm per um to the bank's M7 (about
1 mV). In logic the current density is a tenth of the banks', so the core M5,
M6 and M7 pitches add little. The single-cut stacks from the rails to M5
(46 ohm each) and the rails themselves add a few mV where a row is fed from one
strap only, which is what the rail-end straps avoid.

With this feed the worst static drop is 1.54% on VDD and 1.56% on VSS
(``runs/04_power_grid.rst``). The SRAMs' power is an estimate, so these
figures are estimates too.

Port budgets
------------

Port delays count from the mean clock arrival at the registers. The ingress
input and egress output delays are 360 ps, so a port path has 900 - 360 - 27 =
513 ps, or about 470 ps less the 5% derate, from the pin to its first flop or
from its last flop to the pin. After the change order the ingress input delay
is 450 ps (about 380 ps left) and the egress output delay 495 ps (about 280 ps
from the flop to the pin). Every port has a flop next to its pin, and
``in_ready`` and ``out_valid`` come straight from flops, so the base layout
keeps that margin. In the 1.2 GHz grade the same budgets leave 833 - 360 -
27 = 446 ps, or about 405 ps less the derate. The ring ports have 4.5 ns of a
10 ns period.
``doc/constraints.rst`` gives the constraints.

Speed grade 1.2 GHz
-------------------

The 1.2 GHz grade is the base revision built again with ``clk`` at 833 ps,
for the same slot of the chip. The RTL (``b52337b``), the outline, the pins,
the power grid and the port budgets stay as they are. The port budgets are
the neighbours' delays, so they stay absolute (360 ps at ingress and egress,
4.5 ns on the ring) and leave the port paths 67 ps less than at 900 ps.
``ring_clk`` and scan shift stay at 100 MHz. ``make GRADE=1200`` builds the
grade in ``build/imphal_cfi_1200`` from the same scripts, and
``flow/grade_1200.mk`` holds all that differs, which is the period that the
constraints read (``CORE_PERIOD_PS``). ``signoff/imphal_cfi_1200.toml``
judges it against the grade's limits.

Budget of a register path
~~~~~~~~~~~~~~~~~~~~~~~~~

A path between two flops at SS gets the period less the setup uncertainty,
the capture flop's setup time and the launch flop's clock-to-output. What is
left is stretched by the 5% late derate, and the branches of the tree below
the last buffer that launch and capture share cost 5% each way. The figures
below are those of the worst path of run 17 timed at 833 ps.

.. list-table::
   :header-rows: 1

   * - Item
     - 900 ps
     - 833 ps
   * - Setup uncertainty
     - 27
     - 27
   * - Setup time (``SDFHx1``)
     - 25
     - 25
   * - Clock-to-output (``SDFHx4``, QN)
     - 64
     - 64
   * - Left for logic and wires, derated
     - 784
     - 717
   * - The same without the 5% derate
     - 747
     - 683
   * - Unshared clock branches (about 85 ps each side)
     - 9
     - 9

The tree's insertion delay (321 ps mean at SS on run 17) costs setup only on
the unshared branches, because the timer takes the shared part back as clock
reconvergence pessimism (35.8 ps on the path above). A shallower tree would
give back a few picoseconds of the 9, so it is not the first lever.

Run 17 at 833 ps
~~~~~~~~~~~~~~~~

``make slack-bands SLACK_PERIOD=833`` times run 17's routed database at SS on
its own extraction and sorts the setup endpoints by unit and slack band
(``flow/slack_bands.tcl``). Its worst slack is -45.4 ps, and 1,176 of 25,191
endpoints are below 0 ps. Sign-off's slack check, run on the same database
against the grade's limits, gives -38.9 ps with 911 endpoints below 0 at SS,
and every other corner and mode passes.

.. list-table:: Endpoints below 0 ps by unit, run 17 at 833 ps
   :header-rows: 1

   * - Unit
     - Worst, ps
     - 0 to -25
     - -25 to -50
     - -50 to -75
     - Below -75
   * - ``u_whiten``
     - -45.4
     - 335
     - 211
     - 0
     - 0
   * - ``gen_lane[0..2]``
     - -45.3
     - 73
     - 67
     - 0
     - 0
   * - ``u_spectral``
     - -43.6
     - 129
     - 122
     - 0
     - 0
   * - ``u_integrator``
     - -21.6
     - 239
     - 0
     - 0
     - 0

Every other unit has at least 34 ps to spare. The failing endpoints fall into
a few path classes, each one path of the RTL with its bits folded:

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst, ps
     - Structure
   * - Whitener product (``data_input``, ``cfg_coef`` to ``product_i``,
       ``product_q``, then ``wh_data``)
     - 546
     - -45.4
     - a select net of fan-out 45, AO222 partial products, a carry-save tree
       of ``FAx1`` and the final adder
   * - Lane sweep adder (``extra``, ``grow`` to ``add_kky``)
     - 29
     - -45.3
     - shift select, AO222, two ``FAx1`` levels, carry chain
   * - FFT into the power unit (``u_stage6`` to ``cross_sum``, ``low_sum``,
       ``high_sum``)
     - 37
     - -43.6
     - squares and sums of the last butterfly's outputs
   * - FFT twiddle multipliers (``factor_*`` to ``real_*``, ``imag_*``)
     - 170
     - -42.9
     - partial products and carry-save tree
   * - Lane multiplier (``multiplier_q`` to ``partial_high``,
       ``partial_low``)
     - 110
     - -41.2
     - partial products and carry-save tree
   * - Window multiplier (``u_corner_turn.smp_data`` to ``u_window``)
     - 43
     - -35.7
     - partial products and carry-save tree
   * - Integrator (``oldest`` to each entry's sums)
     - 239
     - -21.6
     - the oldest-entry select and an accumulator adder

Two single endpoints are left out of the table, a lane's convergence counter
(-3.3 ps) and the FFT's delay register file read back into its own write
port (-2.1 ps). Every class in the table is a multiplier or an adder inside
one unit, with its launch and capture flops under the same clock gate. None
crosses the die, and none reaches a port.

Levers
~~~~~~

We take the levers in this order, and judge each attempt at placement and
again after routing:

#. Synthesis again at 833 ps from the same RTL. The synthesis estimate met
   900 ps with 16 ps to spare, and it picks the structure of each adder and
   multiplier against the period, so the carry-save trees and final adders
   above are the first to gain.
#. SLVT on the critical cones. The flow frees SLVT only for a last setup
   repair in each stage and takes that repair back whole if it would put more
   than 25% of the cells on SLVT (``flow/setup.tcl``). The whitener, the
   spectral engine and the lanes hold 80% of the failing endpoints and 78%
   of the cells, so even a quarter of their own cells on SLVT would stay
   within the budget. Hold at FF must still close with SLVT in, since SLVT also makes
   the short paths faster.
#. Sizing and restructuring in the repair steps, with a setup margin if
   routing takes back what placement gave.
#. Placement. The whitener sits under the ingress pins and the lanes east of
   the banks already, and no failing class crosses between units, so there is
   little to gain.
#. The clock tree. A root nearer the loads or fewer levels would give back
   part of the 9 ps of derate on unshared branches.
#. Useful skew, only on a path pair that a report names. It would be written
   here with the skew bound of 30 ps and the SRAM leads kept.

Result
~~~~~~

The first lever was enough. Run 19 synthesized the RTL again at 833 ps
(86,308 cells against 80,861, 5.4% more cell area) and took the unchanged
flow to GDS, with no SLVT cell. Sign-off gave +20.3 ps of setup slack at SS,
on a path from the last FFT stage into the power unit, and +11.0 ps of hold at
FF. The skew on ``clk`` is 25.9 ps at SS and the least SRAM lead 52.0 ps at
FF. The later levers were not needed, so the SLVT share stays 0% in every
unit. The run record is ``runs/11_speed_grade.rst``.

Smaller-outline derivative
--------------------------

The derivative ``imphal_cfi_dense`` is the block in a smaller slot of the
chip, for the next full-mask tapeout. It carries the metal-only change's
function (``ID`` reads ``0x43464902``, ``TILES_DROPPED`` stops at 65,535),
built from a patched copy of the frozen RTL by the fixed patches in
``eco/dense/``, and the spare cells of the spare-cell revision. Clocks,
modes, port names, port budgets, pin sides, pin order, layers, the power
grid's straps and every target of the base stay as they are. ``make
DENSE=1`` builds it in ``build/imphal_cfi_dense``; ``flow/dense.mk`` and
``flow/dense.tcl`` hold all that differs, and only this build reads them.

Outline
~~~~~~~

The slot is sized at 70% of the frozen netlist by the formula of the
base's outline: (12,166 + 5,983) / 0.70 = 25,927 um2, rounded up to whole
rows and sites, is a core of 228.96 x 113.40 um (420 rows, 25,964 um2)
in a die of 231.12 x 115.56 um (26,708.2 um2, 11.5% below the base's
30,184 um2), still 2:1 with the long side north. It is fixed as the chip's
floorplan fixes a slot. The patched RTL synthesizes to 84,260 cells and
12,485.6 um2 at scan size (``runs/18_dense.rst`` explains the 3,399 extra
cells by unit), so the derivative starts at 71.1% of its core, against a
ceiling of 72% that the floorplan check takes from the derivative's make
target alone. Placement runs at a density of 0.75 (the base's 0.68 lies
below the start).

Floorplan
~~~~~~~~~

The data flow is the base's, so are the regions, placed into the smaller
core by the same scripts' queries (``flow/macros.tcl``, ``flow/pins.tcl``).

.. list-table::
   :header-rows: 1

   * - Region
     - Place in the derivative
     - Against the base
   * - 16 banks
     - south-west, x 7.1 to 122.8 um, y 2.2 to 86.3 um, two rows of
       eight in facing pairs with 12.1 um channels, the pairs back to back
     - the same place; the bank field is 84 um of the core's 113.4 um
   * - Ingress pins, input flops, whitener
     - the north strip above the bank field (28.2 um tall, 35.5 um in the
       base) and down the channels
     - 63% of the whitener's cell area in the strip and 37% in the channels
       (71% and 29% in run 21)
   * - Spectral engine and register file
     - south-centre, register file at x 132.9 um against the south edge,
       the engine between it and the lanes and under the lane SRAMs
     - the same, in a centre 35.4 um wide (46.3 um in the base)
   * - Lanes and their SRAMs
     - east, SRAMs at x 158.2 um (two) and 215.4 um
     - at 169.1 and 230.0 um in the base
   * - Integrator and egress
     - north-centre and east of it, under the egress pins (x 121.4 to
       181.0 um); the integrator's cells at a median of (167.5, 87.5) um
     - (165.8, 108.0) um in run 21: 20 um further south, in the shorter
       core
   * - Ring node, sequencer, reset synchronizers
     - the pins on the west edge; the ring's and the configuration
       synchronizer's registers in the north-centre (median x 125 um), the
       sequencer above the register file, the reset synchronizers at the
       west edge (x 3 to 4 um)
     - the ring as in run 21 (median x 122 um); the reset synchronizers lay
       at x 110 um there

The egress group keeps its 0.432 um pitch and starts at x = 121.404 um, so
that it ends 50.1 um from the north-east corner, and 10.1 um from it after
the change order's 40 um shift. Ingress, the west-edge pins and the power
grid's pitches are the base's.

Each region's area against what it needs at the placement density, on the
final layout of run 24 (``make dense-floorplan-regions``, cells counted by
their centre, fillers left out; free area is the region's core area less
its macros):

.. code-block:: text

   region       box (um)                   free um2  cells um2   used  need at 0.75  need/free
   north strip  1.1 86.3 122.8 114.5         3432.1     2554.1  74.4%       3405.4      99.2%
   bank field   1.1 1.1 122.8 86.3           4751.4     2356.9  49.6%       3142.5      66.1%
   centre       122.8 1.1 158.2 114.5        3909.9     2753.8  70.4%       3671.8      93.9%
   east         158.2 1.1 230.0 114.5        7887.2     5795.1  73.5%       7726.7      98.0%
   core                                     19980.7    13459.8  67.4%      17946.5      89.8%

The north strip is the fullest region: it holds 74.4% against the density
of 75%, and the placer moved the rest of the whitener into the channels,
where the bank field still has a third of its free area left. The first
global route overflowed 10 gcell edges by one track each, all horizontal,
in the strip's south rows and at the mouths of the channels under it; after
the route stage's repair 2 were left, and detailed routing ended with 0
rule faults.

Supply
~~~~~~

The base's die is exactly six by three bump pitches of 40.95 um, so every
slice sees its bumps in the same place. The derivative's die is 5.64 by
2.82 pitches, so the slices of the chip's array see the bump grid at
different offsets. The bumps alternate ``VDD`` and ``VSS`` in a
checkerboard, so the pattern repeats after two pitches in x, and after one
pitch in y with the nets swapped, which the two pitches in x then cover:
32 offsets in quarter-pitch steps (0 to 7/4 of a pitch east, 0 to 3/4
north) cover every alignment to within an eighth of a pitch.
``scripts/dense_bumps.py`` writes the source points for an offset by the
rule that gave the base's (each 16 um pad on the M9 straps of its net
wholly under it, at the pad's centre and 6 um either side; at offset 0 it
gives the base's 75 points a net exactly), and sign-off's own ``ir`` check
judges each (``make dense-ir-sweep``). The grid's straps are the base's.

On run 24 the sweep (``runs/dense_ir_sweep_run24.txt``) gave, over the 32
offsets, 1.29% to 2.13% drop on ``VDD`` and 1.17% to 1.86% on ``VSS``, every
offset within the 3% limit. The worst is 5/4 of a pitch east and 0 north:
2.127% ``VDD`` (14.9 mV at a clock buffer at (3.9, 10.0) um in the
south-west corner, where the nearest of its 57 ``VDD`` points lies 23 um
east and 45 um north of it) and 1.427% ``VSS``; the worst ``VSS`` is
1.857%, at 1/4, 1/4, under bank 0. The committed configuration
``signoff/imphal_cfi_dense.toml`` is fed at that worst offset, so its whole
sign-off run judges the drop there. The base, at its one alignment, has
1.85% and 1.54% (run 17), and 1.67% and 1.54% (run 21).

RTL freeze
----------

The RTL is frozen at commit ``b52337b``. The outline above (die 245.70 x
122.85 um, 30,184 um2) is fixed with it. An RTL change needs a reason from a
report, a review or a failing test, and every revision is then laid out again
from it. The change orders are made on the routed databases of this RTL.
