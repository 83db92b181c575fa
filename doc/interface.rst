Imphal-CFI interface
====================

This page describes what can be seen at the ports of ``imphal_cfi``: the two
streaming ports, the register ring, the resets and the scan pins. Samples
enter as tiles on the ``in_*`` port, and one result beat per range gate leaves
on the ``out_*`` port. All settings live in registers that are reached over a
byte-wide ring on its own clock, and they reach the datapath only through a
commit, which loads them into the core's shadow copy while the slice is
empty. The number formats of beats and settings are given in the
specification. Everything needed to verify the ports and registers is here.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 26 6 8 60

   * - Port
     - Dir
     - Clock
     - Use
   * - ``clk``
     - in
     -
     - core clock, 900 ps
   * - ``rst_n``
     - in
     - async
     - core reset, active low
   * - ``in_valid``, ``in_ready``
     - in, out
     - ``clk``
     - ingress handshake
   * - ``in_data[127:0]``
     - in
     - ``clk``
     - four sub-gate samples of one pulse of one gate
   * - ``in_last``, ``in_tag[7:0]``
     - in
     - ``clk``
     - last beat of a tile, tile tag
   * - ``out_valid``, ``out_ready``
     - out, in
     - ``clk``
     - egress handshake
   * - ``out_data[127:0]``
     - out
     - ``clk``
     - one gate's result
   * - ``out_last``, ``out_tag[7:0]``
     - out
     - ``clk``
     - gate 7 of a tile, tile tag
   * - ``ring_clk``
     - in
     -
     - ring clock, 10 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - async
     - ring reset, active low
   * - ``ring_in_data[7:0]``, ``ring_in_frame``
     - in
     - ``ring_clk``
     - ring bytes from the previous slice
   * - ``ring_out_data[7:0]``, ``ring_out_frame``
     - out
     - ``ring_clk``
     - ring bytes to the next slice, from flops; ``ring_out_data`` is 0
       while ``ring_out_frame`` is low
   * - ``scan_en``
     - in
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     -
     - scan chains 0 to 14 on ``clk``, chain 15 on ``ring_clk``

In the RTL ``scan_out`` is tied low and ``scan_in`` is not read, because the
chains are stitched after synthesis. ``scan_en`` drives the test enable of
every clock gate in the block.

Streaming ports
---------------

Both ports transfer a beat at a rising edge of ``clk`` where valid and ready
are both high. ``in_ready`` and ``out_valid`` come straight from flops. A
beat on ``out_*`` stays unchanged while ``out_valid`` is high and
``out_ready`` is low. The source may drop ``in_valid`` before its beat is
taken.

A tile is 512 beats in pulse-major order, and ``in_last`` must come with beat
511 and only there. The tag of a tile is ``in_tag`` of its beat 0. A tile whose
``in_last`` comes early or late is a misframed tile:

* An ``in_last`` before beat 511 ends the tile. That beat is dropped with the
  tile, and the next beat starts a new tile.
* Beat 511 without ``in_last`` drops the tile, and beats are discarded up to and
  including the next beat with ``in_last``. The beat after it starts a new
  tile.

A misframed tile produces no output and is counted in ``TILES_DROPPED``. It
is counted when the beat that drops it is taken (the early ``in_last``, or
beat 511 without ``in_last``). A complete tile is counted in ``TILES_ACCEPTED`` and gives 8 result beats, one
per gate in gate order, the last with ``out_last``. ``out_tag`` is the tile's
tag. Every beat that leaves is counted in ``GATES_SENT``.

``in_ready`` drops for at least one cycle after beat 511 is taken, so a tile
costs at least 513 cycles at the pin. It is also low while both corner-turn
buffers are in use, while a commit drains the slice, while the core needs a
configuration, and during and after a core reset as described below. The
slice sustains one gate per ``ceil(2048 / LANES)`` cycles at the worst case,
683 at the three lanes of this build, so a steady source sees ``in_ready`` low
for long stretches. Results leave in the
order the tiles were accepted.

Result timing
-------------

The cycle in which a result beat leaves is fixed by the tile's data and by
``out_ready``. The rules below give it for a tile that is alone in the slice,
which means that it enters an empty slice and that no other beat is taken at
the ingress until its gate 7 has left. The spectral engine starts a spectrum
only on its own 64-cycle frame, so the first result follows beat 511 after a
delay that also depends on where that frame stands. Times are therefore
counted from the first bin of the tile's first spectrum, and the beats of
gates 1 to 7 are fixed relative to the beat of gate 0.

