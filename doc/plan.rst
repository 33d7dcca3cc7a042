Mussel-LDPC design plan
=======================

Mussel-LDPC is the hard-decision bit-flipping LDPC decoder of a PCIe Gen5 SSD
controller, built in ASAP7 for a 1.0625 GHz core clock. The top level,
``mussel_top``, holds four copies of one hardened partition, ``mussel_core``,
each decoding one frame at a time, and its own units: the input distributor,
the output reorder and fallback buffer, the AHB-Lite register block on the
fabric clock, and the pass-through bus of the flash write path. The ports and
registers are specified in :doc:`interface`.

Code
----

The code is quasi-cyclic with circulants of Z = 64: 16 row blocks by 144
column blocks, every column block of weight 3, so 9,216 bits and 1,024 checks.
Column blocks 0 to 127 carry the 8,192 user bits (1 KB) and column blocks 128
to 143 the parity.

Column block *j* connects to row blocks 3 *j*, 3 *j* + 1 and 3 *j* + 2
(modulo 16), its three ports *k* = 0, 1, 2 in that order, each through a
circulant of shift *s*\ (*j*, *k*). Bit *l* of column block *j* is in check
*p* = (*l* + *s*) mod 64 of each of its row blocks. In matrix terms,
H[64 *r* + *p*][64 *j* + *l*] = 1 exactly when *r* is a row block of column
*j* and *p* = (*l* + *s*) mod 64.

The shifts are made by ``model/basematrix.py``, which checks that:

- the three row blocks of a column block differ;
- two column blocks that share a row block are at least 4 apart in processing
  order, counting the wrap from block 143 to block 0 (with this row pattern
  they are at least 5 apart);
- the lifted graph has no 4-cycle;
- the 1,024 x 1,024 parity part is invertible over GF(2).

The script writes the table of shifts into ``model/basematrix.json`` and the
core's table into ``rtl/core/mussel_code_pkg.sv``. Both are generated files.

Encoding is systematic: the parity bits *p* solve H\ :sub:`p` *p* =
H\ :sub:`u` *u* over GF(2) for user bits *u*. The decoder does not encode,
and the test frames are encoded by the model.

Decoding rule
-------------

The rule is the probabilistic gradient-descent bit-flipping rule (PGDBF) of
*Recent Advances on Stochastic and Noise Enhanced Methods in Error Correction
Decoders*, section III, with a perturbation that is taken from an LFSR so that
every frame is reproducible.

Each bit has a channel sign *y* and a reliability bit *r*, and a decision *x*
that starts at *y*. Its energy is

  E = w + s\ :sub:`1` + s\ :sub:`2` + s\ :sub:`3`

