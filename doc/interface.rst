MLSE block interface
====================

The block ``mlse_top`` takes 512-sample windows from a PAM4 feed-forward
equalizer, decides 448 symbols of each window with a 16-state maximum
likelihood sequence estimator, and sends the decisions in input order. You
drive it with two clocks: the core clock ``clk`` (1.125 GHz, 889 ps) and the
register-port clock ``reg_clk`` (250 MHz), which is asynchronous to it. This
document gives everything that is seen at the ports and registers. The
algorithm that turns samples into decisions is given in the design
specification, section "Decoding algorithm".

Ports of mlse_top
-----------------

All ports except ``rst_n`` and ``reg_rst_n`` are synchronous to the clock in
the last column. Bit 0 is the least significant bit of every bus.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
     - clock
   * - ``clk``
     - in
     - 1
     - core clock
     -
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous
     -
   * - ``in_valid``
     - in
     - 1
     - a beat is on ``in_data``
     - ``clk``
   * - ``in_start``
     - in
     - 1
     - the beat is beat 0 of a new window (ignored without ``in_valid``)
     - ``clk``
   * - ``in_data``
     - in
     - 128
     - 16 unsigned 8-bit samples, sample ``16 b + i`` of the window in bits
       ``8 i + 7`` to ``8 i`` of beat ``b``
     - ``clk``
   * - ``out_valid``
     - out
     - 1
     - a decision word is on ``out_data``
     - ``clk``
   * - ``out_data``
     - out
     - 64
     - 32 decisions of two bits, earliest symbol in bits 1:0
     - ``clk``
   * - ``out_window``
     - out
     - 8
     - the input window number ``q`` of the word's window, modulo 256
     - ``clk``
   * - ``out_word``
     - out
     - 4
     - the word's index within its window, 0 to 13
     - ``clk``
   * - ``reg_clk``
     - in
     - 1
     - register-port clock
     -
   * - ``reg_rst_n``
     - in
     - 1
     - register-port reset, active low, asynchronous
     -
   * - ``reg_req``
     - in
     - 1
     - access request, held until ``reg_ack``
     - ``reg_clk``
   * - ``reg_write``
     - in
     - 1
     - 1 for a write, 0 for a read
     - ``reg_clk``
   * - ``reg_addr``
     - in
     - 12
     - register address (one address for each 32-bit register)
     - ``reg_clk``
   * - ``reg_wdata``
     - in
     - 32
     - write data
     - ``reg_clk``
   * - ``reg_ack``
     - out
     - 1
     - one-cycle acknowledge of the request
     - ``reg_clk``
   * - ``reg_rdata``
     - out
     - 32
     - read data, valid with ``reg_ack`` of a read, zero in every other cycle and with the acknowledge of a write
     - ``reg_clk``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional mode
     - either
   * - ``scan_in``
     - in
     - 21
     - scan chain inputs
     - either
   * - ``scan_out``
     - out
     - 21
     - scan chain outputs
     - either

``out_data``, ``out_window`` and ``out_word`` are zero while ``out_valid`` is
low. The output has no backpressure.

Input windows
-------------

A window is 512 samples in 32 beats: 32 lead-in samples, 448 decided
samples and 32 tail samples. A window starts with a beat that has
``in_valid`` and ``in_start`` both high, and it is complete after exactly 32
beats. Beats of one window need not be in consecutive cycles. Every
``in_start`` takes the next input window number ``q``, counting from 0 after
core reset, whatever then happens to the window. ``q`` is a 32-bit count that
wraps.

The block decides every complete window that is not discarded, in the order
of ``q``. The input has no backpressure, so a malformed input has the outcome
in the table below. A discarded window produces no output word, its number
``q`` is skipped in the output, and the next window keeps its own number, so
``out_window`` shows you where the gap is.

.. list-table::
   :header-rows: 1

   * - input
     - outcome
   * - ``in_start`` before the 32nd beat of the open window
     - the open window is discarded; the new window starts and takes the
       next ``q``
   * - beats after the 32nd beat of a window
     - the beats are dropped; the window is complete and decided
   * - ``in_valid`` without ``in_start`` while no window is open
     - the beat is dropped
   * - a window whose ring slot still holds a window that is not yet read
       (ring overflow)
     - the new window is discarded whole; its beats are dropped
   * - any beat while the core is in reset
     - ignored; it neither opens a window nor takes a number

