Interface
=========

This page specifies everything that is seen at the ports and registers of
``mussel_top`` and at the ports of the ``mussel_core`` partition. The decoding
rule itself, and the code that it decodes, are given in :doc:`plan`.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 1.0625 GHz (941 ps). Clocks every unit but the register block.
   * - ``rst_n``
     - in
     - Core-domain reset, active low. Asserted asynchronously, released through a
       two-stage synchronizer on ``clk``.
   * - ``hclk``
     - in
     - Fabric clock, 400 MHz, asynchronous to ``clk``. Clocks the register block.
   * - ``hresetn``
     - in
     - Fabric reset, active low, synchronous to ``hclk`` as AHB-Lite defines it.
       It resets the register block directly, with no synchronizer.

Channel input
-------------

Frames of 144 words of 128 bits arrive on a valid/ready port on the west edge.
Word *j* of a frame holds column block *j* of the code: the channel signs of
its 64 bits in bits 63:0 and their reliability bits in bits 127:64. Bit *l* of
each half belongs to code bit 64 *j* + *l*. A transfer takes place in every
``clk`` cycle in which ``ch_valid`` and ``ch_ready`` are both high.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``ch_valid``
     - in
     - 1
     - Word valid.
   * - ``ch_ready``
     - out
     - 1
     - The decoder takes the word in this cycle.
   * - ``ch_data``
     - in
     - 128
     - Channel word: signs in 63:0, reliability in 127:64.
   * - ``ch_first``
     - in
     - 1
     - Marks word 0 of a frame.
   * - ``ch_last``
     - in
     - 1
     - Marks word 143 of a frame.

Framing
~~~~~~~

A frame is accepted when its first word carries ``ch_first``, its word 143
carries ``ch_last``, and no word in between carries either flag. The
distributor checks every word against these rules:

.. list-table::
   :header-rows: 1

   * - Word received
     - Outcome
   * - ``ch_first`` while no frame is open
     - Opens a frame as its word 0.
   * - No ``ch_first`` while no frame is open
     - Discarded. This is how the distributor finds frame alignment after a
       reset or a framing error. It is not counted.
   * - ``ch_first`` as word 1 to 143 of an open frame
     - The open frame is dropped and counted as a framing error. The word opens
       a new frame as its word 0.
   * - ``ch_last`` as word 0 to 142
     - The open frame, this word included, is dropped and counted as a framing
       error.
   * - Word 143 without ``ch_last``
     - The open frame is dropped and counted as a framing error.
   * - Word 143 with ``ch_last``
     - The frame is complete and will be decoded.
   * - ``ch_first`` and ``ch_last`` on one word, also as word 143 of an open
       frame
     - The word is a frame of one word. It is dropped and counted as a framing
       error without waiting for a core. A frame that was open is dropped and
       counted first, so the word counts twice in that case.

A dropped frame releases the channel buffer and the initial-syndrome
accumulator that it had started to fill in its core. Word 143 of a dropped
frame is never sent to a core, because the distributor checks each word's
flags before it forwards the word. A dropped frame takes no sequence number, so
the next accepted frame gets the number that the dropped one had, and it
produces no output on ``dec_`` or ``fb_``. Instead, the ``framing`` bit of the
status of the next accepted frame is set, and ``FRAMING_COUNT`` counts every
dropped frame.

Every accepted frame is decoded. Because frame alignment is marked by
``ch_first``, a complete frame sent right after a reset is decoded, and a
sender that resumes in mid-frame after a reset loses only the partial frame.

``ch_ready`` is low while the core domain is in reset, and after the
synchronized reset is released it stays low until the configuration has been
transferred from the register block (see `Configuration transfer`_). It is also
low while the distributor's two input registers are full, which happens only
when a word opens a frame and no core offers a free channel buffer. That word
waits, one more word is taken behind it, and ``ch_ready`` then falls. The
waiting word has opened its frame, so the word behind it is checked at once.
If that word carries ``ch_first`` or ``ch_last``, the waiting frame is dropped
and counted without waiting for a core, and ``ch_ready`` rises again. For up
to 16 cycles after a core has taken word 143 of a frame, or dropped one, it may
offer no buffer although it has one free, and ``ch_ready`` can fall meanwhile
when no other core offers one. Inside an accepted frame no core ever stalls the
input once its word 2 has been taken.

Decoded output
--------------