The 32 spectra of a tile leave the engine in the order gate 0 to 7, sub-gate
0 to 3, and the first bins of two spectra are at least 64 cycles apart. The
first bin goes to the lowest-numbered idle lane, or waits until a lane is
idle. A lane then needs the cycles below to have its result ready, where the
spectrum took *P* passes with notch half-widths *W*\ :sub:`1` to
*W*\ :sub:`P` (the specification gives how they are chosen).

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycles
   * - first bin to the sums of the loaded spectrum
     - 69
   * - each pass, fit and sweep, of half-width *W*
     - 2 *W* + 82
   * - last sweep to the result, after a stop test
     - 9
   * - last sweep to the result, after the fourth pass
     - 2
   * - result taken to the lane's next first bin, at least
     - 2

The integrator takes one ready result a cycle, the lowest-numbered lane
first, except in the cycle of a hand-off, in which no result is taken. A
result that meets a hand-off waits exactly one cycle and is still ready in the
next. A gate is handed off in the first cycle in which its four results were
taken in earlier cycles, every older gate has been handed off and
``out_valid`` is low, and ``out_valid`` rises in the next cycle. With
``out_ready`` high, a beat therefore rises 2 cycles after its gate's last
result is taken, and no sooner than 2 cycles after the previous beat was
taken.

For example, the ``mixed_a`` tile of the test cases under the reset settings
gives beats 0, 320, 636, 1014, 1330, 1648, 2024 and 2344 cycles after the beat
of gate 0 when ``out_ready`` stays high. When ``out_ready`` is held low until
1009 cycles after that beat, gates 1, 2 and 3 rise 1011, 1013 and 1015 cycles
after it. The last result of gate 3 (in lane 0) is ready in the cycle of
gate 2's hand-off and waits one cycle, so gate 3 leaves one cycle later than
it would behind an idle egress.

Register ring
-------------

The ring is a byte-wide daisy chain of slices. A host sends frames into the
first slice, and each slice passes every byte to the next through one output
register, so a slice adds exactly one ``ring_clk`` cycle. Bytes are taken at
the rising edge of ``ring_clk``.

Frames
~~~~~~

A frame is 7 bytes on 7 consecutive cycles with ``ring_in_frame`` high on
each of them. Frames may follow one another with ``ring_in_frame`` staying
high, and then every 7 bytes are a new frame.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Byte
     - Field
     - Use
   * - 0
     - hop count
     - number of slices still to pass, decremented by each slice
   * - 1
     - command
     - operation and result flags, below
   * - 2
     - address
     - register address
   * - 3 to 6
     - data
     - 32-bit data, byte 3 the least significant

.. list-table:: Command byte
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Meaning
   * - 1:0
     - operation: ``01`` read, ``10`` write, others unknown
   * - 5:2
     - passed unchanged
   * - 6
     - refused, written by the acting slice
   * - 7
     - done, set by the acting slice

Each slice treats a frame by its hop count *h*:

* *h* = 0: the frame passes unchanged.
* *h* = 1: the slice acts on the frame and sends it on with *h* = 0.
* *h* > 1: the slice sends the frame on with *h* - 1 and changes nothing else.

So a host reaches the *k*-th slice of the chain (counted from 1) with hop count
*k*. The acting slice sets bit 7 of the command and sets or clears bit 6. Bit 6
is set for an unknown operation, and for a write while a commit is pending
(below). Everything else in a frame passes unchanged, except that a read
replaces the four data bytes.

*Read.* The data bytes leave with the register's value as it was in the cycle
that data byte 0 was received. All four bytes come from that one value, so a
counter is never read torn. The data bytes that came in are lost.

*Write.* The data bytes pass unchanged. The register takes the new value at
the edge that takes data byte 3, and a read in any later frame sees it. A
write that is not refused and goes to a read-only or unmapped address has no
effect and is not flagged.

Example: a host writes 16384 into the first coefficient word of the second
slice with the bytes ``02 02 10 00 40 00 00``. The second slice sends on
``00 82 10 00 40 00 00``. Had a commit been pending there, the command would
have come out as ``C2``.

A frame that ends early (``ring_in_frame`` low before byte 6) passes on as
far as it came, with its hop count and command treated as above. A write in it
is not performed.

Registers
~~~~~~~~~

Addresses select 32-bit words. Unused bits read as 0 and are ignored on a
write.

