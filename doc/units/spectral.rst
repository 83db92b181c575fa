Spectral engine
===============

The spectral engine (``cfi_spectral``) turns each spectrum of 64 pulses from
the corner turn into 64 bin powers for the lanes. It takes one sample and gives
one bin in every cycle in which ``eng_en`` is high, and it holds still
otherwise. The window (``u_window``) scales each sample, the FFT (``u_fft``)
is a radix-2^2 single-path delay-feedback pipeline, and the power stage
(``u_power``) forms the shifted and saturated power of each bin. The
arithmetic of each step is given in the specification's number formats, and
``model/spectral.py`` is its bit-exact model.

The whole engine runs on its own gated clock. The clock gate
(``u_clock_gate``) is enabled by ``eng_en | rst``, with its test enable on
``scan_en``, so every flop and the register file advance only in enabled
cycles and a synchronous reset always reaches them.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Port
     - Dir
     - Use
   * - ``clk``, ``rst``
     - in
     - core clock, synchronous active-high reset
   * - ``scan_en``
     - in
     - test enable of the engine's clock gate
   * - ``eng_en``
     - in
     - the engine advances in this cycle
   * - ``smp_valid``
     - in
     - sample present; the engine takes zero when it is low
   * - ``smp_data[31:0]``
     - in
     - ``{Q, I}``, signed 16 bits each
   * - ``smp_first``, ``smp_last``
     - in
     - pulse 0 and pulse 63 of a spectrum
   * - ``smp_tag[7:0]``, ``smp_gate[2:0]``, ``smp_sub[1:0]``
     - in
     - spectrum metadata, read with pulse 0
   * - ``cfg_window[511:0]``
     - in
     - 32 unsigned window coefficients, entry 0 in the low bits
   * - ``cfg_shift[4:0]``
     - in
     - right shift of the power
   * - ``bin_valid``
     - out
     - the bin belongs to a spectrum
   * - ``bin_first``, ``bin_last``
     - out
     - first and last bin of a spectrum (output order), only with ``bin_valid``
   * - ``bin_index[5:0]``
     - out
     - natural index of the bin
   * - ``bin_power[27:0]``
     - out
     - bin power, 0 whenever ``bin_valid`` is low
   * - ``bin_tag[7:0]``, ``bin_gate[2:0]``, ``bin_sub[1:0]``
     - out
     - metadata of the spectrum
   * - ``bin_first_next``
     - out
     - if ``eng_en`` is high in this cycle, the next cycle's bin is the first
       bin of a valid spectrum

Every output comes straight from a flop.

Frames and alignment
--------------------

The engine cuts its input into frames of 64 enabled cycles. A counter
(``position``) is cleared by reset and counts enabled cycles, and a frame
starts in every enabled cycle in which it is 0. The first enabled cycle after
reset is therefore position 0.

A spectrum must start on a frame boundary. The corner turn presents pulse 0
with ``smp_valid`` and ``smp_first`` high in an enabled cycle whose count since
the end of reset is a multiple of 64, and pulses 1 to 63 in the 63 enabled
cycles that follow. The simplest way to meet this is for the corner turn to
take the pulse number of its read address from its own count of enabled cycles
since reset. An RTL assertion checks the rule in simulation.

A frame is valid when ``smp_valid`` and ``smp_first`` are both high at
position 0. Its tag, gate and sub-gate are also taken at position 0. A sample
with ``smp_valid`` low within a valid frame counts as zero. A frame that is not
valid still passes through the FFT, because in a delay-feedback pipeline the
bins of one frame only leave while the next goes in. Its bins come out with
``bin_valid``, ``bin_first`` and ``bin_last`` low and ``bin_power`` at 0, and
its metadata is undefined.

``cfg_window`` and ``cfg_shift`` must not change while a valid frame is in the
engine, nor in the enabled cycle before a valid frame's first sample, because
the window coefficient is looked up one cycle ahead. Configuration is loaded
only into a drained slice, so this holds in normal operation.

Pipeline and latency
--------------------

The first bin of a frame leaves exactly 78 enabled cycles after its first
sample: pulse 0 taken in enabled cycle *t* gives bin 0 on ``bin_*`` in enabled
cycle *t* + 78, and the bin in output place *q* (0 to 63) appears in
*t* + 78 + *q*. The latency is the sum of the delays and registers below.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 46

   * - Step
     - Cycles
     - Out bits
     - Registers
   * - Window
     - 2
     - 22
     - byte partial products, then sum and round
   * - Stage 1, delay 32
     - 33
     - 23
     - delay in the register file, output register
   * - Stage 2, delay 16, -j
     - 17
     - 24
     - flop delay, output register
   * - Twiddle W64
     - 2
     - 24
     - byte partial products, then sum, round and saturate
   * - Stage 3, delay 8
     - 9
     - 25
     - flop delay, output register
   * - Stage 4, delay 4, -j
     - 5
     - 26
     - flop delay, output register
   * - Twiddle W16
     - 2
     - 26
     - as the first twiddle
   * - Stage 5, delay 2
     - 3
     - 27
     - flop delay, output register
   * - Stage 6, delay 1, -j
     - 2
     - 28
     - flop delay, output register
   * - Power
     - 3
     - 28
     - half products, weighted sum, shift and saturate
   * - Total
     - 78
     -
     -

The twiddle and window multipliers split the 16-bit coefficient into an upper
and an unsigned lower byte, and the upper byte is signed in the twiddles. The first cycle forms the two short
products and the second adds them at their weights. The power stage splits
each 28-bit component into a signed upper and an unsigned lower half of 14
bits in the same way. The split changes no result, because every sum is exact
before the rounding that the specification states.