Every accepted frame leaves on the east edge, in the order of input, as 128
words of 64 bits. Word *j* holds the final decisions of column block *j*, so
the 128 words carry the 8,192 user bits. The 16 parity column blocks are not
output here. Once word 0 of a frame is offered, ``dec_valid`` stays high until
word 127 has been taken, unless ``rst_n`` falls meanwhile.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``dec_valid``
     - out
     - 1
     - Word valid. Once high, it stays high with the word unchanged until
       ``dec_ready`` is high.
   * - ``dec_ready``
     - in
     - 1
     - The receiver takes the word in this cycle.
   * - ``dec_data``
     - out
     - 64
     - Decisions of one column block, bit *l* for code bit 64 *j* + *l*.
   * - ``dec_last``
     - out
     - 1
     - Marks word 127 of a frame.
   * - ``dec_status``
     - out
     - 14
     - Frame status, valid with ``dec_last`` (zero on other words).

.. list-table:: ``dec_status``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - ``sequence``
     - Sequence number of the frame. The first accepted frame after a core
       reset is 0, and the number counts modulo 256.
   * - 11:8
     - ``iterations``
     - Iterations run, 1 to 15.
   * - 12
     - ``failed``
     - The iteration limit was reached with a non-zero syndrome.
   * - 13
     - ``framing``
     - One or more frames were dropped for bad framing after the previous
       accepted frame and before this one.

Fallback output
---------------

A failed frame, when the fallback is enabled (``CTRL.fallback``), is also sent
on the east edge for the controller's min-sum decoder: 288 words of 128 bits.
Words 0 to 143 are the frame's channel words, exactly as they were received.
Words 144 to 287 carry the last decisions of column blocks 0 to 143 in bits
63:0, with bits 127:64 zero. Streaming starts once the whole frame is in the
buffer. Because of the grant rule below, failed frames leave ``fb_`` in input
order, and ``fb_status`` identifies each one.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``fb_valid``
     - out
     - 1
     - Word valid. Held with the word until ``fb_ready`` is high.
   * - ``fb_ready``
     - in
     - 1
     - The receiver takes the word in this cycle.
   * - ``fb_data``
     - out
     - 128
     - Channel word or decisions, as above.
   * - ``fb_last``
     - out
     - 1
     - Marks word 287.
   * - ``fb_status``
     - out
     - 8
     - Sequence number of the frame, valid with ``fb_last`` (zero on other
       words).

The fallback buffer holds one frame. A failed frame is given the buffer only
when the buffer is empty and every older frame has already been granted its
drain into the output reorder. The status of every frame older than the one
in the fallback buffer, and of that frame itself, can therefore always reach
``dec_``, whatever the receiver does with ``fb_ready``. The receiver may
therefore hold ``fb_ready`` low until it has seen the ``dec_status`` of the
frame on ``fb_`` without a deadlock. It must not hold ``dec_ready`` low while
it waits for ``fb_``, because with four frames waiting in the reorder a failed
frame younger than them cannot be granted, and so never reaches ``fb_``.

One failed frame holds the return bus for 437 cycles (grant round trip,
decisions and copy) and the fallback buffer for about 720 cycles with
``fb_ready`` high. Each failed frame with the fallback enabled delays the
grants of other cores by up to 288 cycles, and a core starts its next frame
only on its grant. The throughput therefore falls below that of frames without
a copy while such frames fall on more than one core, to about 26 Gb/s with one
frame in five failing at eight iterations.

Pass-through
------------

The flash write path's bus crosses the top from north to south on ``clk`` with
a latency of exactly two cycles: what is on ``pt_in_valid`` and ``pt_in_data``
before a rising edge of ``clk`` appears on ``pt_out_valid`` and
``pt_out_data`` after the second edge after it. The two stages have no reset,
so the latency holds through any reset of either domain. There is no ready.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Edge
   * - ``pt_in_valid``
     - in
     - 1
     - north
   * - ``pt_in_data``
     - in
     - 256
     - north
   * - ``pt_out_valid``
     - out
     - 1
     - south
   * - ``pt_out_data``
     - out
     - 256
     - south

Register interface
------------------

The register block is an AHB-Lite slave on ``hclk``, on the north edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
   * - ``ahb_hsel``
     - in
     - 1
   * - ``ahb_haddr``
     - in
     - 12
   * - ``ahb_htrans``
     - in
     - 2
   * - ``ahb_hwrite``
     - in
     - 1
   * - ``ahb_hsize``
     - in
     - 3
   * - ``ahb_hburst``
     - in
     - 3
   * - ``ahb_hprot``
     - in
     - 4
   * - ``ahb_hready``
     - in
     - 1
   * - ``ahb_hwdata``
     - in
     - 32
   * - ``ahb_hreadyout``
     - out
     - 1
   * - ``ahb_hresp``
     - out
     - 1
   * - ``ahb_hrdata``
     - out
     - 32

