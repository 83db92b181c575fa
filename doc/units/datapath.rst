Datapath units
==============

The datapath carries a tile from the ingress pins to the spectral engine and
carries each gate's result from the lanes to the egress pins. Beats enter
``cfi_ingress``, which frames them into tiles of 512, pass through the
whitening matrix in ``cfi_whiten`` and are written pulse-major into one buffer
of ``cfi_corner_turn``. The corner turn reads the other buffer gate-major and
hands the engine one sample per enabled cycle. At the far end
``cfi_integrator`` adds up the four sub-gate results of each gate and
``cfi_egress`` sends the result beat. ``model/datapath.py`` is the bit-exact
model of these units, and ``tests/unit/datapath/`` holds their testbenches.

All units run on ``clk`` with the synchronous active-high ``rst``.

Ingress
-------

.. list-table::
   :header-rows: 1
   :widths: 24 6 70

   * - Port
     - Dir
     - Use
   * - ``rst_next``
     - in
     - next state of ``rst``, from the reset synchronizer
   * - ``in_valid``, ``in_ready``
     - in, out
     - pin handshake; ``in_ready`` comes straight from a flop
   * - ``in_data[127:0]``, ``in_last``, ``in_tag[7:0]``
     - in
     - pin beat, taken into pin registers in every cycle
   * - ``hold``
     - in
     - level from the sequencer: start no new tile
   * - ``buf_free[1:0]``
     - in
     - from the corner turn: buffer *b* is empty
   * - ``wr_valid``
     - out
     - a beat to be written
   * - ``wr_data[127:0]``
     - out
     - the beat as received
   * - ``wr_beat[8:0]``, ``wr_buffer``, ``wr_tag[7:0]``
     - out
     - beat number in the tile, target buffer, tile tag
   * - ``wr_done``
     - out
     - with ``wr_valid`` on beat 511: the tile is complete
   * - ``wr_abort``
     - out
     - without ``wr_valid``: the tile being filled is dropped
   * - ``tile_error``, ``tile_accepted``
     - out
     - one-cycle pulse per misframed tile and per complete tile
   * - ``busy``
     - out
     - the ingress is not at a tile boundary

A beat is taken when ``in_valid`` and ``in_ready`` are both high at a clock
edge. It lands in the pin registers and appears on the ``wr_*`` outputs in the
next cycle, so the ``wr_*`` outputs are a few gates from the pin registers and
the whitener's input stage is the next register.

Beats are counted 0 to 511 within a tile, and the tag of a tile is ``in_tag``
of its beat 0. The framing rules are:

* Beat 511 with ``in_last`` completes the tile. It is written with
  ``wr_done``, ``tile_accepted`` pulses, and the next tile goes to the other
  buffer.
* A beat with ``in_last`` before beat 511 ends the tile early. That beat is not
  written. ``wr_abort`` and ``tile_error`` pulse, the fill is dropped and its
  buffer is used again, and the next beat is beat 0 of a new tile.
* Beat 511 without ``in_last`` is not written either. ``wr_abort`` and
  ``tile_error`` pulse, and beats are discarded up to and including the next
  beat with ``in_last``. The beat after that is beat 0 of a new tile in the
  same buffer.

``in_ready`` is a flop whose next state is a multiplexer on ``in_valid`` and
``in_last`` between values formed from registered state, so the pins see two
gates. It is low in every cycle in which ``rst`` is high, because the reset
synchronizer also gives the next state of ``rst`` (``rst_next``), which clears
``in_ready`` at the edge where ``rst`` rises. Because the pin
registers decide only one cycle later whether a beat 511 completed its tile,
``in_ready`` drops for at least one cycle after beat 511 is taken. It rises
again when the next tile may start, which needs ``hold`` low and the next
tile's buffer free in the cycle before. With steady traffic a tile therefore
costs 513 cycles at the pin.

``hold`` is sampled one cycle ahead of the pin, like ``buf_free``. With
``hold`` high in cycle *t*, no tile starts at a tile boundary from cycle *t* +
1 on, and ``busy`` in cycle *t* + 1 shows whether a tile had started in cycle
*t*. A misframed end (an early ``in_last``, or the ``in_last`` that ends a
discard) is a tile boundary too. ``in_last`` is seen at the pin in the cycle
in which its beat is taken, so ``in_ready`` is low in the next cycle unless
``hold`` is low and the fill buffer is free, and the next beat 0 waits like
any other.

Whitener
--------