Butterfly stages
----------------

Each stage keeps a position counter of its own input, derived from the frame
counter by the stage's offset in the table above. In a stage of delay *D*
the first *D* samples of every block of 2 *D* go into the delay line while
the line's old contents (the differences of the previous block) go out. The
second *D* samples meet the stored ones: the sum goes out at once and the
difference (stored first minus incoming) goes into the line. The line is one
bit wider than the stage input, which is the stage's output width.

In stages 2, 4 and 6 the incoming sample of the second half is first
multiplied by -j (I and Q swapped, the new Q negated) when the block lies in
the upper half of a block of 4 *D*. The position bits that steer each stage
are:

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Stage
     - Delay
     - Second half when
     - -j when also
   * - 1
     - 32
     - bit 5
     -
   * - 2
     - 16
     - bit 4
     - bit 5
   * - 3
     - 8
     - bit 3
     -
   * - 4
     - 4
     - bit 2
     - bit 3
   * - 5
     - 2
     - bit 1
     -
   * - 6
     - 1
     - bit 0
     - bit 1

Stage 1's delay is the register file ``u_fft.u_delay.u_ram``
(``fakeregfile_32x46``) on the engine clock. It is written and read in every
enabled cycle, with ``wmask_in`` all ones. The word written at stage position
*p* goes to address *p* mod 32, and the read address is one ahead, *p* + 1 mod
32, because the read data is registered. The two addresses never meet, and
the read output is never relied on across an edge with ``ren_in`` low. The
flop delay lines store each word as the complement of the one before it, so
that flops with only an inverted output chain without inverters.

Twiddle exponents
-----------------

The twiddle after stage 2 multiplies the sample at output position *p* of
that stage by W64^m with *m* = *n* (*k1* + 2 *k2*), where *k1* is bit 5 of
*p*, *k2* bit 4 and *n* bits 3 to 0. The exponents by position are:

.. code-block:: text

   positions   m for the 16 positions of the row
    0 - 15     0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0
   16 - 31     0  2  4  6  8 10 12 14 16 18 20 22 24 26 28 30
   32 - 47     0  1  2  3  4  5  6  7  8  9 10 11 12 13 14 15
   48 - 63     0  3  6  9 12 15 18 21 24 27 30 33 36 39 42 45

The twiddle after stage 4 multiplies the sample at output position *p* of
stage 4 by W16^m with *m* = *n* (*k1* + 2 *k2*), where now *k1* is bit 3 of
*p*, *k2* bit 2 and *n* bits 1 and 0. It repeats every 16 positions:

.. code-block:: text

   positions (mod 16)   m
    0 -  3              0 0 0 0
    4 -  7              0 2 4 6
    8 - 11              0 1 2 3
   12 - 15              0 3 6 9

W16^m is built as W64^(4m). Both twiddles use one table of 17 values,
16384 cos(2 pi i / 64) for *i* = 0 to 16, from which the factor of any
exponent up to 47 follows by its quadrant. For example, *m* = 8 gives
(11585, -11585) and *m* = 45 gives (-4756, 15679). After stage 6 no twiddle
remains, because W4^m is trivial.

Output order
------------

Bins leave in bit-reversed order. The bin in output place *q* has the natural
index whose six bits are those of *q* reversed, so the order starts 0, 32, 16,
48, 8, 40 and ends 31, 63. ``bin_index`` carries the natural index.

Stalls
------

When ``eng_en`` is low the engine's clock stops. Every output, the register
file's read data and all pipeline contents hold their values, and the
``smp_*`` inputs are ignored. A bin is taken by a lane in a cycle in which
``eng_en`` is high. ``bin_first_next`` is a flop that is high in the cycle
before a valid spectrum's first bin would be presented, so the sequencer can
drop ``eng_en`` for the next cycle and keep a first bin from appearing while
no lane is free.

Reset
-----

Reset clears the frame counter, the metadata of the frames in flight and every
bin output. All spectra in the engine are lost, and the bins that follow carry
``bin_valid`` low until the first spectrum that enters after the reset reaches
the output. A spectrum may start in the first enabled cycle after reset. The
datapath flops and the register file are not reset, since their contents only
reach the output in frames that are not valid, whose power is forced to 0.

Size and timing
---------------

A scratch synthesis of ``cfi_spectral`` alone at 900 ps on the SS corner gave
18,643 cells (2,607 flops), 2,717 um2 with the register file, and a worst
estimated slack of +18 ps with RVT and LVT cells. With RVT cells alone it gave
20,681 cells and missed by 93 ps. The worst paths are the first cycle of the
twiddle multipliers (two 24 x 9 or 26 x 9 products summed), the first cycle of
the power stage (two 14 x 14 products summed) and the window's partial
products. The two complex multipliers take about 10,000 of the cells, the
delay lines about 2,000 and the power stage about 3,000. These figures are
estimates from synthesis, before placement and scan.

Verification
------------

The unit testbench (``tests/unit/spectral``) drives vectors that
``tests/unit/spectral/make_vectors.py`` writes from ``model/spectral.py``. It
compares every output in every enabled cycle against the model: index, power,
flags and metadata of each valid bin, the exact latency, ``bin_power`` at 0
for bins that carry no spectrum, ``bin_first_next`` against the next bin, and
unchanged outputs in stalled cycles. The stream contains spectra back to back
and with gaps, random windows, full-scale input that saturates the first
twiddle and the power, a tone in every bin, samples with ``smp_valid`` low
inside a spectrum, noise on the inputs while the engine is idle or stopped,
and two resets in mid-traffic, each followed by a spectrum in the first cycle
after it. ``eng_en`` drops at random in 30% of cycles by default.