A transfer is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]``
are high (NONSEQ or SEQ). Bursts are taken as a sequence of single transfers,
and ``ahb_hprot`` is ignored. Only word transfers (``ahb_hsize`` = 2) to a
word-aligned address of the map below are supported. Any other transfer gets
the two-cycle ERROR response and has no effect. Every supported transfer
completes with OKAY and no wait state, so ``ahb_hreadyout`` is low only in the
first cycle of an ERROR response. ``ahb_hreadyout`` is high from the first
``hclk`` edge at which ``hresetn`` is low.
A write to a read-only register (``STATUS``
and the four counters, offsets 0x14 to 0x24) is not supported either: from
release 1.2 it gets the two-cycle ERROR response and has no effect. Releases
1.0 and 1.1 ignore such a write and give OKAY. Read data of a reserved field is zero. A read returns the register as it stands
after every earlier write, including a write in the transfer just before it, so
a read of ``STATUS`` right after a commit returns ``commit_pending`` = 1.

.. list-table:: Register map
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``CTRL``
     - RW, staged
     - 0x0000_0108
     - 3:0 ``limit``, iteration limit (0 is taken as 1). 8 ``fallback``,
       fallback output enabled.
   * - 0x04
     - ``SEED``
     - RW, staged
     - 0x1D0C_5EED
     - 31:0 LFSR seed.
   * - 0x08
     - ``THRESH0``
     - RW, staged
     - 0x0000_000F
     - Thresholds of iterations 1 to 8, four bits each, two's complement:
       3:0 iteration 1, 7:4 iteration 2, and so on to 31:28 iteration 8.
   * - 0x0C
     - ``THRESH1``
     - RW, staged
     - 0x0000_0000
     - Thresholds of iterations 9 to 15 in 27:0, as in ``THRESH0``.
   * - 0x10
     - ``COMMIT``
     - WO
     - –
     - Writing 1 to bit 0 makes the staged registers live together. A
       ``COMMIT`` write with bit 0 clear has no effect. Reads as zero.
   * - 0x14
     - ``STATUS``
     - RO
     - 0x0000_0001
     - 0 ``commit_pending``: a commit has been written and the configuration
       it made live has not yet reached the core domain.
   * - 0x18
     - ``FRAME_COUNT``
     - RO
     - 0
     - Frames output on ``dec_``.
   * - 0x1C
     - ``FAIL_COUNT``
     - RO
     - 0
     - Failed frames output on ``dec_``.
   * - 0x20
     - ``FRAMING_COUNT``
     - RO
     - 0
     - Frames dropped for bad framing.
   * - 0x24
     - ``ITER_COUNT``
     - RO
     - 0
     - Sum of the iterations of the frames output on ``dec_``.

The counters are 32 bits wide, wrap, and are kept in the core domain, which
resets them. Their reset value of 0 is that of ``rst_n``. ``hresetn`` alone
leaves them, and the copies that reads return, unchanged. Their values reach the register block with each configuration
transfer, so while both clocks run a read returns a value that is at most
100 ns old, except around a core reset. A counter reads zero once a transfer
has completed after a core reset. Until that transfer has completed, a read
returns either the count from before the reset or zero. A frame is counted
when its last word leaves ``dec_``.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

Writes to the staged registers take no effect until they are committed, which
copies all of them into the live configuration in the same ``hclk`` cycle. The
live configuration reaches the core domain by a four-phase handshake that runs
continuously:

1. The core domain raises its request, holding its counter snapshot stable.
2. The register block sees the request, takes the snapshot, loads its transfer
   register from the live configuration and raises its acknowledge.
3. The core domain sees the acknowledge, takes the transfer register as its
   configuration and lowers its request.
4. The register block sees the request low and lowers the acknowledge, and the
   core domain waits for the acknowledge to fall before it starts again.

Both directions pass through two-stage synchronizers. A round takes about
eight ``hclk`` and eight ``clk`` cycles, some 30 ns. ``STATUS.commit_pending``
is set by a ``COMMIT`` write with bit 0 set and by ``hresetn``, and cleared
when a transfer that was loaded after that write or reset has completed.