.. list-table::
   :header-rows: 1
   :widths: 14 22 10 54

   * - Address
     - Name
     - Access
     - Contents
   * - ``0x00``
     - ``ID``
     - read
     - ``0x43464901`` (the letters CFI and version 1), ``0x43464902`` in
       the metal revision
   * - ``0x01``
     - ``STATUS``
     - read
     - bit 0 commit pending, bit 1 configuration written since the last
       commit, bit 2 core waiting for a configuration
   * - ``0x02``
     - ``COMMIT``
     - write
     - any write starts a commit, and a read returns 0
   * - ``0x03``
     - ``SHIFT``
     - read, write
     - bits 4:0 power shift
   * - ``0x04``
     - ``LANE``
     - read, write
     - bits 2:0 W0, bits 11:8 M, bits 23:16 margin, bits 31:24 frac
   * - ``0x05``
     - ``TILES_ACCEPTED``
     - read
     - bits 15:0 complete tiles taken at the ingress
   * - ``0x06``
     - ``TILES_DROPPED``
     - read
     - bits 15:0 misframed tiles dropped at the ingress, held at 65,535
       in the metal revision
   * - ``0x07``
     - ``GATES_SENT``
     - read
     - bits 15:0 result beats sent at the egress
   * - ``0x10`` + *i*, *i* = 0 to 7
     - ``COEF``
     - read, write
     - bits 15:0 whitening entry 2 *i*, bits 31:16 entry 2 *i* + 1
   * - ``0x20`` + *i*, *i* = 0 to 15
     - ``WINDOW``
     - read, write
     - bits 15:0 window w[2 *i*], bits 31:16 w[2 *i* + 1]

All other addresses (``0x08`` to ``0x0F``, ``0x18`` to ``0x1F`` and ``0x30``
to ``0xFF``) read as 0. Whitening entry 4 *r* + *t* is C[r][t]. The
configuration registers are ``SHIFT``, ``LANE``, ``COEF`` and ``WINDOW``.
Only they set the written flag (``STATUS`` bit 1), and the core uses them only
after a commit. The counters count from 0 after a core reset and wrap at
65536, except ``TILES_DROPPED`` in the metal revision.

The metal revision is the base design changed in metal layers alone, and two
rows of the register map differ from the base revision:

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Register
     - Base revision
     - Metal revision
   * - ``ID``
     - ``0x43464901``
     - ``0x43464902``
   * - ``TILES_DROPPED``
     - wraps from 65,535 to 0
     - stops at 65,535 until the next core reset

The new ``ID`` lets software tell the revisions apart. An error counter that
wraps reads as a small count after a long fault, so ``TILES_DROPPED`` now
stops. ``TILES_ACCEPTED`` and ``GATES_SENT`` still wrap in both revisions,
because software takes their differences modulo 65536. The drop counter is
kept in the core on ``clk``, and only its copy crosses to the ring in the
status transfer. Resets therefore act on it as in the base revision: a core
reset restarts it from 0, and a ring reset clears the ring's copy until the
next status transfer.

.. list-table:: Reset values of the configuration registers
   :header-rows: 1
   :widths: 30 20 50

   * - Setting
     - Value
     - Note
   * - whitening matrix
     - identity
     - 16384 (1.0) on the diagonal, entries 0, 5, 10 and 15
   * - window
     - all 65535
     - every ``WINDOW`` word reads ``0xFFFFFFFF``
   * - power shift
     - 27
     - ``SHIFT`` reads ``0x0000001B``
   * - W0, M, margin, frac
     - 2, 4, 16, 16
     - margin 16 is 1.0 log2 unit, ``LANE`` reads ``0x10100402``

The power shift is the smallest that keeps the strongest full-scale tone below
saturation. The strongest tone is a constant input with I = Q = 32767, whose
power all falls in bin 0. The window scales 32767 to (32767 x 65535 + 512)
>>> 10 = 2,097,056, the FFT sums 64 of them in I and in Q, and the power is
2 x (64 x 2,097,056)^2 = 3.6026 x 10^16. A shift of 27 gives 268,410,880,
which is below 2^28 - 1 = 268,435,455, while 26 would saturate. A tone of
amplitude 32767 at any other frequency has half that power.

Commit
------

A commit copies all configuration registers into the core's shadow copy at
once, at a point where no tile is in the slice, so every tile is processed
with one set of settings. It takes these steps:

1. A write to ``COMMIT`` raises the commit request, a level in the ring
   domain. ``STATUS`` bit 0 is set from this edge on, and bit 1 is cleared.
2. The request reaches the core through a two-stage synchronizer. The core
   stops taking tiles at the next tile boundary (``in_ready`` low), and a tile
   that is being received is completed first. A tile whose beat 0 is taken
   within 5 ``clk`` edges after the ``ring_clk`` edge that takes the last data
   byte of the write to ``COMMIT`` may still use the old settings.