Each discarded window increments ``DISCARD_COUNT`` and sets
``STATUS.DISCARDED``. Each dropped beat sets ``STATUS.DROPPED``, and so do the
beats of a window discarded for ring overflow. A discard or a dropped beat
shows in ``STATUS`` and ``DISCARD_COUNT`` within 16 cycles of its beat. A start beat during the
remaining beats of an overflowed window opens a new window and discards
nothing more.

The ring holds 32 windows: window ``q`` is stored in bank ``q mod 4`` at slot
``(q / 4) mod 8``, so window ``q`` overflows when window ``q - 32`` has not yet
been read out to its engine. At the sustained rate of one window per 64
cycles with every engine enabled nothing overflows. The eight engines
together take one window per 64 cycles, so a long burst of back-to-back windows at the full beat rate fills
the ring, and the windows that find their slot taken are discarded. A burst
of at most 32 windows into an empty ring never overflows.

Output words
------------

Each decided window gives 14 words in consecutive ``out_valid`` cycles or
with gaps. Word ``w`` holds the decisions for symbols ``32 + 32 w`` to
``63 + 32 w``, two bits each, symbol ``32 + 32 w + i`` in bits ``2 i + 1`` to
``2 i``. Words of a window come in order of ``w``, and windows come in order of
``q`` with discarded numbers left out.

At the full input rate of one window per 64 cycles, the block sends 14 words
per 64 cycles, which is 7.0 decided symbols per cycle. The latency from the
last beat of a window to its last word is not fixed, since it depends on which
engine takes the window. In an idle block a window's last word leaves at most
600 cycles after its last beat.

Register port
-------------

You hold ``reg_req`` high, with ``reg_write``, ``reg_addr`` and ``reg_wdata``
stable, until ``reg_ack`` is high for one ``reg_clk`` cycle, and you drop
``reg_req`` in the cycle after the acknowledge. A new request can start in the
next cycle. The access is done in the core domain, so an access takes at
most 8 ``reg_clk`` cycles when no reset holds it. Read data is on
``reg_rdata`` in the cycle of ``reg_ack``. ``reg_clk`` may stop between
accesses while ``reg_rst_n`` is high.

``reg_rst_n`` takes effect at the fourth rising edge of ``reg_clk`` after it
falls, because it passes a two-flop synchronizer and then a registered copy.
From then until it is released, the port gives no acknowledge and takes no
request, so an acknowledge can still come in the first three ``reg_clk``
cycles after ``reg_rst_n`` falls, and be sampled at the fourth edge. A
request still high when ``reg_rst_n`` is released is a new access, so an
access that the reset cut can be done twice. While the core is in reset, a request is held unserved: it is not
acknowledged until the core leaves reset, and it is then done against the
registers' reset values. An access that ``reg_rst_n`` interrupts is either
done whole in the core domain or not at all, and it is never acknowledged.

Register map
------------

Addresses are register numbers on ``reg_addr``. Unlisted addresses read as
zero, and writes to them are acknowledged and have no effect. Unused bits
read as zero.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - content
   * - 0x000 to 0x00F
     - ``SHADOW_FIELD[j]``
     - read, write
     - laser field ``F[j]`` of the shadow set, ``j = 4 x from + to``: real
       part in bits 9:0, imaginary part in bits 25:16, each signed
   * - 0x010
     - ``SHADOW_TAP0``
     - read, write
     - fiber tap ``T0`` of the shadow set, same format
   * - 0x011
     - ``SHADOW_TAP1``
     - read, write
     - fiber tap ``T1`` of the shadow set, same format
   * - 0x020 to 0x02F
     - ``ACTIVE_FIELD[j]``
     - read
     - ``F[j]`` of the active set
   * - 0x030
     - ``ACTIVE_TAP0``
     - read
     - ``T0`` of the active set
   * - 0x031
     - ``ACTIVE_TAP1``
     - read
     - ``T1`` of the active set
   * - 0x040
     - ``COMMIT``
     - write
     - any write starts a parameter swap; reads as zero
   * - 0x041
     - ``STATUS``
     - read, write 1 to clear bits 1, 2, 3 and 5
     - bit 0 ``PENDING``: a swap is pending; bit 1 ``REFUSED``: a write was
       refused; bit 2 ``DISCARDED``: a window was discarded; bit 3
       ``DROPPED``: a beat was dropped; bit 4 ``SWAP_VALID``:
       ``SWAP_WINDOW`` holds the first window of the last swap; bit 5
       ``OVERFLOW``: a window was discarded for ring overflow (from release
       1.4)
   * - 0x042
     - ``SWAP_WINDOW``
     - read
     - input number ``q`` of the first window decided with the last committed
       set; 0 after ``rst_n``
   * - 0x043
     - ``DISCARD_COUNT``
     - read, any write clears
     - discarded windows, 16 bits, saturating at 0xFFFF
   * - 0x044
     - ``REFUSAL_COUNT``
     - read, any write clears
     - refused writes, 16 bits, saturating at 0xFFFF
   * - 0x045
     - ``WINDOW_COUNT``
     - read
     - the input number ``q`` that the next ``in_start`` will take
   * - 0x047
     - ``ENGINE_ENABLE``
     - read, write
     - bit ``n`` enables engine ``n`` (tile ``u_tile_n``) for dispatch, bits
       7:0; 0xFF after ``reg_rst_n``, kept by ``rst_n`` (from release 1.4)