where *w* is +1 when *x* equals *y* and -1 otherwise, doubled when *r* is 1,
and each *s* is +1 for a satisfied check and -1 for an unsatisfied one. E lies
in -5 to +5. In iteration *i* the bit flips when E < T\ :sub:`i`, or when
E = T\ :sub:`i` and its perturbation bit is 1. T\ :sub:`i` is the threshold
of iteration *i* from the register table (four-bit two's complement).

Processing order
~~~~~~~~~~~~~~~~

An iteration visits column blocks 0 to 143 in order. A column block's 64 bits
are decided together from the syndrome as it stands after every earlier column
block of the iteration has been applied. The result is exactly that of a serial
schedule, because column blocks that share a row block are at least 4 apart
and the loop writes a row block back within 4 cycles (see `Core`_).

Iteration 1 takes the current decisions from the channel signs. The syndrome
at the start of a frame is H *y*.

A frame ends after the first iteration at whose end the syndrome is zero
(converged), or after the iteration whose number equals the limit (``limit`` =
0 is taken as 1), with a non-zero syndrome (failed). Every frame runs at
least one iteration, even one whose channel signs are a codeword. The frame's
outcome is its final decisions, the number of iterations run and the failed
bit.

Perturbation
~~~~~~~~~~~~

The perturbation bits come from a 127-bit LFSR with characteristic polynomial
x\ :sup:`127` + x + 1, that is, the bit sequence b\ :sub:`t+127` =
b\ :sub:`t+1` XOR b\ :sub:`t`. The LFSR is loaded at the start of every frame
from the frame's seed *S* (32 bits):

.. list-table::
   :header-rows: 1

   * - Bits
     - Value
   * - b\ :sub:`0` to b\ :sub:`31`
     - *S*\ [0] to *S*\ [31]
   * - b\ :sub:`32` to b\ :sub:`63`
     - NOT *S*\ [0] to NOT *S*\ [31]
   * - b\ :sub:`64` to b\ :sub:`95`
     - *S*\ [0] to *S*\ [31]
   * - b\ :sub:`96` to b\ :sub:`126`
     - NOT *S*\ [0] to NOT *S*\ [30]

The state is never all zeros. Column block visit number *v* of the frame
(*v* = 144 (*i* - 1) + *j* for column block *j* of iteration *i*) uses the
bits b\ :sub:`64v` to b\ :sub:`64v+63`, bit *l* for lane *l*. In hardware the
state register holds b\ :sub:`64v` to b\ :sub:`64v+126` and advances by 64
steps a visit: new bit *k* is old bit *k* + 64 for *k* < 63, and old bits
*k* - 62 XOR *k* - 63 for *k* = 63 to 126.

Default configuration
~~~~~~~~~~~~~~~~~~~~~

At reset the threshold of iteration 1 is -1 and every later one is 0, the
limit is 8 and the seed is 0x1D0C_5EED. In iteration 1 a bit then flips
outright when its energy is -2 or less and with its perturbation bit when its
energy is -1. From iteration 2 on it also flips, with its perturbation bit, an
unreliable bit with two of its three checks unsatisfied. The model's README
gives the convergence of this schedule and of the others that were tried.

Core
----

Loop
~~~~

A core decodes one frame at a time. The syndrome, 16 row blocks of 64 bits, is
held in 1,024 flops, and each column block passes through four register stages
between reading its three row blocks and writing them back. Column block *j* of
an iteration enters the read stage in cycle *t* = *j*, counted from the start
of the iteration.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Work
   * - Read
     - *t*
     - Select the row block of each port from the syndrome (16 to 1) and
       rotate it by the port's shift into lane order.
   * - Flip
     - *t* + 1
     - Form the energy of the 64 lanes from the registered syndromes, channel
       bits, decisions and perturbation bits, and decide the flips.
   * - Unrotate
     - *t* + 2
     - Rotate the flip vector back by each of the three shifts.
   * - Write
     - *t* + 3
     - XOR the three rotated flip vectors into their row blocks.

The writes of column block *j* land at the end of cycle *t* + 3, so a read in
cycle *t* sees the writes of column blocks up to *j* - 4. Column blocks *j* - 3
to *j* - 1 are still in the loop, but none of them shares a row block with *j*,
because sharing blocks are at least 5 apart. No bypass is needed, and the
schedule is exactly the serial one of `Processing order`_. The flip decision
closes in one cycle from registered inputs, and the path from syndrome read to
write-back in four.

Iteration
~~~~~~~~~

The reads of column blocks 0 to 143 take cycles 0 to 143 of an iteration. The
last write lands at the end of cycle 146, the syndrome is checked for zero in
cycle 147, and the next iteration reads column block 0 in cycle 148. An
iteration therefore takes 144 + 4 = 148 cycles. The check ends the frame when
the syndrome is zero or the iteration is the frame's limit.

The LFSR advances by 64 steps at each column visit and holds during the four
cycles at the end of an iteration. Visit *v* thus uses bits 64 *v* to 64 *v* +
63, as `Perturbation`_ specifies. It is loaded from the frame's seed when the
frame starts.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Contents
     - Use
   * - Channel buffers A and B
     - ``fakeram_256x128``
     - Word *j* (0 to 143) holds channel word *j*, signs in 63:0 and
       reliability in 127:64.
     - Ping-pong. The buffer of the decoding frame is read every cycle, and
       the other is written one word a cycle while the next frame loads.
   * - Decisions, even and odd
     - ``ram_1r1w_128x64``
     - The decisions of column block *j* at address *j* / 2 (rounded down) of
       bank *j* mod 2, 72 words a bank.
     - Written at every column visit. Read by the decoding from iteration 2
       on, and by the drain of the previous frame during iteration 1.

The decision blocks are split over two macros by column parity because the 144
of them exceed the 128 words of one macro.

Both memories are addressed from a column counter that runs two cycles ahead of
the read stage. The address of column block *j* is registered at the end of
cycle *t* - 2, the macro takes it at the end of cycle *t* - 1, and its output
is registered at the end of cycle *t*, beside the rotated syndromes. The flip
stage thus takes every input from a register. The new decisions of column block
*j* are registered by the flip stage and written in cycle *t* + 2.

Iteration 1 takes the current decisions from the channel signs and leaves the
decision memories' read ports free. They serve the drain of the previous frame
(see `Hand-over, drain and copy`_). The drain reads column block *j* in the
slot in which the decoding would read it, which comes before the new frame
writes it.

Initial syndrome
~~~~~~~~~~~~~~~~

A second bank of 1,024 flops, the accumulator, builds the initial syndrome H
*y* of the next frame while that frame loads. Each loaded word *j* adds its
signs to row blocks 3 *j* + *k* (mod 16) for *k* = 0, 1, 2, rotated by
*s*\ (*j*, *k*). The accumulator has three rotators of its own, because the
loop's rotators are busy with the decoding frame. When the frame starts, the
accumulator is copied into the syndrome and cleared in the same cycle.

Without the accumulator, each frame would need a syndrome pass of 148 cycles
before its first iteration. A frame would then take 9 x 148 + 6 = 1,338 cycles,
and four cores would deliver 26.0 Gb/s, 10% below the target.

With one accumulator, a core holds at most one loaded frame that has not
started. It raises ``in_free`` only when a channel buffer is free and the
accumulator is empty, and the copy and clear always come before the first word
of the next load. An ``in_abort`` clears the accumulator and frees the buffer
that the dropped frame had filled.

Hand-over, drain and copy
~~~~~~~~~~~~~~~~~~~~~~~~~

A frame is finished at the zero check that ends it. The core then raises
``ret_request`` with the frame's status, and on ``ret_grant`` it starts the
waiting frame (copy and clear of the accumulator, LFSR load, column counter to
0) and drains the finished one. About six cycles pass between the last check of
one frame and the first read of the next, because the request and the grant
each cross two boundary registers, the top takes one cycle to decide, and the
start takes one. This is the hand-over of the frame time in `Throughput`_.

The drain is tied to the new frame's column counter and cannot stall. With
``ret_copy``, the channel-buffer copy follows it on the same return bus.

.. list-table::
   :header-rows: 1

   * - Period after the start
     - Return bus
     - Finished frame's channel buffer
   * - First 144 cycles
     - 144 decision blocks, one a cycle
     - Held
   * - Next 288 cycles (with ``ret_copy``)
     - 288 halves, one a cycle
     - Read one word every two cycles
   * - After the drain or copy
     - Free. The core may request the drain of its next frame.
     - Free. The core may offer it for loading.

A core with no completely loaded frame drains on its grant with a counter of
its own. A frame whose load completes while its core has no frame decoding or
waiting for a grant starts as soon as its word 143 has been taken, with no
grant.

Clock gating
~~~~~~~~~~~~

Each syndrome row block has its own clock gate, enabled in the cycles in which
the write stage writes it and at the copy. Every row block is written by 144 x
3 / 16 = 27 of the 144 column blocks, which clocks a syndrome row block in
about 27 of the 148 cycles of an iteration. The accumulator's row blocks are
gated alike, in 27 of the 144 cycles of a load and at the clear. The loop
pipeline is gated while no frame decodes. A finished frame that waits for its
drain grant no longer decodes, so the loop pipeline's clock stays off from the
frame's last zero check until the next frame starts.

Top
---

Input distributor
~~~~~~~~~~~~~~~~~

The distributor stands in the west band. Its input register takes the ``ch_``
words at the west edge and checks them against the framing rules of
:doc:`interface`. A word with ``ch_first`` opens a frame and selects a core,
the next in rotation (``u_core0`` to ``u_core3``) that offers a free channel
buffer. ``in_free`` reaches the distributor through two boundary registers, so
the distributor counts a core as taken from the word with ``in_first`` that it
sends there until it has seen ``in_free`` low. The frame's words then go out on
the shared ``in_`` bus with that core's ``in_valid``, one in each cycle in
which ``ch_`` delivers one.

The distributor copies the core-domain configuration in the cycle in which word
0 is transferred on ``ch_`` and holds that copy with the frame until the frame
has been handed to a core. Word 0 goes out with the frame's sequence number,
its ``framing`` bit and that copy on ``cfg_``, all of which the core takes with
``in_first``. The sequence number counts accepted frames modulo 256. A dropped
frame sends ``in_abort`` to its core, keeps its number for the next accepted
frame, sets that frame's ``framing`` bit and counts one framing error. The
distributor checks each word's flags before it forwards the word, so word 143
of a dropped frame never reaches a core. A word 0 that waits for a core has
opened its frame, so the skid register's word behind it is checked in the same
way. A flag there drops the waiting frame at once, before any core has seen it,
and a grant in that cycle is withheld.

Output reorder
~~~~~~~~~~~~~~

Two ``fakeram_256x64`` hold four slots of 128 words. Word *w* of slot *s* is at
address 64 *s* + *w* / 2 (rounded down) of memory *w* mod 2. A stream of words
thus alternates between the two memories. Frame *n* owns slot *n* mod 4 and is
granted its drain only under the rules of the Drain section of
:doc:`interface`. Decision blocks 0 to 127 of a drain are written to its slot,
and blocks 128 to 143 are not stored here.

The output reads the oldest frame from its slot, sends its 128 words on
``dec_`` with the status on the last, counts it and frees the slot. A drain and
the output read collide when both address the same memory in one cycle. The
drain always wins, because it cannot stall. The output read yields the cycle,
and a two-word prefetch keeps ``dec_valid`` high across the yield. Once both
advance every cycle they fall into opposite phases and collide no more.

The output queue holds six words, and a read is issued only while the words on
the port, queued and in flight number at most six. A frame's word 0 leaves only
once two words are queued. With ``dec_ready`` high the read then runs one word
per cycle with two words queued, and the queue has room for a third. The read
can stop inside a frame in two ways:

- A drain starts in its phase. This happens at most once a drain, and costs one
  queued word.
- A pause of ``dec_ready`` finds three words queued. The read holds off one
  issue, may resume in the drain's phase and yield once, and comes back to at
  least two words queued.

A pause with fewer than three words queued only adds one. Drains start at least
149 cycles apart, so two drain starts within one frame's 128 words need at
least 21 cycles of pause between them, which bring the queue back to two
words. The queue therefore never runs empty inside a frame, and ``dec_valid``
stays high until word 127 has been taken. With five words a pause with two
queued would stop the read, and the yield after it and one drain start would
empty the queue.

The grant logic stands beside the reorder. Among the requests that the rules
allow, the oldest frame wins, counted from the oldest frame not yet output. A
grant is a one-cycle pulse, after which the top ignores that core's request
until it has seen it low. The return path serves one grant at a time. It is
busy from the grant until the last word that the grant asks for has arrived,
the copy of a failed frame included.

A grant holds the return path for about 5 + 144 = 149 cycles (the round trip of
the grant and the decision blocks), and the four cores' grants take about 4 x
148 = 592 of every 1,190 cycles. The loading order staggers the cores' frames
by at least 144 cycles, and in steady state without copies no grant waits for
another.

Fallback buffer
~~~~~~~~~~~~~~~

The buffer holds one failed frame. With ``ret_copy``, the drain's 144 decision
blocks are written to a ``fakeram_256x64`` at address *j*, and the copy's
halves are paired into 128-bit words and written to a ``fakeram_256x128`` at
address *j*. Once the whole frame is in, it leaves on ``fb_`` as 144 channel
words followed by 144 decision blocks, with the sequence number on the last
word, and the buffer is empty once the last word has been taken.

A failed frame fills the buffer in 144 + 288 = 432 cycles, and ``fb_`` empties
it in 288 cycles or more. With ``fb_ready`` high, the buffer thus takes a
failed frame about every 720 cycles. The copy lowers the throughput well before
that rate is reached, because it delays the grants of other cores (see
`Throughput`_). The power-virus run, whose frames all fail, therefore turns the
fallback off.

Register block
~~~~~~~~~~~~~~

The AHB-Lite slave stands in the west band on ``hclk``. It holds the staged and
live configuration, ``STATUS`` and the register-block side of the handshake.
That side is reset by ``rst_n`` through a second reset synchronizer on
``hclk``, because the handshake belongs to the core domain's reset, and
``hresetn`` leaves it running. The copies of the four counters that reads
return follow the same reset, so a fabric reset leaves the counts as they
are. That reset falls at once with ``rst_n``, and it reaches the copies through
two more flops, so that it never meets a copy inside its setup window and
leaves some bits cleared and others not. Its transfer register and the core side's
counter snapshot have no reset. The core-domain side of the handshake holds the
configuration that drives ``cfg_`` and a flag that marks it valid, which
``rst_n`` clears. Only the request and the acknowledge pass through two-stage
synchronizers. The configuration and the counter snapshot are held stable while
they cross, so they need none, and their paths are bounded by a maximum delay
in the constraints.

The four counters are kept in the core domain in the west band, beside the
handshake. The output reorder sends one event for each frame that leaves
``dec_`` (its failed bit and iteration count) rather than the 128 counter bits
across the die. The event is registered where it arrives, and each 32-bit
count is kept as two 16-bit halves with a registered carry, so that neither
the crossing nor the add has to share a cycle. The snapshot includes a pending
carry, so a read never sees a count half updated.

Pass-through
~~~~~~~~~~~~

The bus's 257 bits pass two flop stages on ``clk`` with no reset, placed in the
vertical channel. The first stage stands near the north end and the second near
the south end. The port paths are then short, and the full cycle between the
stages covers the distance between them.

Throughput
----------

Loading, the initial syndrome and the drain overlap with decoding, and a frame
holds its core for its iterations and the hand-over alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivation
     - Value
   * - Iteration
     - 144 column visits + 4 cycles
     - 148 cycles
   * - Frame at 8 iterations
     - 8 x 148 + about 6 for the hand-over
     - about 1,190 cycles
   * - Throughput of four cores
     - 4 x 8,192 bits / (1,190 x 0.941 ns)
     - 29.3 Gb/s
   * - Input port busy
     - 4 x 144 words
     - 576 of 1,190 cycles (48%)
   * - Output port busy
     - 4 x 128 words
     - 512 of 1,190 cycles (43%)
   * - Longest frame time for 29,000 Mb/s
     - 4 x 8,192 bits / (29,000 Mb/s x 0.941 ns)
     - 1,200 cycles

The hand-over can thus take up to 16 cycles before the throughput limit is
missed. A frame that runs 8 iterations takes the same time whether it converges
or fails, so the figure is the frame rate times 8,192 bits. The bench's
workload run prints ``FIGURE throughput_mbps`` *N*, measured over its steady
state from the times of the DUT's own output, and the limits hold it to at
least 29,000.

A failed frame with the fallback on holds the return path for 5 + 144 + 288 =
437 cycles. The same core's next frame finishes at least 148 cycles per
iteration after the start, and it waits for the return path only when it runs
fewer than three iterations (2 x 148 = 296 < 437 < 3 x 148 = 444). A frame of
another core that finishes during the copy waits up to 288 cycles more for its
grant than behind a drain alone. A core starts its waiting frame only on its
grant, so the wait delays that core's next frame as well, and the delays do not
average out unless the failed frames keep to one core. The throughput thus
falls below the workload's while failed frames with the fallback enabled fall
on more than one core, to about 26 Gb/s with one frame in five failing at eight
iterations.

Clocks, resets, modes and test
------------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
     - Units
   * - Core
     - ``clk``
     - 941 ps
     - 10 ns
     - Cores, distributor, output reorder, fallback buffer, core-domain
       configuration and counters, pass-through
   * - Fabric
     - ``hclk``
     - 2.5 ns
     - 10 ns
     - Register block and the register-block side of the handshake.
       Asynchronous to ``clk``.

The uncertainty is 28 ps for setup and 8 ps for hold, and the skew of ``clk``
is at most 100 ps across the hierarchy. ``clk`` enters on the north edge, at
the north end of the vertical channel. A buffer beside the pin (``clk_entry``,
BUFx12f) drives the trunk, about 160 um of M7 down the channel, to the root buffer of
the tree (``clk_root``) at the centre crossing, where the clock pins of the four
partitions meet. The chip's driver thus sees one cell input, and the trunk's
resistance lies behind a driver that the block chooses, so the timing views
can state it. The trunk is 0.16 um wide, the first wide width that M7 allows,
with 0.128 um of space to its neighbours. Extracted by the flow, it has 3.6
ohm/um and 0.19 fF/um, against 13.5 ohm/um and 0.11 fF/um at the least width,
which halves its wire delay to 10 ps. The next width, 0.288 um, gave the same
RC with 40% more load on the entry buffer. The trunk is dont_touch, so that no
repair buffers it.

The tree is built from the pin, and the entry buffer goes in at the pin in the
same stage, before the partitions are balanced and timing is repaired. Every
register shares the entry, so the tree's balance does not change. Built from a
root cell placed at the crossing instead, the tree builder spread the top's
registers over 85 ps (43 ps from the pin), which took flat hold to +0.66 ps.
The partitions are clocked from one point, and the top's tree is balanced to
their insertion delay as their timing views give it. The tree builder places
the root, which need not stand under the pin: in the layout with spares it
stands 5 um west of the pin's line. The trunk then steps across on M6, so its
non-default rule gives M6 the same width and space as M7. The builder may
also start the tree with a buffer of one load beside the pin, which then
drives the channel down to the first branch on a wire of the tree's own rule.
The entry takes the place of every such buffer, so that the trunk always runs
from the entry to the tree's first branch. The trunk is 163.0 um long and
reads 3.54 ohm/um with all its length on M7 (run record "Partition views on
sign-off's extraction, and the trunk to the first branch"), within its rule
of 4.0 ohm/um and 95%, which ``make clock-entry`` checks. Moving the root under
the trunk after the tree was tried first and put slew buffers at the crossing
and the top's drop at 1.63% (``runs/`` 18).

``hclk`` serves the register block and the link's reset synchronizer. It gets
an entry buffer of the same cell (``hclk_entry``) at its pin, in the register
band's fence, after its tree is built. Without it the tree builder hung seven
buffers on the pin net in the layout with spares, one of them 128 um south,
and the top's views lay up to 6.8 ps from sign-off at the ``ahb_`` ports,
since a Liberty pin gives a pin wire only as capacitance. ``make clock-entry``
holds the ``hclk`` pin net to two pins over at most 2 um.

The partition's tree starts at its clock pin at the east end of the pin edge.
The tree builder is bounded to 30 ps of skew, because unbounded it spends skew
on timing. The SRAM clock pins stay on the macro tree that the builder gives
them. It clocks them some 25 ps after the flops that drive their inputs, so
their 50 ps of hold takes about 500 hold buffers in the partition. Three ways
to clock them earlier were measured (runs/11), and none gained. Hung on the
nearest register leaf, the SRAMs came 30 um of wire later still. Tapped off
the trunk 40 ps ahead of the registers, they spread the registers' arrivals
from 14 to 25 ps. Behind a buffer of their own beside a tree buffer, they
arrived as late as before.

Scan chains are stitched by location after the first global placement and
reordered once the tree is built. Each chain keeps its flops and its ends and
takes them leaf buffer by leaf buffer, each flop followed by the nearest flop
of its own leaf. A link within one leaf has no skew and needs no hold buffer.

At the top the builder takes a larger insertion delay for the partitions than
their routed views give. A script therefore adds buffers ahead of each
partition's clock pin until the partitions' registers arrive with the mean of
the top's own at the slow corner. That is judged on placement estimates, so the
routed partitions can come out early or late. Left so, flat timing's mean
arrival, the reference of every port budget, moves away from the top's own. The
ECO stage therefore measures again on the extracted wires. It removes buffers
ahead of a partition that is late, one at a time from the pin while that brings
both corners nearer, adds buffers to one that is early, and then sizes every
buffer ahead of each partition's clock pin for the smaller of the larger miss at
either corner, because buffers slow down more than the partitions' trees from
the fast corner to the slow one.

After the tree, wires longer than 100 um are cut by buffers along them. The
pass-through's 257 bits run about 210 um from the stages in the channel's north
half to the output registers at the south edge. Repair buffers join no fence,
and repair puts each new buffer on a legal site at once. While one fence held
the whole channel, the cuts therefore landed at the crossing, the only free
rows near the channel. In one build 134 strong slew buffers there raised the
drop to 1.77%, and in the first layout with spares about 950 repeaters raised
it to 1.749% (``runs/`` 19), both above the limit of 1.6%. The output
registers therefore have a fence of their own at the south edge
(``pass_through_out``, as tall as they need at the fences' density), and the
channel rows between it and the crossing are free for the repeaters.

The top is laid out with the routed partition's LEF and one Liberty view per
corner, each written from the routed database and its parasitics in a session
with that corner alone and from constraints without ``set_driving_cell``.

Hold is repaired twice. After the tree it is repaired on placement estimates
with a margin of 8 ps in the partition and 7 ps at the top. The ECO stage
repairs it again on the extracted wires with 5 ps in the partition and 10 ps at
the top, in up to three rounds while the rerouted wires leave hold more than 1
ps short of the margin. The top's ECO keeps more because its extraction and
sign-off's read the pass-through inputs up to 4.5 ps apart at 1% of the
endpoints near the limit. Global routing repairs setup, slew and load only,
because its estimates put the clock 13 ps (partition) and 21 to 32 ps (top)
later than sign-off's extraction. The margins before routing come from runs/11,
where 1% of the endpoints within 30 ps of hold by the placement estimates lost
more than 4.3 ps (partition) and 3.6 to 7.2 ps (top) by sign-off's extraction.

Slew is repaired with 10% of each limit in hand, and in the top's ECO with 25%.
At the far end of a 150 um pass-through wire driven by a BUFx2, sign-off read
333 ps at SS where the ECO's timing read 273 ps on the same extraction, against
a limit of 320 ps.

The behaviour of each reset is specified in the Resets section of
:doc:`interface`. ``rst_n`` is asserted asynchronously and released by four
two-stage synchronizers. One on ``clk`` serves the core domain and one on
``hclk`` the register-block side of the handshake, both in the west band. One
more on ``clk`` stands at each edge that gates the port signals (``ch_ready``
in the west band, ``dec_valid`` and ``fb_valid`` in the east band), so that no
reset path to a port crosses the die. Every other flop has a synchronous
reset, because ASAP7's scan flops have no asynchronous one, and the
synchronizers' eight flops are the only ones kept off the scan chains. The
synchronized reset goes to the cores without a boundary register and may pass
one more register inside them. ``hresetn`` resets the register
block directly.

The modes are ``func`` and ``shift``. Scan is full, and no chain mixes clock
domains or ends on a synchronizer's first stage.

.. list-table::
   :header-rows: 1

   * - Scan bits
     - Chains
     - Clock
     - Flops
   * - 8 *k* to 8 *k* + 7
     - 8 in ``u_core``\ *k*
     - ``clk``
     - About 3,500 a core, about 440 a chain (estimate)
   * - 32 to 38
     - 7 in the top
     - ``clk``
     - The top's own
   * - 39
     - 1 in the top
     - ``hclk``
     - The register block

Both clocks shift at 10 ns (100 MHz). ``scan_en`` drives every scan enable and
the test enable of every clock gate, and is held at 0 by case analysis in
``func``. The chains are stitched by location after the first global placement
and reordered by clock leaf after the tree (see above).

The clock gates are ASAP7's ICG behind one wrapper, whose enable is forced
while its domain's reset is asserted, so that gated flops see the reset. They
are placed on each syndrome and accumulator row block, the loop pipeline of
each core and the top's wide registers that load rarely. Cells are LVT, with
SLVT on critical paths only, at most 28% of the cells of each level.

Floorplan
---------

Partition
~~~~~~~~~

The macro areas come from the kit's LEF views. ``ram_1r1w_128x64`` has the size
of the kit's ``fakeram7_128x64``.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size
     - Area
     - In a core
     - In the top
   * - ``fakeram_256x128``
     - 16.72 x 84.0 um
     - 1,404.5 um\ :sup:`2`
     - 2
     - 1
   * - ``fakeram_256x64``
     - 16.72 x 42.0 um
     - 702.2 um\ :sup:`2`
     - 0
     - 3
   * - ``ram_1r1w_128x64``
     - 16.72 x 21.6 um
     - 361.2 um\ :sup:`2`
     - 2
     - 0

A core's macros take 2 x 1,404.5 + 2 x 361.2 = 3,531 um\ :sup:`2`. The plan
estimated about 3,100 um\ :sup:`2` of cells. The first synthesis gave 3,250
um\ :sup:`2` (23,370 cells, 4,160 flops; see ``runs/``). The scan swap adds
0.073 um\ :sup:`2` to each flop, and port buffers and the placer's repair bring
the placed cells to 3,898 um\ :sup:`2`, with 52 um\ :sup:`2` of taps. At 48%,
counted as cells, taps and macros over the core, the core then needs (3,898 +
52 + 3,531) / 0.48 = 15,590 um\ :sup:`2`, about 105.5 x 147.6 um at 1.4:1.

The outline is 105.84 x 148.23 um, which is 245 steps of 0.432 um (a multiple
of both the site and the M5 pitch) by 549 rows. The height is set by the top's
grid. The partition rows of the top must stand a whole number of landing
pitches apart, and 148.23 + 11.77 = 160 um is 16 pitches of 10 um with a
channel under 12 um. The rows stop one row short of the north and south edges
and the core two sites short of the west and east edges, so that no rail
reaches the boundary. The placed partition fills 48.0% of its
15,600 um\ :sup:`2` core.

The two channel buffers stand against the west and east edges with their pins
facing inward, the west one mirrored (MY) because the macro's pins are on its
left edge. The decision memories stand above them on the same edges, in the
same orientations, 0.48 um above them, and each column of 84.0 + 0.48 + 21.6
= 106.08 um is flush with the north edge. The gap keeps the M4 pins and supply
stripes of stacked macros apart, which abutted ones broke at the lowest
pins. The syndrome banks, rotators and lanes fill the centre column,
about 66 um wide. The boundary registers run along the south edge, which is the
pin edge, and take the south corners below the macros.

All 341 signal, clock and scan pins lie on the south edge on M5 tracks clear of
the supply straps. They follow the data flow from west to east: ``in_``,
``cfg_``, ``rst_n`` and ``scan_``, then ``sts_`` and ``ret_``, and ``clk`` last
at the east end.

.. list-table::
   :header-rows: 1

   * - Ports
     - Pins
   * - ``in_``
     - 141
   * - ``cfg_``
     - 97
   * - ``ret_`` and ``sts_``
     - 84
   * - ``scan_``
     - 17
   * - ``clk``, ``rst_n``
     - 2

Top
~~~

The partitions stand 2 x 2 as ``u_core0`` (north-west, R0), ``u_core1``
(north-east, MY), ``u_core2`` (south-west, MX) and ``u_core3`` (south-east,
R180). Every pin edge then faces the horizontal channel between the rows, and
every clock pin lies at the centre crossing.

.. list-table::
   :header-rows: 1

   * - Dimension
     - Derivation
     - Value
   * - Width
     - 15 (west band) + 105.84 + 11.976 (vertical channel) + 105.84 + 31 (east
       band), on the site grid
     - 269.676 um
   * - Height
     - 1.2 x 269.676, on the row grid
     - 323.73 um
   * - Rows and channel
     - 148.23 + 11.77 + 148.23
     - 308.23 um, leaving about 7.7 um at the north and south edges

The west band holds the input distributor, the register block, the reset
synchronizers and the core-domain configuration and counters. Each band's
logic is fenced only as tall as its units need, centred on the horizontal
channel, and the register block has a fence of its own at the north end of
the west band, under its AHB pins. The east band is 31 um wide, which is an
SRAM's 16.72 um, a halo of about 2 um and a column of about 12 um for the
output reorder, the grant logic and the fallback buffer. The four top SRAMs
stand against the east edge with their pins facing west, the two reorder
memories nearest the horizontal channel, 0.48 um apart. Their stack is 3 x
42.0 + 84.0 + 3 x 0.48 = 211.4 um of the 323.7 um edge. The macros block M1
to M4 only, so the ``dec_`` and ``fb_`` pins of the east edge are reached over
them on M6.

The top's boundary registers for the partition ports stand with their units in
the bands, and the horizontal channel holds only wires and their repeaters.
Synthesis leaves much of the east units' logic without a unit name. A cell
without one joins the east band's fence when its nets reach the band's cells
within three such cells and reach no other unit, so that this logic does not
pile up against the fence at the channel's east end, where the return buses
turn into the band.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
   * - ``ch_``
     - West
   * - ``dec_``, ``fb_``
     - East
   * - ``pt_in_``, ``ahb_``, ``clk``, ``rst_n``, ``hclk``, ``hresetn``
     - North
   * - ``pt_out_``, ``scan_``
     - South

Channels and layers
~~~~~~~~~~~~~~~~~~~

The pitches are those of the kit's technology LEF: M4 and M5 48 nm, M6 and M7
64 nm. A 12 um channel therefore has 250 tracks on M4 and 187 on M6 along it,
437 in all, and as many on M5 and M7 across it. M2 and M3 are left to the
cells.

The busiest section of the horizontal channel is at the centre crossing, where
the signals from the west band to the east pair pass the return buses of the
west pair on their way to the east band.

.. list-table::
   :header-rows: 1

   * - Wires at the centre crossing
     - Count
   * - ``in_data``, ``in_first``, ``in_sequence``, ``in_framing`` (shared)
     - 138
   * - ``in_valid``, ``in_abort``, ``in_free`` of the east pair
     - 6
   * - ``cfg_`` (shared)
     - 97
   * - ``ret_`` and ``sts_`` of the west pair, 2 x 84
     - 168
   * - Reset and counter events
     - about 7
   * - Total
     - about 416

That is 95% of the 437 tracks, too full to route. The configuration bus is
therefore routed on M6 over the partitions, whose own routing ends at M5, and
drops to their pins on M5 and M7. The channel then carries about 320 wires, 73%
of its tracks.

The vertical channel carries the pass-through's 257 wires on M5 and M7, and in
its south half also the 65 scan wires of the cores, about 322 of its 437
tracks. In its north half the clock trunk takes seven M7 tracks with its width
and spacing. M7 over the partitions takes any overflow.

.. list-table::
   :header-rows: 1

   * - Level
     - Signals
     - Power
   * - ``mussel_core``
     - M1 to M5
     - M1, M2 and M5
   * - ``mussel_top``
     - M1 to M7
     - M8 and M9, with rails and straps below them for the top's own rows

Spare cells
~~~~~~~~~~~

Both levels carry spare cells in their base layers, so that a late logic fix
can go in by a change of metal and via masks alone. The spares come in groups
on one row: 15 cells in the partition, 5.83 um long and 1.57 um\ :sup:`2` of
cell area, and the same less the flop at the top, 14 cells and 4.48 um. Every
input of a group is tied to its own ``TIELOx1``, every output is left open and
the flop's clock is tied low as well. The group's ``TIEHIx1`` drives nothing
and is there for a fix that needs a constant one.

.. list-table::
   :header-rows: 1

   * - Cell
     - In a group
     - Use
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - tie-offs
   * - ``INVx2``
     - 2
     - inversion, an x2 leg
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - any logic function
   * - ``AND2x2``, ``OR2x2``
     - 1 each
     - gating a flop's input, an x2 leg
   * - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - and-or terms in one stage
   * - ``XOR2x1``
     - 1
     - parity and compare
   * - ``BUFx2``
     - 1
     - a delay for hold, an x2 leg
   * - ``SDFHx1``
     - 1, partition only
     - one more register bit

The group pitch follows from the longest wire that a fix may add. A fix may
take 100 ps of a path at SS, about half the partition's worst setup slack.
Reaching a spare at distance *D* (Manhattan) and coming back adds up to 2\ *D*
of wire: the outbound leg on the existing driver, taken as x1, and the return
leg on the spare. At SS the weakest spare output, ``NAND2x1``, costs 0.94 ps
per um of wire (``NOR2x1`` 0.87, ``AOI21x1`` 0.91, ``OAI21x1`` 0.90,
``XOR2x1`` 0.75, the x2 cells 0.46 to 0.55), a spare's own delay is at most 35
ps (``XOR2x1``), and the wire's own RC adds 2.8e-3 ps per
um\ :sup:`2` on each leg (the platform's average signal layer, 32 ohm and
0.173 fF per um). Then 2 x 0.94 *D* + 2 x 0.0028 *D*\ :sup:`2` + 35 = 100 ps
gives *D* = 31 um, and both levels use *D* = 30 um. A fix on a path with less
slack, such as the top's tightest at 27 ps in release 1.2, needs a nearer
group or an x2
return leg. Every spare is LVT, like the flops, and the figures are from the
LVT SS Liberty.

The groups are placed after the power grid and before global placement. Rows
and their free sites are read from the database. Rows stop at the macro halos,
so every row point can be served. The groups are placed farthest first: the
first goes to the row point nearest the centre of all row points, and each new
group to the row point that lies farthest from every group so far, until
every row point (every 1 um along every row) is within *D* of a group's
centre. Each group lies on the free sites nearest its point, in the row's
orientation, clear of taps. The cells are FIRM, and the cells and their tie
nets are dont_touch, so repair and resizing leave them alone and the placer
flows around them. A group that falls inside a unit's fence joins that fence.
Spare flops stay out of the scan chains. Cell names begin with ``spare_``,
followed by the group number and the cell's place in the group. Sign-off's
structure, crossings and equivalence checks ran with the spares at both levels
and asked for no ``[[allow]]`` entry for their tied inputs and open outputs.

.. list-table::
   :header-rows: 1

   * - Level
     - *D*
     - Groups
     - Spare cells
     - Share of placed cells (release 1.1)
     - Spare area
   * - ``mussel_core``
     - 30 um
     - 17
     - 255
     - 0.91% of 27,940
     - 27 um\ :sup:`2`
   * - ``mussel_top``
     - 30 um
     - 48
     - 672
     - 4.4% of 15,179
     - 58 um\ :sup:`2`

In the partition the rows form an area, and 17 groups bring every row point
within 30 um. The top's rows are strips 10 to 15 um wide (the west and east
bands, the channels and the north and south edges), where a group serves
only 2\ *D* of strip length, so the top needs 48. That is over four times the
usual 1% of cells, for 58 um\ :sup:`2`, 0.3% of the top's row area. Even 25
groups bring every row point only within 50 um, where a fix costs about 145
ps. The whole block carries 4 x 255 + 672 = 1,692 spares, 1.3% of its cells.

The top's groups have no flop. With a spare flop in each group, the tree
builder built the top's clock tree with 552 buffers instead of about 300, over
a hundred of them in the east band beside the SRAMs, and detailed routing
failed there with some 4,000 markers (runs/16). A fix at the top that needs
one more register bit is therefore a base-layer change.

No group stands within 12 um of the partitions' clock pins, whose crossing
holds the tree's root and the partitions' clock buffers: a group there moved
the root 150 um north.

In the partition the spares add 27 um\ :sup:`2`, 0.17 points of utilization
on release 1.1's 49.4%, within the floorplan's 48% and 2 points. The floorplan
check holds the number of groups (``SPARE_GROUPS``), the count of each type in
every group, their tie-offs, and the largest distance from any row point to
its nearest group, on the placed and on the routed layout.

Power grid and IR drop
----------------------

Bumps stand at 50 um pitch over the whole die, alternating VDD and VSS along
each row and column. On 269.676 x 323.73 um that is 5 x 6 = 30 bump sites,
15 for each rail, at x = 34.838 + 50 *i* and y = 36.865 + 50 *j* um, VDD
where *i* + *j* is even. They feed M9, and each bump is a feed point of
sign-off's IR analysis. M8 and M9 carry the top's mesh and nothing else. M9
runs north to south over the whole die, with VDD and VSS straps alternating.
M8 runs east to west and reaches the partitions' M5 through stacked vias, and
the top's own rows through straps in the bands and channels.

The M8 straps over a partition are symmetric about its horizontal centre line,
with a VDD strap on that line. The partition's M5 straps of each rail are 5.4
um apart, with VDD on its vertical centre line and VSS halfway between, and
they are symmetric about that line with their nets kept. Every orientation of
the partition then lands the top's vias on the same points. The M8 straps of
each rail are 10 um apart, VDD and VSS alternating every 5 um. The drop along
an M5 strap between two landings grows with the square of their distance, and
the 0.5% that the review found at 25 um (row 11 of :doc:`design_review`)
becomes about 0.08% at 10 um, a tenth of the partition's share. The row centres
are 148.23 + 11.77 = 160 um apart, 16 pitches, so one strap pattern serves all
four copies, and the floorplan check tests that the stacked vias land on every
pad of every copy.

M9 runs north to south with 1.44 um straps, VDD and VSS alternating every
2.5 um, so each net has a strap every 5 um and neighbours stand 1.06 um apart,
above the 1 um that the kit's rules ask between wide straps. Each bump column
has a VDD strap 1.25 um west and a VSS strap 1.25 um east of it, so a 16 um
bump pad covers three full straps of its own net whichever net the bump
carries. The M8 straps are 2.0 um wide, the kit's largest width, and 3.0 um
apart. With the bumps of each net 100 um apart along a row, most of the top's
drop is the spreading resistance of this mesh, which the wide M8 and the dense
M9 keep low.

The kit allows an M6 pad at most 640 nm tall, so a stacked via from M5 to M8
cannot fill a whole crossing. Each one is two stacks of three columns and
eight rows of cuts, 702 nm apart, with 600 nm pads on M6 and M7. Both fit on a
partition's 1.6 um landing pad in every orientation, 16 rows of cuts where the
grid generator would have placed 20. The partition's M5 straps are 0.216 um
wide and its pads one strap wide and 1.6 um tall, 285 for VDD and 260 for VSS.

The partition's supply pins are M5 pads at exactly those landing points, so its
own IR run is fed only there and counts the drop along its M5 straps. Its grid
is M1 and M2 rails along the rows and M5 straps, which also cross the SRAMs' M4
supply stripes. Each crossing has one cut, whose M4 pad is 72 nm tall. The
SRAMs have no layout, so the pad is all the M4 drawn there, and a pad of the
stripe's full 96 nm, an even multiple of the M4 width, breaks the kit's rules.

The lane array and rotators are both the hottest area and the one that needs
the most M2 to M5 tracks. The grid is refined there by measurement, and each
grid change has its hot-spot figures recorded before and after.

The limit of 3% of VDD per rail holds at 1.25 times the power-virus power. It
is shared between the levels, because their drops add. The top gets the larger
share because it carries the whole die's current from the bumps through the
stacked vias. Sign-off measures the drop at the workload's own power, and
static drop scales with current, which divides each share by 1.25.

.. list-table::
   :header-rows: 1

   * - Level
     - Path
     - At 1.25 x virus power
     - Limit at virus power
   * - ``mussel_top``
     - Bumps to partition pads and top cells
     - 2.0% (14 mV)
     - 1.6% (11.2 mV)
   * - ``mussel_core``
     - Pads to its cells
     - 1.0% (7 mV)
     - 0.8% (5.6 mV)
   * - Sum
     -
     - 3.0% (21 mV)
     - 2.4% (16.8 mV)

The millivolts are at the typical corner's 0.7 V, where the IR analysis runs.

The SRAM power for the analysis is the specification's estimate at full rate,
whatever the access rate of the run.

.. list-table::
   :header-rows: 1

   * - Macro
     - Power
     - Per core
     - Top
   * - ``fakeram_256x128``
     - 4 mW
     - 2 (8 mW)
     - 1 (4 mW)
   * - ``fakeram_256x64``
     - 3 mW
     - 0
     - 3 (9 mW)
   * - ``ram_1r1w_128x64``
     - 2.5 mW
     - 2 (5 mW)
     - 0
   * - Total
     -
     - 13 mW
     - 13 mW

The kit's fakeram Liberty views state about 3 mW of clock-pin power of their
own, which would count on top of these figures. Sign-off therefore reads them
through a build-time copy with the power groups removed and the timing
unchanged. ``ram_1r1w_128x64`` is written without power groups.

The power-virus run is the bench's ``workload`` run. Its channel words are
random, which no decoder corrects, so every frame runs to the limit of 8 with
many lanes flipping in every cycle. The bench prints the measured flip rate.
The fallback is off, to keep failed frames from stalling the cores. All four
cores are busy, ``ch_valid`` and ``dec_ready`` are held high, and the
pass-through data is inverted every cycle. At a limit of 8 the cores set the
port rates (48% and 43%), and the ``workload4`` run repeats it at a limit of 4.
A frame then takes 4 x 148 + 6 = 598 cycles, the input is busy 576 of them
(96%) and the output 512 (86%). Sign-off's power and IR checks are run on both,
and the higher drop is the one held to the limit.

Timing budgets
--------------

Ports of the top
~~~~~~~~~~~~~~~~

The limits give the delay outside each port, counted from the mean clock
arrival at the port registers. What is left inside, after the setup uncertainty
of 28 ps, is for the wire and setup of an input register or the clock-to-output
and wire of an output register. Every top port goes straight into or out of a
register beside its pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside
     - Share of the period
     - Inside
   * - ``ch_``
     - ``clk``
     - 423 ps
     - 45%
     - 490 ps
   * - ``dec_``
     - ``clk``
     - 376 ps
     - 40%
     - 537 ps
   * - ``fb_``
     - ``clk``
     - 470 ps
     - 50%
     - 443 ps
   * - ``pt_``
     - ``clk``
     - 517 ps
     - 55%
     - 396 ps
   * - ``ahb_``
     - ``hclk``
     - 1,250 ps
     - 50%
     - 1,222 ps

Partition ports
~~~~~~~~~~~~~~~

Every partition port but ``clk``, ``rst_n`` and the scan ports is registered on
both sides, and each path runs from a register on one level to a register on
the other in one cycle of 941 ps, which the plan divides as follows.

.. list-table::
   :header-rows: 1

   * - Part
     - Share
     - Time
   * - Driving side, clock-to-output and wire to the partition edge
     - 43%
     - 406 ps
   * - Receiving side, wire from the edge and setup
     - 43%
     - 406 ps
   * - Setup uncertainty
     - 3%
     - 28 ps
   * - Skew between the two levels' registers
     - 11%
     - 100 ps

The skew share is the full 100 ps allowed across the hierarchy, and the rest,
941 - 28 - 100 = 813 ps, is split evenly between the sides. The partition's
constraints therefore put 941 - 28 - 406 = 507 ps outside each of its ports.
The top times these paths through the partition's timing views, whose arcs
carry the partition's side. The longest top-side wire runs from the west band
to the far end of an east partition's pin edge, about 230 um, and is buffered.
The scan ports are timed in ``shift`` at 10 ns.

SRAMs
~~~~~

Every SRAM macro has only a typical Liberty view. The constraints derate its
cell delays by 10% each way, and the figures below, like every result that
rests on them, are estimates. The access time of 218 ps becomes 240 ps. The
derate does not reach the timing checks, so the setup and hold of 50 ps are
timed as the views give them. Read data is always registered before
use, which leaves 941 - 240 - 28 = 673 ps for the wire to its register and that
register's setup. The address, data and enables come straight from registers.
The views also ask 50 ps of hold at every corner, which the short paths into
the macros meet at the fast corner with hold buffers.

Metal-only changes
------------------

A fix after tape-out of the base layers is made on the routed top database.
The RTL change and the testbench change stand as patches in ``eco/``, and the
build applies them to a copy of ``rtl/`` and ``tb/``. The patched RTL is
synthesized again, and sign-off proves the changed layout equivalent to that
netlist and to the patched RTL. The layout change is a scripted stage: it finds
its nets by query, connects spare cells, removes the wires of the nets whose
pins changed and routes only those nets. It adds, moves, resizes and removes no
cell, and no other net's wiring changes.

Writes to read-only registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 answers a write to ``STATUS``, ``FRAME_COUNT``, ``FAIL_COUNT``,
``FRAMING_COUNT`` or ``ITER_COUNT`` (offsets 0x14 to 0x24) with the two-cycle
ERROR response, and the write has no effect. The base layers, like release
1.1, ignore such a write and give OKAY. In the RTL only the address phase
changes: a write to register index 5 to 9 is no longer a supported transfer.
For indices up to 9 that is ``haddr[5] | haddr[4] & (haddr[3] | haddr[2])``.

In the netlist the change lands on three flops of the register block, whose D
inputs are gated by one new term *e*, a write to a read-only register taken
while ``hresetn`` is high:

.. list-table::
   :header-rows: 1

   * - Flop
     - New D input
   * - ``write_pending``
     - old D and not *e*
   * - ``hreadyout``
     - old D and not *e*
   * - ``hresp``
     - old D or *e*

*e* = ``hresetn & hsel & hready & htrans[1] & hwrite`` and the read-only
address, built from spares as follows.

.. list-table::
   :header-rows: 1

   * - Net
     - Spare
     - Inputs
   * - read-only address, inverted in part
     - ``OAI21x1``
     - ``haddr[2]``, ``haddr[3]``; ``haddr[4]``
   * - ``haddr[5]`` inverted
     - ``INVx2``
     - ``haddr[5]``
   * - read-only address
     - ``NAND2x1``
     - the two above
   * - three pairs of the transfer term, inverted
     - 3 x ``NAND2x1``
     - ``hresetn``, ``hsel``; ``hready``, ``htrans[1]``; ``hwrite``, read-only address
   * - first two pairs, inverted
     - ``OR2x2``
     - the first two pairs
   * - *e*
     - ``NOR2x1``
     - the pair sum and the third pair
   * - not *e*
     - ``INVx2``
     - *e*
   * - new D inputs
     - 2 x ``AND2x2``, ``OR2x2``
     - old D and not *e*, old D or *e*

That is 12 spares from the two groups nearest the three flops. Each port
signal is taken where the register block's logic reads it, past the port's
input buffer and any hold buffers in line with it, so the new paths start
with the hold delay of the old ones. Where that net runs above M5, the signal
is taken after the first hold buffer by name that it drives whose output net
lies within M1 to M5 (``hresetn`` on the release layout), which only adds to
the new paths' hold. A flop's old D signal is taken at the first net back
from its D pin, along the hold buffers in line with it, whose wires lie within
M1 to M5, and the new gate drives that net's load pin. The stage stops with an
error if a D input or a port signal reaches no such net. The rerouted nets
are the nine port signals, the three old D signals, the three new D nets, the
nine nets between spares and the tie nets of the two groups, 26 in all. The
ECO routes on M2 to M5 while every other net is held as it is, so its masks
are M1 to M5 and V1 to V4 (M1 for the via enclosures on the pins). M5 is
among them because the base layout routes some of the nets to change there
(``hresp``'s D net on the release layout). Every other layer keeps its
shapes: sign-off's ``[frozen]`` table holds V0, V5 to M9 and the pad layer to
the base, and ``make eco-endpoints`` checks that only the listed nets changed.
No antenna repair and no refill follows: the fill cells are placed cells and
stay. The new logic is on ``hclk``, whose AHB inputs have 1.25 ns of the 2.5
ns period; ``make eco-endpoints`` gives the setup slack at SS and the hold at
FF of the three D pins before and after, and the run records give them. The D input of the scan flop is the true next
state, so the gating has the polarity given above, and sign-off's
equivalence checks prove the result.