.. list-table::
   :header-rows: 1
   :widths: 24 6 70

   * - Port
     - Dir
     - Use
   * - ``scan_en``
     - in
     - test enable of the whitener's clock gate
   * - ``cfg_coef[255:0]``
     - in
     - 16 signed coefficients, entry ``4r + t``, entry 0 in the low bits
   * - ``wr_*``
     - in
     - the ingress outputs above
   * - ``wh_valid``, ``wh_data[127:0]``
     - out
     - whitened beat, same layout as ``in_data``
   * - ``wh_beat[8:0]``, ``wh_buffer``, ``wh_tag[7:0]``, ``wh_done``, ``wh_abort``
     - out
     - the ``wr_*`` sideband, delayed with the data
   * - ``busy``
     - out
     - a beat or an abort is in the pipeline

A beat on ``wr_*`` in cycle *t* leaves on ``wh_*`` in cycle *t* + 3. The three
register stages hold the input beat, the 32 products ``C[r][t] * x[t]`` (32
bits each), and the output. The four-term row sums, rounding and saturation
sit between the second and third stage. The input and output registers keep
the long wires from the ingress pins and down to the bank field out of the
multiplier cycles.

The whitener's flops run on its own gated clock (``u_clock_gate``). The gate
is enabled while ``wr_valid`` or ``wr_abort`` is high or any stage holds a beat
or an abort, and while ``rst`` is high. ``wh_done`` is only meaningful with
``wh_valid``.

``cfg_coef`` feeds the multipliers directly. It changes only while the slice
is drained, when the whitener's clock is stopped and no beat can enter for
several cycles, so its paths into the product registers can take two cycles.

Corner turn
-----------

.. list-table::
   :header-rows: 1
   :widths: 24 6 70

   * - Port
     - Dir
     - Use
   * - ``wh_*``
     - in
     - the whitener outputs above
   * - ``buf_free[1:0]``
     - out
     - buffer *b* is empty and may be filled
   * - ``eng_en``
     - in
     - the engine takes the presented sample in this cycle
   * - ``smp_valid``
     - out
     - a sample is presented
   * - ``smp_data[31:0]``
     - out
     - ``{Q, I}``
   * - ``smp_first``, ``smp_last``
     - out
     - pulse 0 and pulse 63 of a spectrum
   * - ``smp_tag[7:0]``, ``smp_gate[2:0]``, ``smp_sub[1:0]``
     - out
     - tile tag, gate and sub-gate of the spectrum
   * - ``empty``
     - out
     - both buffers empty, no fill under way and no sample held

The corner turn holds 16 banks (``gen_bank[i].u_bank``, each a
``cfi_bank_ram`` around one ``fakeram7_256x32``). Buffer A is banks 0 to 7 and
buffer B banks 8 to 15. Sample (pulse *p*, gate *g*, sub-gate *s*) of a tile in
buffer *b* is the word ``{Q, I}`` at bank ``8b + 4(g mod 2) + s``, address
``64(g div 2) + p``. A beat writes the four banks of one group, and a spectrum
is 64 reads of one bank, in the order *g* = 0 to 7 and *s* = 0 to 3 within a
gate.

Every bank has its own registers for chip enable, write enable and address,
written from the whitener outputs or from the read counter. Bank *i* and bank
*i* + 8 share a write data register, since only one buffer is filled at a
time. A beat on ``wh_*`` in cycle *t* is in the bank registers in cycle *t* + 1
and written at the edge that ends that cycle.

Reads run ahead of the engine. A read issued in cycle *t* is in the bank
registers in *t* + 1, on the macro outputs in *t* + 2, in the group register of
its four banks in *t* + 3, and is written into an 8-word prefetch FIFO by the
second 4:1 multiplexer at the end of *t* + 3. The FIFO's head is loaded into
the ``smp_*`` registers. A read is issued only while fewer than 8 samples are
issued and not yet taken, so the FIFO never overflows, and the issue of the
next spectrum and of the next tile follows without a gap. A sample is taken in
every cycle with ``eng_en`` and ``smp_valid`` both high.

Spectra are presented on the engine's frame grid. A counter of ``eng_en``
cycles starts at 0 after reset, and ``smp_valid`` stays low while the held
sample is a pulse 0 and the count is not a multiple of 64. Once pulse 0 is
taken, pulses 1 to 63 follow in the next 63 enabled cycles, and a tile whose
buffer was full when the previous tile's last read was issued follows that
tile with no empty frame. ``smp_valid`` is low between tiles otherwise.