Writes to the read-only registers are acknowledged and have no effect. A
write to the shadow set with bits set outside the two 10-bit fields stores
only the fields.

Status flags
------------

Bits 1, 2, 3 and 5 of ``STATUS`` are sticky. Each is set by its event and
cleared by a write to ``STATUS`` with a 1 in its bit, and a write with a 0
leaves it. ``STATUS.OVERFLOW`` is set when a window is discarded because its
ring slot still holds a window that has not been read out to its engine. A
restart (``in_start`` before the 32nd beat) discards a window too, and sets
``STATUS.DISCARDED`` but not ``STATUS.OVERFLOW``. So when you run the block on
fewer engines, you can tell from ``OVERFLOW`` that the input rate is above
what the enabled engines take, rather than that the feed restarted windows.
The flags are cleared by ``rst_n`` and left alone by ``reg_rst_n``.

Engine enables
--------------

``ENGINE_ENABLE`` leaves engines out of dispatch, so that a block with a
defective engine can still carry its quarter lane on the other seven. With
every bit set, as after ``reg_rst_n``, the block works exactly as without
the register. The scheduler gives the oldest complete window to the
lowest-numbered engine that is both ready and enabled. A write changes only
which engines take later windows:

* An engine disabled while it decodes keeps the windows it was given, at
  most the one it decodes and the one dispatched after its last word was
  read, and decodes them. Their words are sent in window order with the
  others.
* An engine enabled again takes a window at the first dispatch at which it is
  ready.
* A dispatch in the core cycle in which the write takes effect goes by the
  enables before the write. The write has taken effect before ``reg_ack``
  rises.
* With every engine disabled, complete windows wait in the ring in order of
  ``q``, and a window whose ring slot still holds one of them is discarded as
  in a ring overflow (``DISCARD_COUNT``, ``STATUS.DISCARDED``,
  ``STATUS.DROPPED`` and ``STATUS.OVERFLOW``). Once an engine is enabled, the
  waiting windows are dispatched in order of ``q``.
* Table loads go to all eight tiles whatever the enables, and a swap
  completes with or without enabled engines. ``SWAP_WINDOW`` is recorded by
  the first window dispatched after the load, so with every engine disabled
  ``STATUS.SWAP_VALID`` stays clear until an enabled engine takes a window.

``reg_rst_n`` sets every bit of ``ENGINE_ENABLE``, and ``rst_n`` leaves it
alone, so a core reset keeps an engine left out. After power-up both resets
enable every engine, and the first complete window can go to any of them.
To keep an engine out of every window, write ``ENGINE_ENABLE`` while
``rst_n`` is still low: the request is held until the core leaves reset and
is then done in the first core cycles, at least 32 cycles before a window
can be complete.

Each enabled engine decides one window of 448 symbols in 512 cycles. With
seven engines the block decides at most 7 x 448 / 512 = 6.125 symbols per cycle and
takes one window every 73.1 cycles without overflow, against the one window
every 75.9 cycles (product) or 84.3 cycles (1.25 GHz grade) that a quarter
lane brings. With fewer enabled engines than the input rate needs, the ring
fills and windows are discarded for overflow.