The handshake belongs to the core domain's reset. Its register-block side
(request synchronizer, acknowledge and transfer state) is reset by ``rst_n``
through a two-stage reset synchronizer of its own on ``hclk``, not by
``hresetn``. That side leaves reset on the second ``hclk`` edge after
``rst_n`` rises, so the acknowledge of the first transfer rises at the fifth
``hclk`` edge at the earliest. A core reset therefore restarts both sides, and
after it the core side raises its request only once it has seen the
acknowledge low. A fabric reset leaves the handshake running. The transfer
register and the counter snapshot have no reset. The transfer register is
loaded only while the acknowledge is low, and the snapshot only when the core
side raises its request.

A frame takes its configuration (limit, thresholds, seed and fallback enable)
from the core domain in the cycle its word 0 is transferred on ``ch_``, and the
distributor holds that copy with the frame until the frame has been handed to a
core. Frames therefore see configuration changes in the order of input,
whatever order they decode in. A frame whose word 0 is transferred after a read
of ``STATUS`` has returned ``commit_pending`` = 0 is decoded with the committed
configuration.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - What it does
   * - ``rst_n`` alone
     - Every ``clk`` register but the pass-through returns to its reset value.
       Frames in the cores, the reorder and the fallback buffer are lost, the
       sequence number and the counters return to 0, and ``dec_valid``,
       ``fb_valid`` and ``ch_ready`` go low. The core-domain
       configuration is marked invalid. After release, ``ch_ready`` rises only
       when a configuration transfer that started after the release has
       completed, so the first frame is decoded with the live configuration.
       The distributor then waits for a word with ``ch_first``. In the
       register block only the handshake side and the counter copies follow
       this reset.
   * - ``hresetn`` alone
     - The register block returns to its reset values, staged and live
       configuration included, and ``commit_pending`` is set. The counters
       keep their values. The handshake
       carries on. A transfer in flight completes with the data that was
       loaded before the reset, and the next transfer carries the reset
       configuration, which clears ``commit_pending`` when it completes.
       Decoding, the outputs and the pass-through carry on.
   * - Both
     - As both rows above. The block is ready for frames once the first
       transfer completes.

``rst_n`` must be held low for at least 16 ``clk`` cycles, so that the
synchronous reset reaches every register behind the synchronizer and the
partition's own reset register. ``hresetn`` needs one ``hclk`` cycle, as in
AHB-Lite.

No port accepts a transfer while the logic behind it is in reset.
``ch_ready``, ``dec_valid`` and ``fb_valid`` are low while ``rst_n`` or its
synchronized release is pending, and the register block takes no AHB transfer
while ``hresetn`` is low. An AHB transfer in the first ``hclk`` cycle after
``hresetn`` rises is taken. A word offered on ``ch_`` in the first ``clk``
cycle after the synchronized release waits until ``ch_ready`` rises.

Requests that meet on one resource
----------------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Commit in the cycle a transfer is loaded
     - The transfer carries the configuration from before the commit. The next
       one carries the new one, and ``commit_pending`` stays set until it has
       completed.
   * - Configuration reaching the core domain while a frame is being loaded
     - The frame keeps the configuration it took at its first word. The new one
       applies from the next frame whose first word is accepted.
   * - Drain of a core against the output read of the same reorder memory
     - The drain writes, and the output read waits a cycle. ``dec_valid``
       stays high from a two-word prefetch.
   * - Two cores whose frames can be granted in the same cycle
     - The older frame is granted first. Only one core drains at a time.
   * - Two failed frames and one fallback buffer
     - The older one takes the buffer. The younger one waits, holding its
       core, until the buffer has been streamed out on ``fb_``.
   * - A core that has a failed frame in its channel-buffer copy and a newly
       finished frame
     - The core requests the drain of the new frame only after the copy has
       left the return bus.
   * - ``fb_`` and ``dec_`` stalled together
     - ``fb_ready`` may wait for ``dec_``, never the reverse (see
       `Fallback output`_).
   * - Read of a register in the transfer after a write to it
     - The read returns the written value.
   * - Fallback disabled while failed frames are in flight
     - Each frame uses the fallback enable it took at its first word.

Partition ports
---------------