Each buffer is in one of three states:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - State
     - Meaning and exit
   * - empty
     - ``buf_free`` is high; the ingress may fill it. A beat with ``wh_done``
       makes it full. ``wh_abort`` leaves it empty.
   * - full
     - Written and waiting. The read side moves it to reading when it starts
       the tile.
   * - reading
     - Reads are issued from it. It becomes empty when its last word moves
       into the ``smp_*`` registers, so its words and tag are no longer
       needed.

The write of beat 511 and the start of the read can meet on the same bank.
The buffer becomes full at the edge that puts beat 511 into the bank
registers, and its first read is issued two cycles later at the earliest, so
the macro stores beat 511 before the first read reaches the bank registers and
the read side sees every word of the tile. A buffer changes hands only in these two places, and a
write never meets a read of the same buffer.

Integrator
----------

.. list-table::
   :header-rows: 1
   :widths: 30 6 64

   * - Port
     - Dir
     - Use
   * - ``scan_en``
     - in
     - test enable of the entries' clock gates
   * - ``alloc``, ``alloc_tag[7:0]``, ``alloc_gate[2:0]``
     - in
     - allocate the next entry for a gate
   * - ``entry_free``, ``next_entry[2:0]``
     - out
     - an entry is free, and the one the next ``alloc`` takes
   * - ``res_valid[LANES-1:0]``
     - in
     - a lane presents a result
   * - ``res_ready[LANES-1:0]``
     - out
     - the result of that lane is taken at this edge
   * - ``res_entry``, ``res_lag0``, ``res_lag1_re``, ``res_lag1_im``,
       ``res_noise``, ``res_clutter``
     - in
     - per lane: entry (3 bits) and the five fields (34, 36, 36, 34 and 34
       bits), packed arrays indexed by lane
   * - ``beat_valid``, ``beat_data[127:0]``, ``beat_tag[7:0]``, ``beat_last``
     - out
     - result beat to egress, for one cycle
   * - ``beat_ready``
     - in
     - egress can load a beat
   * - ``empty``
     - out
     - no entry allocated

Entries are allocated in gate order by ``alloc``, which must come only while
``entry_free`` is high. The entry records the tag and whether the gate is gate
7. At most one result is taken a cycle, from the lowest-numbered lane with
``res_valid`` high, and added exactly to its entry. Sums are 36 bits (lag0,
noise, clutter) and 38 bits (lag1). A result must arrive after its entry's
``alloc`` cycle and each entry takes exactly four.

One read port serves the adds and the hand-off. When the oldest entry holds
four results and ``beat_ready`` is high, the port reads that entry, the beat is
formed as the specification gives and presented on ``beat_*`` for that cycle,
and the entry is freed. No result is taken in that cycle, so a lane waits at
most one cycle for the port. Gates therefore leave in allocation order
whatever order the lanes finish. Each entry's sums are behind their own clock
gate, which opens for an add to that entry and during ``rst``.

Egress
------

.. list-table::
   :header-rows: 1
   :widths: 24 6 70

   * - Port
     - Dir
     - Use
   * - ``beat_valid``, ``beat_data[127:0]``, ``beat_tag[7:0]``, ``beat_last``
     - in
     - result beat from the integrator
   * - ``beat_ready``
     - out
     - ``out_valid`` is low
   * - ``out_valid``, ``out_ready``
     - out, in
     - pin handshake; ``out_valid`` comes straight from a flop
   * - ``out_data[127:0]``, ``out_last``, ``out_tag[7:0]``
     - out
     - pin beat, from flops
   * - ``gate_sent``
     - out
     - one-cycle pulse in the cycle after a beat is taken at the pin
   * - ``empty``
     - out
     - ``out_valid`` is low

A beat is loaded only while ``out_valid`` is low, and ``out_valid`` rises in
the next cycle. It stays high with the beat unchanged until ``out_ready`` is
high at an edge. The next state of ``out_valid`` sees ``out_ready`` through one
gate, and ``out_ready`` also has its own pin register, which forms
``gate_sent``. After a beat is taken at least one cycle passes before the next
is loaded. ``out_valid`` is low in the cycle after every edge with ``rst``
high.

Reset
-----

A reset drops every beat, tile, spectrum and result in flight. After it the
ingress waits at a tile boundary for buffer A, both buffers are empty, the
frame count of the corner turn is 0, the integrator's next entry is 0 and
``out_valid`` is low. Data registers and bank contents are not reset, and no
output depends on them while its valid is low.