A ring that has filled, because the input ran faster than the enabled
engines or because every engine was disabled, goes on discarding after the
cause is gone. Window ``q`` needs the slot of window ``q - 32``, which holds
the waiting window at the same depth of the backlog, so discards can go on
until the engines have read out the backlog: up to about
``ceil(32 / n) x 512`` cycles with ``n`` engines enabled, 2,048 with eight. ``STATUS.OVERFLOW`` shows an
input rate above what the enabled engines take only if it is set again after
that time.

Parameter swap
--------------

You write the shadow set and then ``COMMIT``. ``COMMIT`` sets
``STATUS.PENDING`` and clears ``STATUS.SWAP_VALID``. The field model waits
until no window in an engine uses the spare table bank, computes the table
from the shadow set and loads it into the spare bank of every tile. When the
load is complete, in the same cycle, the spare bank becomes the bank for all
later dispatches, the active set takes the shadow's values and
``STATUS.PENDING`` clears. The first window dispatched after that records its
``q`` in ``SWAP_WINDOW`` and sets ``STATUS.SWAP_VALID``. Windows with a lower
``q`` are decided with the previous set, and windows from ``SWAP_WINDOW`` on
with the new one. A swap completes with or without traffic, within 1,000
cycles of ``COMMIT``.

While ``STATUS.PENDING`` is set, a write to the shadow set or to ``COMMIT`` is
acknowledged, has no effect, sets ``STATUS.REFUSED`` and increments
``REFUSAL_COUNT``. Reads are served as usual.

After core reset the shadow set, the active set and both table banks are
zero, so windows are decided against an all-zero table until the first swap.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - input write and engine read on one input bank in one cycle
     - the write wins; the read waits, and the engine's decoding stops for
       the cycles in which it has no sample, with no effect on its decisions
   * - refill read of a running window and first read of a new window on one
       bank
     - the refill read wins
   * - several engines ready when a window is complete
     - the lowest-numbered enabled engine takes it
   * - decision words of several engines in one cycle
     - each is held for at least 32 cycles and all are written; the order in
       which they are written is free and not visible
   * - ``COMMIT`` and a window dispatch in one cycle
     - the window keeps the bank in use before the commit
   * - ``COMMIT`` and the recording of ``SWAP_WINDOW`` in one cycle
     - ``SWAP_WINDOW`` takes the window's ``q`` and ``STATUS.SWAP_VALID``
       stays clear, because the new commit wins
   * - load complete and a window dispatch in one cycle
     - the window takes the new bank and records ``SWAP_WINDOW``
   * - a discard and a ``DISCARD_COUNT`` write in one cycle
     - the clear wins; the count reads 0
   * - a refusal and a ``REFUSAL_COUNT`` write in one cycle
     - cannot happen: a write to the counter is not a refusal, and only one
       access is served at a time
   * - a new sticky event and a write of 1 to its ``STATUS`` bit in one cycle
     - the event wins; the bit stays set
   * - a write to ``ENGINE_ENABLE`` and a window dispatch in one cycle
     - the window goes to an engine by the enables before the write
   * - a write that disables the engine that a window was dispatched to in
       the same cycle
     - the engine decodes that window and sends its words

Resets
------

Each reset enters through a two-stage synchronizer in its own domain and is
then distributed through registered copies. Assertion and release both take
effect a few cycles after the port changes: ``rst_n`` takes effect within 8
``clk`` cycles of falling, and words of windows in flight can still leave
until then.

.. list-table::
   :header-rows: 1

   * - reset
     - what it resets
     - what it leaves alone
     - minimum length
   * - ``rst_n``
     - every core register but ``ENGINE_ENABLE``: input writer, window
       numbering, feed scheduler, field model, register file, both parameter
       sets, status and counters, output collector and sender, and the eight
       tiles with their table banks; the windows in flight are lost and no
       word of them is sent
     - both halves of the register bridge and ``ENGINE_ENABLE``; a request is
       held unserved until the core leaves reset
     - 16 ``clk`` cycles
   * - ``reg_rst_n``
     - both halves of the register bridge, and ``ENGINE_ENABLE`` (to 0xFF); an
       access in progress is not acknowledged
     - every other core register, including the parameter sets, counters and
       status flags
     - 4 ``reg_clk`` cycles
   * - both
     - everything
     -
     - both of the above