3. The core waits until the slice is empty: the ingress is at a boundary,
   the whitener and corner turn are empty, no spectrum is in the engine, every
   lane is idle, and the integrator and egress hold nothing. The slice must
   stay empty for 8 consecutive cycles.
4. The core loads the shadow copy in one cycle while its synchronized request
   is still high, and raises the acknowledge, a level.
5. ``in_ready`` can rise within three cycles after the load, and tiles taken
   from then on use the new settings.
6. The ring sees the acknowledge through its synchronizer and lowers the
   request. The core sees the request fall and lowers the acknowledge. The
   commit is over when the ring sees the acknowledge low, and ``STATUS`` bit 0
   clears.

The commit is pending, and ``STATUS`` bit 0 is set, while the request or the
synchronized acknowledge is high. While it is pending every write is refused
(command bit 6 set, no effect), including a write to ``COMMIT``. Reads work
as usual and return the ring registers, which are the settings being loaded.
Whether a write is refused is decided when its command byte is received, and
a write that was accepted then is always performed, because no commit can
start while an accepted write is on its way.

With an empty slice a commit takes about 5 ``ring_clk`` cycles from the write
to ``COMMIT`` until ``STATUS`` bit 0 clears, and the core loads about 10 ns
after the write. With traffic it also waits for the
drain, which is about one tile time. While egress is held off (``out_ready``
low with a beat waiting) the drain cannot end, so the commit stays pending,
``in_ready`` stays low and ``STATUS`` reads 1 until results are taken again.

Status counters
---------------

The three counters are kept in the core and cross to the ring by a second
four-phase handshake. The core copies the counters into a holding register and
raises a status request. The ring takes the holding register while its
synchronized request is high and raises a status acknowledge. The request
falls, then the acknowledge, and the core starts the next transfer at once.
The holding register is not loaded while the core is in reset, so the ring
never takes a word that is changing. A counter register in the ring is therefore never more than 12 ``ring_clk``
cycles behind the core. The handshake runs at all times and
needs no action from the host.

Resets
------

Both reset pins are asynchronous and active low. Each goes through a two-stage
synchronizer in its own clock domain and is then used synchronously, so the
clock must run while its reset pin is low. A pin must stay low for at least
three cycles of its own clock to be seen. The synchronized reset is ORed into
the enable of every clock gate that serves flops with a reset, so a reset
reaches them.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Reset
     - Asserted inside
     - Released inside
   * - core, ``rst_n``
     - within 3 ``clk`` edges of the pin falling
     - 66 to 68 ``clk`` edges after the pin rises
   * - ring, ``ring_rst_n``
     - within 3 ``ring_clk`` edges of the pin falling
     - 4 to 6 ``ring_clk`` edges after the pin rises

The core reset is held for 64 cycles after its synchronizer releases, so that
every pipeline and clock-gated unit sees clock edges in reset whatever the
length of the pin pulse. The hold also covers power-up, when both pins are low
together: the ring needs up to four ``ring_clk`` edges (40 ns) to assert its
reset and return its registers to their defaults, and the core must not leave
reset before that, or it could take an automatic reload from ring registers
that have not been reset yet. 64 cycles are 57.6 ns.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset drops every tile, spectrum and result in flight. ``in_ready`` is
low from the first cycle after the reset is asserted until after it ends, so
no beat is taken in reset. ``out_valid`` is low from the second cycle of the
reset until after it ends, and a result beat can still pass in the first. The
three counters restart from 0. The shadow copy is not
reset and keeps its last settings in full. At power-up it holds no settings
until the first reload.

The core also sets its "needs configuration" flag, which only a completed load
clears, and ``in_ready`` stays low while it is set. The flag crosses to the
ring as a level (``STATUS`` bit 2). When the ring sees it high, no commit is
pending and no configuration register has been written since the last commit,
the ring starts an ordinary commit by itself. This reload loads the ring
registers as they are, with the same write lock as any commit, and
``in_ready`` rises within about 10 ``ring_clk`` cycles after the core reset
ends. A write that arrives after the reload has started is refused.

If configuration registers were written since the last commit (``STATUS``
bit 1), the ring does not start the reload, because the host may be half way
through a set of coefficients. ``STATUS`` then reads 6, ``in_ready`` stays low,
and the host ends the wait by writing ``COMMIT`` when its settings are
complete.

Ring reset alone
~~~~~~~~~~~~~~~~