``mussel_core`` has the ports below, all on its pin edge. Every one of them but
``clk``, ``rst_n`` and the scan ports is registered at the partition boundary
on both sides. A core output comes straight from a register, a core input goes
straight into one, and the top does the same. A signal therefore takes two
``clk`` edges from the register that drives it to the register that takes it.
``rst_n`` comes from the top's reset synchronizer and may pass one more
register inside the core. ``scan_en`` and the chains are never registered.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock.
   * - ``rst_n``
     - in
     - 1
     - Synchronized core reset, active low, synchronous.
   * - ``in_free``
     - out
     - 1
     - The core has an empty channel buffer and an empty accumulator and will
       take a new frame. It falls no later than one cycle after the core takes a
       word with ``in_first``, and stays low for at least one cycle.
   * - ``in_valid``
     - in
     - 1
     - A channel word for this core.
   * - ``in_first``
     - in
     - 1
     - With ``in_valid``: word 0 of a frame.
   * - ``in_data``
     - in
     - 128
     - Channel word.
   * - ``in_sequence``
     - in
     - 8
     - With ``in_first``: the frame's sequence number.
   * - ``in_framing``
     - in
     - 1
     - With ``in_first``: the frame's ``framing`` status bit.
   * - ``in_abort``
     - in
     - 1
     - A one-cycle pulse, alone, after the last word that was sent of a frame
       that is dropped. The core empties the buffer and the accumulator that
       the frame had filled.
   * - ``cfg_limit``
     - in
     - 4
     - Core-domain configuration, taken with ``in_first``.
   * - ``cfg_threshold``
     - in
     - 60
     - Thresholds of iterations 1 to 15, four bits each, iteration 1 in 3:0.
   * - ``cfg_seed``
     - in
     - 32
     - LFSR seed.
   * - ``cfg_fallback``
     - in
     - 1
     - Fallback enable; returned with the frame's status.
   * - ``ret_request``
     - out
     - 1
     - The core holds a finished frame and asks for its drain. Held until
       ``ret_grant``.
   * - ``sts_sequence``
     - out
     - 8
     - With ``ret_request``: the frame's sequence number.
   * - ``sts_iterations``
     - out
     - 4
     - With ``ret_request``: iterations run.
   * - ``sts_failed``
     - out
     - 1
     - With ``ret_request``: the frame failed.
   * - ``sts_framing``
     - out
     - 1
     - With ``ret_request``: the ``framing`` bit the frame was loaded with.
   * - ``sts_fallback``
     - out
     - 1
     - With ``ret_request``: the fallback enable the frame was loaded with.
   * - ``ret_grant``
     - in
     - 1
     - A one-cycle pulse that grants the drain.
   * - ``ret_copy``
     - in
     - 1
     - With ``ret_grant``: copy the frame's channel buffer to the fallback
       buffer after its decisions.
   * - ``ret_valid``
     - out
     - 1
     - A return word.
   * - ``ret_kind``
     - out
     - 1
     - 0 for a decision block, 1 for half a channel word.
   * - ``ret_data``
     - out
     - 64
     - Return word.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable.
   * - ``scan_in``
     - in
     - 8
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 8
     - Scan chain outputs.

Drain
~~~~~

After a grant the core sends the frame's 144 decision blocks, column block 0
first, with ``ret_kind`` low, in 144 consecutive cycles. With ``ret_copy`` it
then sends the frame's 144 channel words as 288 halves, signs (bits 63:0) of
word 0 first, then its reliability (bits 127:64), then word 1, each with
``ret_kind`` high, in 288 consecutive cycles. Neither stream has gaps. The
core requests the drain of its next frame only after the last half has been
sent.

The return path is busy from a grant until the last word that the grant asks
for has arrived, and after a grant the top ignores that core's
``ret_request`` until it has seen it low. The top grants a drain when all of
these hold:

- The return path is not busy.
- The frame's sequence number *n* satisfies *n* - *oldest* < 4 (modulo 256),
  where *oldest* is the oldest frame not yet fully output on ``dec_``.
- For a failed frame whose fallback is enabled, the fallback buffer is empty
  and every frame older than *n* has been granted its drain.

The top sets ``ret_copy`` exactly for a failed frame whose fallback is enabled.
A core never holds a grant while it waits, so a frame that cannot be granted
blocks no other core. Among frames that can be granted in the same cycle, the
oldest wins.

Frame hand-over in a core
~~~~~~~~~~~~~~~~~~~~~~~~~

A core holds at most two frames: one that is decoding or has finished, and one
that is loaded and waiting. It starts the waiting frame in the cycle its drain
grant arrives, so the drain runs during the new frame's first iteration. A
core with no completely loaded frame drains at once on its grant, and a frame
that completes its load while the core has no frame decoding or waiting for a
grant starts as soon as its word 143 has been taken. The channel buffer of
the finished frame is free after the drain, or after the copy with
``ret_copy``. The accumulator is copied into the syndrome and cleared when the
waiting frame starts, before any word of the next frame is taken.