No port accepts a transfer while the logic behind it is in reset: input beats
are ignored during core reset and for the cycles after its release that the
reset pipeline takes, and the register port serves no request. An access
that the core did before ``rst_n`` took effect is still acknowledged, also
while ``rst_n`` is low. The input writer is released between 4 and 8 ``clk``
cycles after ``rst_n`` rises, so every beat sampled at the 8th rising edge of
``clk`` after ``rst_n`` rises, or later, is taken, the first edge after the
rise counting as the 1st. A beat taken without
``in_start`` in that time finds no window open and is dropped. A register request made
in the first ``reg_clk`` cycle after either reset is released is served once
both domains are out of reset.

The minimum lengths cover the two synchronizer stages, the distribution
stages of the reset and one cycle of every reset register, with margin. The
core half of the bridge is reset through a synchronizer from ``reg_rst_n``
into ``clk``, which sees any ``reg_rst_n`` pulse of 4 ``reg_clk`` cycles.

Scan
----

``scan_en`` high shifts every chain by one bit per clock edge. Chains never
mix ``clk`` and ``reg_clk``.

.. list-table::
   :header-rows: 1

   * - scan bits
     - chain
   * - ``2 n`` and ``2 n + 1``, for ``n`` = 0 to 7
     - the two chains of ``u_tile_n``
   * - 16 to 19
     - the top's ``clk`` registers
   * - 20
     - the top's ``reg_clk`` registers

Chains are stitched after placement; the RTL ties ``scan_out`` bits 16 to 20
low and wires each tile's ``scan_in`` and ``scan_out`` to the top's ports. In
the RTL, ``scan_en`` only opens the clock gates.

Tile interface
--------------

The tile ``mlse_tile`` holds one engine. The top drives it, and you see it
only through the top. Its ports all sit on its east edge.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from the top's reset distribution
   * - ``feed_valid``
     - in
     - 1
     - a beat of four samples is on ``feed_data``
   * - ``feed_start``
     - in
     - 1
     - the beat is beat 0 of a window
   * - ``feed_bank``
     - in
     - 1
     - table bank of the window, valid with ``feed_start``
   * - ``feed_slot``
     - in
     - 4
     - reorder slot of the window, valid with ``feed_start``
   * - ``feed_data``
     - in
     - 32
     - samples ``4 j`` to ``4 j + 3`` of beat ``j``, sample ``4 j`` in bits 7:0
   * - ``tbl_valid``
     - in
     - 1
     - a table entry is on ``tbl_data``
   * - ``tbl_bank``
     - in
     - 1
     - table bank written
   * - ``tbl_addr``
     - in
     - 6
     - pattern number ``p``
   * - ``tbl_data``
     - in
     - 8
     - expected intensity ``E[p]``
   * - ``dec_valid``
     - out
     - 1
     - one-cycle pulse: a new word is on ``dec_data``
   * - ``dec_data``
     - out
     - 64
     - 32 decisions, earliest symbol in bits 1:0
   * - ``dec_slot``
     - out
     - 4
     - the ``feed_slot`` of the word's window
   * - ``dec_word``
     - out
     - 4
     - word index, 0 to 13
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 2
     - scan chain inputs
   * - ``scan_out``
     - out
     - 2
     - scan chain outputs

The rules of the tile ports:

* A window is 128 beats, beat 0 with ``feed_start``. Two beats are at least
  4 cycles apart. The tile decides one sample per cycle, and a beat that comes
  later than 4 cycles after the one before stops the tile's decoding for the
  missing cycles, with no effect on the decisions.
* The tile has read the table for every sample of a beat 6 cycles after the
  beat. A table entry written in cycle ``t`` is used for every beat that
  arrives in cycle ``t + 2`` or later. The top never writes a bank that a
  window in the tile still reads.
* ``dec_data``, ``dec_slot`` and ``dec_word`` change only with ``dec_valid``
  and hold until the next word, at least 32 cycles.
* While ``rst_n`` is low the tile takes no beat and no table entry, its
  outputs are zero, its table banks are cleared and its decoding state is
  lost. ``rst_n`` must be low for at least 2 cycles.