A ring reset returns every ring register to its reset value and the written
flag to 0, and clears the ring's copies of the counters until the next status
transfer. The commit request is cleared in the first cycle of the reset and
the configuration registers one cycle later, so the core sees the request
fall before any configuration bit changes. The core keeps running on its
shadow copy, which can now differ from the ring registers.

The ring output is idle (``ring_out_frame`` low, ``ring_out_data`` 0) from the
second cycle of the reset until it ends, and a frame that was passing is lost.
A ring byte can still pass in the first cycle.
If ``ring_in_frame`` is high in the last cycle of the reset, the node ignores
the input until ``ring_in_frame`` has been low for one cycle, so the tail of a
frame cut by the reset never comes out. A frame whose first byte arrives in
the first cycle after the reset is handled normally when ``ring_in_frame`` was
low in the last cycle of the reset.

Resets during a commit
~~~~~~~~~~~~~~~~~~~~~~

A reset of either side in any phase of a commit leaves the core with the old
or the new settings in full, and both handshakes idle. The shadow copy is
loaded in a single cycle, and only then, so it never holds part of a set.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Phase when the reset comes
     - Core reset alone
     - Ring reset alone
   * - request high, core draining
     - New settings. The request is still high after the reset, and the core
       completes the commit.
     - Old settings. The request falls, and the core gives up the drain and
       resumes.
   * - core loaded, acknowledge high
     - New settings. The acknowledge falls with the reset and the handshake
       completes. A reload follows as after any core reset.
     - New settings. The ring registers return to their reset values, which
       the core does not take.
   * - request low, acknowledge still high
     - New settings. The acknowledge falls with the reset.
     - New settings. The acknowledge falls once the core sees the request low.
   * - reload after a core reset
     - The pending reload completes after the new reset.
     - If the core had not loaded yet, the reload is given up. The flag is
       still set, so the ring starts a new reload, which loads the reset
       values. If the core had loaded, it keeps those settings.
   * - both resets
     - The reload after the resets loads the reset values.
     -

Meeting requests
----------------

These are the places where two requests can meet on one address or resource,
with the outcome in each case.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Meeting
     - Outcome
   * - ingress fill against engine reads (bank ping-pong)
     - Each corner-turn buffer is filled by the ingress or read by the engine,
       never both. A buffer changes hands only when both sides are done with
       it, and ``in_ready`` is low while no buffer is free. The write of a
       tile's last beat and the first read of the same buffer can fall close
       together, and the read always sees the written word.
   * - one spectrum, several idle lanes
     - The spectrum goes to the lowest-numbered idle lane, in the cycle its
       first bin leaves the engine.
   * - first bin with no idle lane, or sub-gate 0 with no free integrator entry
     - The engine's enable drops in that cycle, and the bin waits until a lane
       or entry is free. No bin is lost. A lane that becomes idle in the cycle
       of the bin is used from the next cycle.
   * - two lanes finishing in the same cycle
     - The integrator takes one result a cycle, the lowest-numbered lane
       first. The other lane holds its result, so both land.
   * - lane results against a gate leaving the integrator
     - The hand-off of the oldest complete gate takes the integrator's port
       for one cycle, and lane results wait that cycle. Gates leave in the
       order of their first spectrum, whatever order the lanes finish in.
   * - commit against ring writes
     - A write whose command byte arrives while the commit is pending is
       refused. A write accepted before the commit started is performed first.
   * - commit against a second write to ``COMMIT``
     - Refused while pending. Writes to ``COMMIT`` after the commit is over
       start a new one.
   * - commit against tile traffic
     - A tile being received is completed and processed with the old
       settings. Tiles accepted after the load use the new ones. No tile sees
       a mix.
   * - reload against host writes
     - The reload starts only while the written flag is clear and no
       accepted write is on its way. The first write after it starts is
       refused. If a write comes first, there is no reload until ``COMMIT``.
   * - status transfer against counter events
     - An event in the cycle of the copy is counted in that copy or in the
       next one, never lost.
   * - core reset against tile traffic
     - Every tile in the slice is dropped, without being counted. The source
       sees ``in_ready`` low, and a beat offered in the first cycle after the
       reset is not taken. Beats on ``out_*`` are not repeated.
   * - core reset against ring traffic
     - Ring frames are served during a core reset. ``STATUS`` bit 2 rises, and
       the counters read 0 after the next status transfer.
   * - ring reset against tile traffic
     - No effect on the datapath. A commit that was waiting for a drain is
       given up, and ``in_ready`` returns once the current tile is in.
   * - ring reset against ring traffic
     - The frame in the node is lost and the output is idle during the reset.
       A frame may start in the first cycle after it.
