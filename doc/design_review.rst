Design review
=============

The plan was worked through concrete cases by readers who had no part in it.
The table gives each fault that a case could show, with its severity, the fix
taken in the plan or in :doc:`interface` (or the reason for none) and the run
or check that covers it. Rows 1 to 12 come from the review of the plan and
rows 13 to 17 from a second reading of it. The third group holds the review of
the changes that those fixes made, the fourth the review of the power grid's
change after the first sign-off of the top (``runs/`` 09), the fifth the
review of the clock tree and scan order change (``runs/`` 11), the sixth
the review of the top's clock entry (``runs/`` 14), and the seventh the review
of the spare cells and the metal-only ECO (``runs/`` 16 and 17), with two
faults that the first layout with spares showed (rows 75 and 76). Rows 77 to
82 hold the faults that sign-off's ``frozen`` check found in the ECO and the
review of the change that mended them, and rows 83 to 89 the faults that the
release rehearsal found in the top's clock entry (``runs/`` 18) and the review
of the fixes tried. Rows 90 to 97 hold the review of the fix that closed those
two faults, and rows 98 to 119 the faults that sign-off found in the layouts
that followed, with the review of their fixes (``runs/`` 19). Rows 120 to 125
hold the review of the top's three mends of ``runs/`` 20 (the counter copies'
reset, the output queue's depth and the word behind a waiting word 0), and
row 126 the fault that their first layout showed. Rows 127 to 134 hold the
review of the partition views' new extraction and the trunk's new start
(``runs/`` 21), and row 135 the fault of the clock entry that led to it.

In the last column, a name in code type such as ``mixed`` is a run of the
top-level testbench, started as ``+test=mixed``. Sign-off checks are named as
the ``signoff`` command names them. The four-state reset simulation and the
floorplan check are the project's own scripts.

+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| #   | Severity | Failing case                                   | Fix                                      | Covered by               |
+=====+==========+================================================+==========================================+==========================+
| **Review of the plan**                                                                                                                |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 1   | High     | Frames 0 and 4 take 8 iterations and the rest  | Frame *n* enters slot *n* mod 4 only     | ``mixed``                |
|     |          | one. Frame 8 finishes while frame 4 still      | while *n* minus the oldest frame not yet |                          |
|     |          | decodes, finds slot 0 empty and takes it.      | output is below 4. A core that cannot be |                          |
|     |          | Frame 4 can then never enter its slot, so      | granted holds no grant.                  |                          |
|     |          | ``dec_`` stops at frame 4 and every core       |                                          |                          |
|     |          | stalls behind it.                              |                                          |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 2   | High     | A core holds loaded frame 9, whose syndrome is | A core offers a buffer only when its     | ``backpressure``         |
|     |          | in the accumulator, and waits for its drain    | accumulator is also empty. The copy and  |                          |
|     |          | grant. Its old buffer counts as free, so frame | clear come before the first word of the  |                          |
|     |          | 13 loads into it and adds its syndrome to      | next load.                               |                          |
|     |          | frame 9's. Frame 9 miscorrects, and frame 13   |                                          |                          |
|     |          | later starts from a zero syndrome and leaves   |                                          |                          |
|     |          | as converged with its errors.                  |                                          |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 3   | Medium   | The output reads reorder memory 0 in the cycle | The drain always wins. The output read   | ``drain_phase``          |
|     |          | in which a drain starts writing it, and the    | yields a cycle and keeps ``dec_valid``   |                          |
|     |          | two streams then collide every cycle. If the   | high from a two-word prefetch.           |                          |
|     |          | output wins, the drain falls behind, but it    |                                          |                          |
|     |          | cannot stall its decision reads and reads      |                                          |                          |
|     |          | blocks that the next frame has overwritten.    |                                          |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 4   | Medium   | Frames 4 and 5 both fail, and frame 5 reaches  | ``fb_status`` carries the sequence       | ``fallback_order``,      |
|     |          | ``fb_`` first from an idle core. ``fb_``       | number on the last word. The grant rule  | ``fail``                 |
|     |          | carried no sequence number, so the min-sum     | of row 17 later put ``fb_`` in input     |                          |
|     |          | decoder pairs its results with the wrong       | order.                                   |                          |
|     |          | frames.                                        |                                          |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 5   | High     | ``rst_n`` is held low for 16 cycles while the  | The pass-through stages have no reset,   | ``reset_core``, and the  |
|     |          | flash write path streams on ``pt_``.           | so the latency stays exactly 2 cycles    | latency assertion of     |
|     |          | Pass-through stages with a reset drop about 20 | through any reset.                       | every run                |
|     |          | beats of another block's data, and the bus has |                                          |                          |
|     |          | no ready to hold them.                         |                                          |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 6   | High     | ``rst_n`` falls after word 69 of a frame.      | Frame boundaries are flagged on ``ch_``, | ``reset_core``,          |
|     |          | After the release the sender goes on with word | and after a reset words are discarded    | ``framing``              |
|     |          | 70, which becomes word 0 of a new frame, and   | until a frame boundary. A malformed      |                          |
|     |          | every later frame stays misaligned.            | frame is dropped and counted. Row 14     |                          |
|     |          |                                                | changed the flag.                        |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 7   | High     | AHB-Lite releases ``hresetn`` synchronously    | ``hresetn`` is synchronous to ``hclk``   | ``reset_fabric``,        |
|     |          | and a write follows in the next cycle. A       | and resets the register block directly.  | ``reset_core``           |
|     |          | two-stage reset synchronizer keeps the         |                                          |                          |
|     |          | register block in reset for that access, which |                                          |                          |
|     |          | completes with OKAY and is lost.               |                                          |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 8   | Medium   | Gate-level simulation starts from a random     | The clock-gate wrapper forces its enable | Sign-off ``gatesim``,    |
|     |          | state. A clock gate that is closed during      | while its domain's reset is asserted.    | the four-state reset     |
|     |          | reset leaves the flip-vector registers random, |                                          | simulation               |
|     |          | and the first frame XORs them into the         |                                          |                          |
|     |          | syndrome. In four-state simulation they stay   |                                          |                          |
|     |          | unknown.                                       |                                          |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 9   | Medium   | A limit write lands between the start of frame | Staged registers become live together on | ``config``,              |
|     |          | 10 (on an idle core) and that of frame 9       | ``COMMIT``. A frame takes its            | ``reset_fabric``         |
|     |          | (waiting behind a long frame), so the later    | configuration with its first word. The   |                          |
|     |          | frame decodes with the old value. A two-word   | transfer register loads only while the   |                          |
|     |          | threshold update can be seen half done, and a  | handshake is idle and has no reset.      |                          |
|     |          | fabric reset during a transfer changes the     |                                          |                          |
|     |          | data under the core's capture.                 |                                          |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 10  | High     | Frames that converge in the eighth iteration   | The power virus decodes random frames to | ``workload``,            |
|     |          | flip under 0.5% of the lane decisions, while   | the limit of 8 with the fallback off and | ``workload4``, sign-off  |
|     |          | random frames flip about 25% a cycle. The      | prints its flip rate. A second run at a  | ``power`` and ``ir`` on  |
|     |          | planned power virus understated the switching  | limit of 4 keeps both ports near full    | both                     |
|     |          | of the hottest units by 2.5 to 60 times, and   | rate, and the drop of both is held to    |                          |
|     |          | at a limit of 8 the ports ran at 48% and 43%.  | the limit.                               |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 11  | Medium   | The partition's supply pins were M5 straps     | The top's M8 over a partition is         | Sign-off ``ir`` of       |
|     |          | across the block, which its own IR run fed as  | symmetric about its centre, and the      | ``mussel_core`` fed at   |
|     |          | ideal sources, while the top reached them only | partition's supply pins are M5 pads at   | the pads, the floorplan  |
|     |          | at its via landings. The drop along a strap    | the landing points, so its own run       | check                    |
|     |          | between landings (0.5% at 25 um, 1.9% at 50 um | counts the strap drop.                   |                          |
|     |          | over a channel buffer) fell in neither level's |                                          |                          |
|     |          | share.                                         |                                          |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 12  | Low      | The Liberty views of the kit's fakerams carry  | Sign-off reads the kit's fakerams        | Sign-off ``power``,      |
|     |          | about 3 mW of clock-pin power, so a 256x128    | through a build-time copy of their       | per-macro figures        |
|     |          | would count 6.9 mW and a 256x64 5.9 mW against | Liberty without power groups, with the   |                          |
|     |          | the specification's 4 and 3.                   | timing unchanged.                        |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| **Second reading of the plan**                                                                                                        |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 13  | High     | A frame opens on core 0 and ``ch_last`` comes  | A dropped frame sends ``in_abort``,      | ``framing``              |
|     |          | on word 50. The frame is dropped but never     | which empties its buffer and             |                          |
|     |          | starts, so the accumulator is never cleared    | accumulator. It takes no sequence        |                          |
|     |          | and core 0 never offers a buffer again. The    | number, and the next accepted frame      |                          |
|     |          | dropped frame also held a sequence number, so  | carries ``framing`` = 1.                 |                          |
|     |          | the reorder waits for it and ``dec_`` stops    |                                          |                          |
|     |          | after one error.                               |                                          |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 14  | High     | At power-up the controller sends frame 0 from  | A new input ``ch_first`` marks word 0.   | ``reset_core``,          |
|     |          | word 0. The distributor discards words through | After a reset words are discarded only   | ``framing``              |
|     |          | the first ``ch_last``, so the whole frame is   | until the first one with ``ch_first``.   |                          |
|     |          | accepted and lost with no status or error. The |                                          |                          |
|     |          | same happens whenever a reset falls between    |                                          |                          |
|     |          | frames.                                        |                                          |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 15  | Medium   | A core reset returns the core-domain           | After a core reset ``ch_ready`` stays    | ``reset_core``,          |
|     |          | configuration to its reset values, and a frame | low until a transfer begun after the     | ``config``               |
|     |          | accepted two cycles after the release decodes  | release has completed.                   |                          |
|     |          | with them while the registers read back the    | ``STATUS.commit_pending`` shows that a   |                          |
|     |          | programmed values. A frame sent right after a  | commit is still crossing.                |                          |
|     |          | commit may also use the old settings, and      |                                          |                          |
|     |          | software cannot tell when the change has       |                                          |                          |
|     |          | arrived.                                       |                                          |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 16  | High     | A core holds failed frame P and loaded frame   | A core requests its next drain only      | ``drain_phase``          |
|     |          | Q. P's decisions use the return bus for 144    | after its copy has left the return bus.  |                          |
|     |          | cycles after the grant and its channel words   |                                          |                          |
|     |          | for the next 288. Q converges in one iteration |                                          |                          |
|     |          | and is granted at about cycle 150, and its     |                                          |                          |
|     |          | drain, which cannot stall, collides with P's   |                                          |                          |
|     |          | copy.                                          |                                          |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 17  | High     | Frame 5 fails first and fills the only         | A failed frame is granted the fallback   | ``fallback_order``       |
|     |          | fallback buffer. Frame 4 then fails and cannot | buffer only when every older frame has   |                          |
|     |          | drain until the buffer is free, and ``dec_``,  | been granted its drain.                  |                          |
|     |          | in input order, waits for it. A controller     |                                          |                          |
|     |          | that raises ``fb_ready`` only after it has     |                                          |                          |
|     |          | seen frame 5 fail on ``dec_`` never sees it,   |                                          |                          |
|     |          | and the decoder hangs.                         |                                          |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| **Review of the changes**                                                                                                             |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 18  | High     | After a fabric reset the register block waited | The handshake's register-block side is   | ``reset_fabric``,        |
|     |          | for the core's request to fall, while the core | reset by ``rst_n`` through a reset       | ``reset_core``           |
|     |          | waited for the acknowledge before lowering it. | synchronizer on ``hclk``, not by         |                          |
|     |          | A fabric reset during a request, or ``rst_n``  | ``hresetn``, and the wait rule is gone.  |                          |
|     |          | released before ``hresetn``, left the          |                                          |                          |
|     |          | handshake locked and ``ch_ready`` low for      |                                          |                          |
|     |          | good.                                          |                                          |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 19  | Medium   | A short ``rst_n`` pulse left the register      | Both sides of the handshake follow       | ``reset_core``           |
|     |          | block's acknowledge high, and the core took    | ``rst_n``, and after a reset the core    |                          |
|     |          | the transfer loaded before the release, so the | raises its request only once the         |                          |
|     |          | first frame decoded with the old               | acknowledge is low.                      |                          |
|     |          | configuration.                                 |                                          |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 20  | Medium   | After ``hresetn``, ``STATUS`` read 0 while the | ``commit_pending`` is set by ``hresetn`` | ``reset_fabric``         |
|     |          | core domain still held the programmed          | and cleared by the first transfer loaded |                          |
|     |          | configuration until the next transfer.         | after it.                                |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 21  | Medium   | A read of ``STATUS`` right after a ``COMMIT``  | A read returns the register after every  | ``config``               |
|     |          | write could return the value before the write, | earlier write, the one just before       |                          |
|     |          | so software sent a frame with the old          | included.                                |                          |
|     |          | settings.                                      |                                          |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 22  | Medium   | A word with both ``ch_first`` and ``ch_last``  | Such a word is a one-word frame, dropped | ``framing``              |
|     |          | had two conflicting outcomes, so the framing   | and counted. An open frame is dropped    |                          |
|     |          | count could not be predicted.                  | and counted first.                       |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 23  | Medium   | A frame whose word 143 lacked ``ch_last``      | The distributor checks the flags before  | ``framing``              |
|     |          | reached its core in full, which could start it | it forwards a word, so word 143 of a     |                          |
|     |          | before the abort arrived, leaving two frames   | dropped frame never reaches a core.      |                          |
|     |          | with one sequence number.                      |                                          |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 24  | Medium   | While word 0 waited in the input register for  | A frame takes its configuration when     | ``config``               |
|     |          | a free core, a commit could reach the core     | word 0 is transferred on ``ch_``, and    |                          |
|     |          | domain, and the configuration a frame took was | the distributor holds that copy with the |                          |
|     |          | not defined.                                   | frame.                                   |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 25  | Medium   | A failed frame holds the return path for 437   | The power virus runs with the fallback   | ``workload``, ``fail``.  |
|     |          | cycles and the fallback buffer for about 720,  | off, as planned, and channel halves come | The 26 Gb/s comes from   |
|     |          | so a virus run with the fallback on would      | without gaps. The stated sustainable     | one bench run with every |
|     |          | stall the cores and understate the load.       | failure rate of about two in five frames | fifth frame failing at   |
|     |          |                                                | was found false, because a copy delays   | eight iterations (26,158 |
|     |          |                                                | the grants of other cores by up to 288   | Mb/s). No test of the    |
|     |          |                                                | cycles and so their next frames. The     | project holds that       |
|     |          |                                                | interface and the plan now give about 26 | figure.                  |
|     |          |                                                | Gb/s with one frame in five failing at   |                          |
|     |          |                                                | eight iterations.                        |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 26  | Low      | The counter snapshot was reset by ``rst_n``    | The snapshot has no reset and is loaded  | ``reset_core``, sign-off |
|     |          | while the register block could be capturing    | only when the core raises its request.   | ``crossings``            |
|     |          | it.                                            |                                          |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 27  | Low      | ``clk``, ``rst_n`` and the scan ports cannot   | These ports are exempt from the          | scan-shift simulation,   |
|     |          | be registered at the partition boundary, and a | boundary-register rule.                  | four-state reset         |
|     |          | registered ``scan_en`` would break shift.      |                                          | simulation               |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 28  | Low      | The grant rule allowed a second grant to a     | The return path is busy from a grant     | ``drain_phase``,         |
|     |          | core whose request was still seen high, or to  | until its last word, and a core's        | ``mixed``                |
|     |          | another core in the gap before the first word. | request is ignored until it has been     |                          |
|     |          |                                                | seen low.                                |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 29  | Low      | The statement that failed frames may leave     | ``fb_`` is specified in input order.     | ``fallback_order``       |
|     |          | ``fb_`` out of order no longer held once the   |                                          |                          |
|     |          | fallback grant waits for older frames.         |                                          |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 30  | Low      | A receiver that waits for ``fb_`` before       | The rule is stated: ``fb_ready`` may     | ``fallback_order``       |
|     |          | raising ``dec_ready`` deadlocks when the       | wait for ``dec_``, never the reverse.    |                          |
|     |          | reorder is full and a younger frame fails.     |                                          |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| **Review of the grid change**                                                                                                         |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 31  | High     | A stack doubled on a crossing shorter than the | A stack is doubled only where the        | ``signoff`` drc and      |
|     |          | pair (1.302 um) puts cuts and metal beyond the | crossing holds both stacks. The flow     | routing on the top       |
|     |          | end of the M5 strap or outside the M8 strap,   | logs the count (all 3,138 doubled on the |                          |
|     |          | near the channel and the die edges.            | top).                                    |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 32  | Medium   | The via scripts ran after the check for        | The supply check runs after them at both | ``signoff`` grid, the    |
|     |          | unconnected supplies, so an open that they     | levels.                                  | flow's floorplan stage   |
|     |          | made would pass the floorplan stage.           |                                          |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 33  | Medium   | The SRAM via script changed only pads of 96    | Every pad that is an even multiple of    | ``signoff`` drc at both  |
|     |          | nm. A 48 nm pad breaks the same rule and was   | the M4 width is trimmed to the largest   | levels                   |
|     |          | left.                                          | odd multiple within it.                  |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 34  | Medium   | M9 straps 1.0 um apart stood exactly at the    | M9 straps are 1.44 um wide and 1.06 um   | floorplan check          |
|     |          | spacing that the kit's rules ask between wide  | apart. The floorplan check holds M8 and  |                          |
|     |          | straps, which the sign-off deck does not       | M9 to their widths and spacings.         |                          |
|     |          | judge.                                         |                                          |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 35  | Medium   | Two 8-row stacks have 16 rows of cuts where    | The drop was measured before and after   | ``signoff`` ir,          |
|     |          | the generator placed 20, so the landings lose  | on the workload (1.57% and 1.24% at the  | ``runs/`` 09 and 10      |
|     |          | conductance while the mesh gains it. The drop  | top), and after on its limit-4 twin      |                          |
|     |          | could rise.                                    | (1.25%), with the hot spots recorded.    |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 36  | Low      | The M4 pad of 72 nm is not among the widths    | None; the sign-off routing check is the  | ``signoff`` routing at   |
|     |          | that the technology LEF lists for M4, so the   | judge.                                   | both levels              |
|     |          | router's checker could flag it.                |                                          |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 37  | Low      | The floorplan check tested one stacked via at  | The check looks for a via from M5        | floorplan check          |
|     |          | each pad's centre, and no via stands there     | anywhere on each pad, which both stacks  |                          |
|     |          | now.                                           | are.                                     |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 38  | Low      | The partition's grid changed, so its sign-off  | The partition is signed off again on the | ``signoff`` levels       |
|     |          | record, views and README figures no longer     | new layout before the top.               |                          |
|     |          | describe its layout.                           |                                          |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| **Review of the clock tree and scan order change**                                                                                    |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 39  | High     | SRAM clock taps hung 108 to 130 um of wire on  | The SRAMs stay on the tree builder's     | ``make hold-buffers``,   |
|     |          | a trunk net that feeds every register: the     | macro tree. Two other hookups were       | runs/11                  |
|     |          | registers' spread rose from 13.7 to 24.7 ps at | measured as well and gave no gain        |                          |
|     |          | FF and their mean by 20 ps, and functional     | (runs/11).                               |                          |
|     |          | hold buffers rose from 62 to 579.              |                                          |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 40  | Medium   | Each SRAM's tap was chosen against the         | Withdrawn with row 39.                   | runs/11                  |
|     |          | registers' mean before any tap was made, and   |                                          |                          |
|     |          | later taps on the same net moved the earlier   |                                          |                          |
|     |          | SRAMs, so the 40 ps lead was missed by up to   |                                          |                          |
|     |          | 75 ps.                                         |                                          |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 41  | Medium   | The leaf-by-leaf scan order kept the old order | Within a leaf, each flop is followed by  | the tree stage's log,    |
|     |          | within each leaf, which runs up one half of    | the nearest one, and the next leaf       | routing overflow at      |
|     |          | the strip and back down the other, so scan     | starts at the flop nearest to the last.  | global route             |
|     |          | wire in the partition grew from 10.2 to 19.2   | The wire is 13.6 mm, logged by the flow  |                          |
|     |          | mm.                                            | (FLW-0956).                              |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 42  | Medium   | The ECO balance of the partitions' clocks adds | After the buffers are added, every delay | ``make                   |
|     |          | whole buffers, so up to half a buffer (6.6 ps  | buffer ahead of each partition's clock   | signoff-flat-routed``,   |
|     |          | at FF) is left, which moves flat timing's mean | pin is sized for the smaller of the      | runs/11                  |
|     |          | by up to 5.6 ps and leaves an input path that  | larger miss at either corner. The ECO    |                          |
|     |          | the ECO holds at its margin short of hold in   | keeps 5 ps of hold in the partition and  |                          |
|     |          | flat timing. Balanced at FF alone, the         | 10 ps at the top.                        |                          |
|     |          | partitions also came 9.5 ps late at SS, and    |                                          |                          |
|     |          | flat setup read 9.5 ps less than the top's     |                                          |                          |
|     |          | own.                                           |                                          |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 43  | Low      | The new hold margins equal the largest loss    | runs/11 gives the tables from ``make     | ``make timing-gap``,     |
|     |          | seen in one build, and the record that they    | timing-gap``. The ECO on extracted wires | sign-off ``slack``       |
|     |          | cite was missing.                              | repairs any endpoint that loses more.    |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 44  | Low      | Message FLW-0950 was used twice.               | Each message has its own number.         | the flow's logs          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 45  | Low      | doc/plan.rst still said that the SRAMs hang on | The plan's clock section describes the   | this review              |
|     |          | the register tree and that the partitions are  | change.                                  |                          |
|     |          | balanced only at the slow corner.              |                                          |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| **Review of the clock entry change**                                                                                                  |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 46  | High     | With the root cell placed at the crossing      | The tree is built from the pin as in     | ``make                   |
|     |          | before the tree is built, the tree builder     | release 1.0, and the entry goes in ahead | signoff-flat-routed``,   |
|     |          | puts its first buffer in the west band, 143 um | of the tree's root within the tree       | runs/14                  |
|     |          | away, and the top's registers spread over 85   | stage, before the partitions are         |                          |
|     |          | ps (flat skew 85 ps at SS, flat hold +0.66     | balanced and timing is repaired. Flat    |                          |
|     |          | ps), against 43 ps in release 1.0.             | skew is 40.6 ps at SS.                   |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 47  | High     | No sign-off or view check had been run on the  | The whole sign-off of the top, flat      | runs/14                  |
|     |          | new entry, and the clock input buffers of      | timing and ``make view-check`` were run  |                          |
|     |          | release 1.0's trial had cost 12 ps of setup.   | on the final layout, and runs/14 gives   |                          |
|     |          |                                                | the figures before and after.            |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 48  | Medium   | With the root cell at the crossing, the ECO    | With the tree built from the pin the     | the ECO's log, runs/14   |
|     |          | balance left the partitions' registers 8 to 13 | partitions lie within 3 ps of the mean   |                          |
|     |          | ps late at SS against the top's mean, where    | at both corners. The ECO balance can now |                          |
|     |          | release 1.0 held them within 2.4 ps, and       | also remove buffers, and it logs every   |                          |
|     |          | nothing reported a large miss.                 | miss (FLW-0946).                         |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 49  | Medium   | The plan, the integration notes and the README | Rewritten from the figures of runs/14.   | this review              |
|     |          | still describe the old entry, its 9 ps of      |                                          |                          |
|     |          | extra uncertainty and the old insertion        |                                          |                          |
|     |          | delays.                                        |                                          |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 50  | Medium   | Nothing holds the trunk to its rule, the       | ``make clock-entry`` fails unless 95% of | ``make clock-entry``     |
|     |          | comment on its spacing was wrong, and the      | the trunk lies on M7 at no more than 4   |                          |
|     |          | current in the trunk's vias is not checked.    | ohm/um (seen to fail on sign-off's       |                          |
|     |          |                                                | extraction, which gives 13.6 ohm/um).    |                          |
|     |          |                                                | The comment now says two M7 pitches. The |                          |
|     |          |                                                | kit has no current limits and sign-off   |                          |
|     |          |                                                | no signal current check, so the vias'    |                          |
|     |          |                                                | current stays unchecked.                 |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 51  | Low      | The entry buffer sits beside the pass-through  | The drop of both workloads was measured  | sign-off ``ir``, runs/14 |
|     |          | inputs, by the top's worst drop of release     | again, with the worst place of each rail |                          |
|     |          | 1.0.                                           | before and after.                        |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 52  | Low      | The trunk is dont_touch in the database, which | The integration notes ask that           | doc/integration.rst      |
|     |          | the hand-off netlist does not carry, so a      | ``clk_entry``, ``clk_trunk`` and         |                          |
|     |          | chip-level repair could buffer it.             | ``clk_root`` be kept as they are.        |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 53  | Low      | The ECO balance kept its list of joined nets   | The list is cleared once used, and a     | the ECO's log            |
|     |          | across rounds, and counted a removal that the  | buffer that is still there after removal |                          |
|     |          | tool may have declined.                        | stops the ECO (FLW-0949).                |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 54  | Low      | The entry was inserted without naming its net. | The insertion names its net.             | the tree stage's log     |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 55  | Low      | The clock entry report passed a tool error on  | The recipe sets pipefail, a missing      | ``make clock-entry``     |
|     |          | through a pipe, printed a stale arrival when a | arrival fails, units come from the SPEF  |                          |
|     |          | match failed, and assumed the SPEF units.      | header, and length-based figures are     |                          |
|     |          |                                                | given for two-pin nets only.             |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 56  | Medium   | Sign-off's extraction gives the trunk the      | Sign-off is pessimistic on the clock     | ``make clock-entry``,    |
|     |          | resistance of a minimum-width wire (2,150      | path that every register shares. Its     | runs/14                  |
|     |          | ohm), while the GDS draws it 0.16 um wide and  | figures and the views written from its   |                          |
|     |          | the flow extracts 577 ohm.                     | extraction keep that, and ``make         |                          |
|     |          |                                                | clock-entry`` reports the drawn trunk.   |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 57  | High     | The first build of the entry failed sign-off:  | The ECO repairs slew with a 25% margin,  | sign-off ``electrical``  |
|     |          | two pass-through pins read 333 ps of slew at   | and wires longer than 100 um are cut     | and ``ir``, runs/14      |
|     |          | SS (limit 320), and the drop at the crossing   | after the tree, which spreads the        |                          |
|     |          | rose to 1.77% (limit 1.6%) from 134 strong     | repeaters along the channel.             |                          |
|     |          | buffers that slew repair put beside the        |                                          |                          |
|     |          | pass-through's drivers.                        |                                          |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| **Review of the spare cells and the metal-only ECO**                                                                                  |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 58  | High     | The ECO first took each AHB signal from the    | Each signal is taken past the input      | ``make eco-endpoints``,  |
|     |          | net that the port's input buffer drives. Four  | buffer and every hold buffer in line     | sign-off ``slack`` on    |
|     |          | of those ports have hold buffers after it, and | with it, where the register block's      | ``mussel_top_eco``,      |
|     |          | hold buffers drive the three flops' D nets, so | logic reads it. A flop's old D signal is | runs/17                  |
|     |          | the shortest new path (hwrite, NAND2, NOR2,    | taken at the first net back along its    |                          |
|     |          | OR2, hresp D) would have skipped the hold      | hold buffers that lies within M1 to M4,  |                          |
|     |          | delay that the old paths needed at FF.         | so hold buffers after that point stay    |                          |
|     |          |                                                | behind the new gate (write_pending's     |                          |
|     |          |                                                | last one). hresetn's hold buffer is on a |                          |
|     |          |                                                | side branch, so its new path skips it.   |                          |
|     |          |                                                | The hold slack at the three D pins is    |                          |
|     |          |                                                | reported before and after.               |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 59  | High     | Routing a tapped net again changes every layer | The ECO routes on M2 to M4 only, stops   | sign-off ``frozen`` on   |
|     |          | it ran on. A tapped net on M5 or above would   | if a net that it must reroute runs       | ``mussel_top_eco``,      |
|     |          | change masks that the ECO keeps.               | higher (FLW 979), and ``[frozen]`` holds | runs/17                  |
|     |          |                                                | V0 and every layer from V4 up. On        |                          |
|     |          |                                                | release 1.2's base, write_pending's D    |                          |
|     |          |                                                | net ran on M5; row 77 gives the fix.     |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 60  | High     | The reach *D* counted only wire, both legs on  | *D* is derived with x1 legs both ways at | doc/plan.rst, Spare      |
|     |          | x2 spares: at 50 um a fix with an x1 outbound  | the weakest spare output (``NAND2x1``,   | cells; the floorplan     |
|     |          | leg costs 82 ps and more with the spare's own  | 0.94 ps per um at SS), the spare's own   | check's distance         |
|     |          | delay, against a 60 ps budget under the top's  | delay (35 ps) and the wires' RC, within  |                          |
|     |          | 65 ps of slack.                                | 100 ps: 30 um at both levels. A fix on a |                          |
|     |          |                                                | tighter path needs a nearer group or an  |                          |
|     |          |                                                | x2 leg.                                  |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 61  | Medium   | The group count came out of the placement      | The plan gives the counts that *D* = 30  | floorplan check on the   |
|     |          | loop, which a check against the loop's own     | um takes, 17 groups in the partition and | placed and routed        |
|     |          | count cannot hold. On the outline the top      | 48 at the top, and ``SPARE_GROUPS``      | levels, ``make cell-     |
|     |          | needs more groups than the plan gave.          | holds them. The floorplan check compares | counts``                 |
|     |          |                                                | the number of groups and each group's    |                          |
|     |          |                                                | mix with them.                           |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 62  | Medium   | The patched RTL could change other flops that  | Besides the three flops only ``hrdata``  | sign-off ``equiv`` and   |
|     |          | read ``supported``, which the ECO leaves       | reads it, and only with ``hwrite`` low,  | ``rtl`` on               |
|     |          | alone.                                         | where the change does nothing. Sign-off  | ``mussel_top_eco``       |
|     |          |                                                | proves the ECO'd netlist against the     |                          |
|     |          |                                                | patched RTL resynthesized and against    |                          |
|     |          |                                                | the patched RTL.                         |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 63  | Medium   | The gating assumes that each flop's D pin      | The scan flop's D is the true next state | sign-off ``equiv`` on    |
|     |          | carries the true next state. A flop stored     | (its output is QN), so the gating has    | ``mussel_top_eco``       |
|     |          | inverted would need OR where the plan has AND. | the plan's polarity, and the equivalence |                          |
|     |          |                                                | checks prove it.                         |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 64  | Medium   | One ``TIELOx1`` drives 27 pins of a partition  | The cells and tie nets are dont_touch,   | sign-off on both levels, |
|     |          | group, the spare flop's clock among them. A    | and the flow's tie repair runs before    | runs/16                  |
|     |          | tie-fanout repair could split the net, and the | the spares exist. Sign-off's structure,  |                          |
|     |          | structure, crossing and equivalence checks     | crossings, equiv and timing checks ran   |                          |
|     |          | could object to the unclocked flop and the     | with the spares in both levels and asked |                          |
|     |          | open outputs.                                  | for no ``[[allow]]`` entry.              |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 65  | Medium   | Spare scan flops stand outside the chains, so  | Stitching and the scan reorder skip      | ``make scan-check``, the |
|     |          | a check that counts every scan flop fails, and | ``spare_`` flops. The scan check counts  | floorplan check          |
|     |          | a stitching step after the spares would chain  | them apart and fails if one is on a      |                          |
|     |          | them.                                          | chain or has a clock that no tie cell    |                          |
|     |          |                                                | drives. The chains keep 8 x 520 flops in |                          |
|     |          |                                                | the partition and 450 to 463 at the top. |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 66  | Medium   | A later step that ignores dont_touch could     | The floorplan check also runs on the     | floorplan check on the   |
|     |          | remove or move spares after the floorplan      | routed levels, and ``make cell-counts``  | routed levels, ``make    |
|     |          | check has passed.                              | counts spares as a class of their own.   | cell-counts``            |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 67  | Medium   | The frozen check could fail on M1 shapes, on   | The ECO routes from M2, takes M1 only    | sign-off ``frozen``,     |
|     |          | antenna diodes or on refill.                   | for via enclosures on the pins, runs no  | ``antenna`` and goals on |
|     |          |                                                | antenna repair and no refill. The fill   | ``mussel_top_eco``       |
|     |          |                                                | cells are placed cells and stay.         |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 68  | Medium   | The router could move neighbours of the new    | Every other net is held as special       | sign-off ``frozen`` and  |
|     |          | wires, which would reroute more nets than the  | wiring while the ECO routes, and only    | goal ``nets_rerouted``   |
|     |          | plan states.                                   | the listed nets are spliced into the     |                          |
|     |          |                                                | base DEF. Sign-off counts the rerouted   |                          |
|     |          |                                                | nets against the plan's 26.              |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 69  | Low      | The new path's setup was asserted without a    | The run record gives the setup and hold  | ``make eco-endpoints``,  |
|     |          | figure, and the tapped nets gain load that no  | slack at the three D pins before and     | sign-off ``electrical``, |
|     |          | resize can take.                               | after, and sign-off judges slew and      | runs/17                  |
|     |          |                                                | capacitance.                             |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 70  | Low      | The plan did not state the partition's         | Release 1.1's routed partition stood at  | floorplan check, runs/16 |
|     |          | utilization before the spares.                 | 49.4%; the spares add 0.17 points of     |                          |
|     |          |                                                | area.                                    |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 71  | Low      | The spares' Vt was not named, and the delay    | Every spare is LVT, and the figures come | ``make vt-check``        |
|     |          | figures depend on it.                          | from the LVT SS Liberty.                 |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 72  | Low      | ``NAND2x1`` was not shown to be the weakest    | The SS figures of every spare type are   | doc/plan.rst, Spare      |
|     |          | spare output.                                  | given in the plan; ``NAND2x1`` is the    | cells                    |
|     |          |                                                | weakest at 0.94 ps per um.               |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 73  | Low      | Row points under macros, or the group's        | Rows stop at the macro halos, so every   | floorplan check          |
|     |          | length, could make the distance figure wrong.  | row point can be served; distances run   |                          |
|     |          |                                                | to the group's centre, and the check     |                          |
|     |          |                                                | samples every row every 1 um.            |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 74  | Low      | Views written from the base database would     | The hand-off writes the top's views from | ``make handoff``, ``make |
|     |          | lack the ERROR behaviour, and the new AHB      | the ECO'd database, and ``make view-     | view-check``             |
|     |          | input arcs.                                    | check`` holds them to its sign-off.      |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 75  | High     | With a spare flop in each of the top's groups, | The top's groups carry no flop (14       | runs/16, the top's       |
|     |          | the tree builder built the top's clock tree    | cells). A fix at the top that needs one  | routed layout            |
|     |          | with 552 buffers instead of about 300, 122 of  | more register bit is a base-layer        |                          |
|     |          | them in the east band beside the SRAMs (21 in  | change.                                  |                          |
|     |          | release 1.1), and detailed routing left some   |                                          |                          |
|     |          | 4,000 markers there. The spares' place, their  |                                          |                          |
|     |          | ties and their fence made no difference;       |                                          |                          |
|     |          | deleting the flops alone brought the tree      |                                          |                          |
|     |          | back.                                          |                                          |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 76  | High     | A spare group at the centre crossing took the  | No group stands within 12 um of the      | ``make clock-entry``,    |
|     |          | sites that the tree's root needs, and the      | partitions' clock pins, and the tree     | runs/16                  |
|     |          | legalizer moved the root 150 um north, which   | builder places its root at the crossing  |                          |
|     |          | put the partitions' registers 190 ps later.    | as in release 1.1. Moving the root there |                          |
|     |          |                                                | after the tree was built, tried first,   |                          |
|     |          |                                                | put some 600 slew buffers around the     |                          |
|     |          |                                                | crossing and the top's drop to 1.85%     |                          |
|     |          |                                                | (limit 1.6%), and was withdrawn.         |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 77  | High     | On release 1.2's base layout write_pending's D | A flop's old D signal is taken at the    | sign-off ``frozen`` and  |
|     |          | net (hold8949 to D) ran on M5. Routing it      | first net back along the hold buffers in | ``equiv`` on             |
|     |          | again on M2 to M4 removed a V4 via and an M5   | line with its D pin whose wires lie      | ``mussel_top_eco``,      |
|     |          | segment, and sign-off's ``frozen`` failed on   | within the ECO's layers: write_pending's | runs/17                  |
|     |          | V4 and M5.                                     | gate drives hold8949's input, and the M5 |                          |
|     |          |                                                | net keeps its wires.                     |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 78  | Medium   | ``[frozen]`` listed M1 to M4 and V1 to V3, the | The table lists the layers held to the   | sign-off ``frozen`` on   |
|     |          | layers the ECO may change, while sign-off      | base, V0 and V4 to the pad layer, and    | ``mussel_top_eco``,      |
|     |          | holds the listed layers to the base; the check | its reason names the layers that the ECO | runs/17                  |
|     |          | failed on the ECO's own vias.                  | may change.                              |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 79  | Low      | The layer check covered the port signals and   | Every rerouted net is checked before any | ECO stage with the check |
|     |          | old D signals but not the two tie nets, which  | wire is removed (FLW 979).               | narrowed to M3, runs/17  |
|     |          | are rerouted too.                              |                                          |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 80  | Low      | The walk back along the hold buffers trusted   | Only a BUF master driving from Y with an | sign-off ``equiv`` and   |
|     |          | the name hold*: an inverting cell so named     | input A on a net is walked through; a D  | ``rtl`` on               |
|     |          | would flip the polarity, and a missing net     | input without a net stops with FLW 980,  | ``mussel_top_eco``; ECO  |
|     |          | gave a bare Tcl error.                         | and a D input that reaches no net within | stage with top layer M3, |
|     |          |                                                | the layers with FLW 977.                 | runs/17                  |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 81  | Low      | The ECO's layer range stood in three places    | ``METAL_ECO_TOP_LAYER`` in the top's     | sign-off ``frozen`` on   |
|     |          | (two scripts and ``[frozen]``), checked        | configuration sets the router's top      | ``mussel_top_eco``       |
|     |          | against each other only at sign-off.           | layer and the script's check;            |                          |
|     |          |                                                | ``[frozen]`` holds the layers above it.  |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 82  | Low      | The goal ``nets_rerouted`` counts nets: a      | The run record compares the nets whose   | runs/17                  |
|     |          | listed net swapped for an unlisted one would   | wires changed with the ECO's net list.   |                          |
|     |          | pass at 26.                                    |                                          |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 83  | High     | In the layout with spares the tree builder put | The trunk's non-default rule covers M6,  | ``make clock-entry``,    |
|     |          | ``clk_root`` 5 um west of the trunk; the trunk | the layer of its jogs, at the same 0.16  | runs/19                  |
|     |          | jogged 7.4 um on M6 and read 4.18 ohm/um, and  | um width and 0.128 um space; the trunk   |                          |
|     |          | ``make clock-entry`` failed its 4.0 ohm/um     | read 3.55 ohm/um with 96% on M7 (row     |                          |
|     |          | rule.                                          | 35). On row 39 the root stands under the |                          |
|     |          |                                                | trunk and it reads 3.58 ohm/um with 99%  |                          |
|     |          |                                                | on M7. Moving the root (row 33) put the  |                          |
|     |          |                                                | drop at 1.626% and stays withdrawn.      |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 84  | High     | The builder hung seven ``hclk`` buffers on the | An entry buffer ``hclk_entry`` (BUFx12f) | ``make clock-entry``,    |
|     |          | ``hclk`` pin net, one 128 um south (141 um,    | at the ``hclk`` pin, in the register     | ``make view-check``,     |
|     |          | 2.3 kOhm); the top's views lay 5.6 to 6.8 ps   | band's fence, drives what the pin drove: | runs/19                  |
|     |          | from sign-off at the ``ahb_`` ports.           | the pin net is 0.7 um with two pins (row |                          |
|     |          |                                                | 35). Row 34's markers did not recur; a   |                          |
|     |          |                                                | stage that leaves markers now stops (row |                          |
|     |          |                                                | 91).                                     |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 85  | Medium   | The moved root stayed movable: the             | Withdrawn with the move (row 83). The    | ``make clock-entry``     |
|     |          | legalization after the tree could push it off  | root is not moved; the trunk's rule      |                          |
|     |          | the trunk again where the crossing's rows are  | covers the jogs instead.                 |                          |
|     |          | full.                                          |                                          |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 86  | Medium   | ``make clock-entry`` had no rule for ``hclk``: | The ``hclk`` pin net must join two pins  | ``make clock-entry``,    |
|     |          | a 141 um pin wire passed.                      | over at most 2 um; the rule fails on row | runs/18                  |
|     |          |                                                | 30's layout (8 pins, 140.7 um) and       |                          |
|     |          |                                                | passed on row 33's (0.7 um).             |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 87  | Low      | Behind an ``hclk`` entry, the tree still runs  | Listed, not changed. The branch lies     | sign-off ``electrical``, |
|     |          | 139 um to the west band's reset synchronizer   | behind the entry, inside the top's       | ``make view-check``      |
|     |          | flops, 2.4 kOhm and 59 ps of slew at SS.       | views, and sign-off's electrical and     |                          |
|     |          |                                                | slack checks pass on it. Fencing the     |                          |
|     |          |                                                | synchronizer into the register band is   |                          |
|     |          |                                                | left for a later layout.                 |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 88  | Low      | An ``hclk`` entry stands at the pin, and the   | An entry that no fence holds whole stops | tree stage, runs/19      |
|     |          | register band's fence covers x = 0.1 to 14.1   | the tree stage (FLW 952), tested on the  |                          |
|     |          | um only; a pin further east would put the      | cell's outline, not its corner. Seen to  |                          |
|     |          | entry outside the fence.                       | fail with the entry moved 4 um east,     |                          |
|     |          |                                                | across the band's edge (runs/19).        |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 89  | Low      | The root's move assumed a 0.054 um site grid   | Withdrawn with the move (row 83).        | –                        |
|     |          | from x = 0.                                    |                                          |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| **Review of the clock-entry fix of release 1.2**                                                                                      |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 90  | High     | The ECO stage's second routing pass lays the   | Listed. The second pass is kept for      | ECO stage, runs/19       |
|     |          | same nets on the same guides. In row 34 the    | markers that it can clear, and a stage   |                          |
|     |          | router reported more nets than tracks in the 1 | that still has markers stops (row 91).   |                          |
|     |          | um gap between the east partitions and the     | Widening that gap is a floorplan change, |                          |
|     |          | east band's fence (238.8 to 239.8 um), where a | left for a later layout. Row 35 routed   |                          |
|     |          | second pass gains nothing.                     | clean in one pass, so the second pass    |                          |
|     |          |                                                | did not run there.                       |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 91  | Medium   | Markers left after the second pass went on     | Each pass writes a report of its own,    | ECO stage, runs/19       |
|     |          | silently: only shorts stop extraction, and     | and markers left in the last one stop    |                          |
|     |          | each pass overwrote the report.                | the stage (FLW 984). The count read 24   |                          |
|     |          |                                                | on row 34's report and 0 on row 35's.    |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 92  | High     | The trunk keeps its rule by 1.3 points of M7   | Listed. The rule stays as it is, and     | ``make clock-entry``     |
|     |          | share (96.3%, 5.8 um of M6). A root some 2 um  | ``make clock-entry`` fails such a        |                          |
|     |          | further west fails the share, however wide the | layout. The root's place is the tree     |                          |
|     |          | jog.                                           | builder's, and the release's layouts are |                          |
|     |          |                                                | deterministic.                           |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 93  | Medium   | A wide M6 jog blocks seven M6 tracks, and next | None needed on row 35: the jog is one    | sign-off ``drc``,        |
|     |          | to pin stacks the router may taper it to the   | 5.8 um M6 segment near the pin at the    | runs/19                  |
|     |          | least width.                                   | rule's width, with no taper on M6, and   |                          |
|     |          |                                                | the router left no marker. Sign-off's    |                          |
|     |          |                                                | drc judges the base and the ECO'd top.   |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 94  | Medium   | No view check had been run with the ``hclk``   | ``make view-check`` ran on row 35's      | ``make view-check``      |
|     |          | entry, so it was not shown that it closes the  | hand-off in the rehearsal (runs/19).     |                          |
|     |          | 6.8 ps miss at the ``ahb_`` ports.             |                                          |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 95  | Low      | The ECO stage's script serves both levels, so  | None needed: the partition's ECO left no | runs/19                  |
|     |          | changing it rebuilds the partition from its    | marker, and its final DEF came out       |                          |
|     |          | ECO stage.                                     | 24da5111 again.                          |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 96  | Low      | A net named in the marker report but missing   | Each is reported (FLW 983), and a source | ECO stage                |
|     |          | from the database was skipped without a word.  | that is not a net as well (FLW 982).     |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 97  | Low      | Comments and records still gave the jog as 5   | Comments, plan, release note and runs/18 | –                        |
|     |          | um off and row 34's markers as 55; the         | corrected.                               |                          |
|     |          | router's last count was 24 (55 partway).       |                                          |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| **Faults of the layouts that followed, and the review of their fixes**                                                                |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 98  | High     | Sign-off on row 35 failed ``ir``: 1.749% (VDD) | The output registers have a fence of     | sign-off ``ir``, runs/19 |
|     |          | at ``max_length5614`` (131.65, 157.14) and     | their own at the south edge              |                          |
|     |          | 1.512% (VSS), with some 950 repeaters of the   | (``pass_through_out``), and the channel  |                          |
|     |          | pass-through at the crossing. The              | rows between it and the crossing are     |                          |
|     |          | stage-to-output wires start at inverters that  | free. The crossing holds about 100       |                          |
|     |          | carry no unit name and join no fence, and      | repair buffers, and the drop is 0.97%    |                          |
|     |          | repair puts its buffers on legal sites at      | and 0.82% on the ECO'd top of row 38.    |                          |
|     |          | once, so with the fence down the whole channel |                                          |                          |
|     |          | the crossing's rows were the only ones near    |                                          |                          |
|     |          | the wires. In row 30 the setup repair after    |                                          |                          |
|     |          | the tree had removed 2,139 buffers, most of    |                                          |                          |
|     |          | them.                                          |                                          |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 99  | High     | Cells that stood inside a fence joined it      | Withdrawn. Row 36's crossing held fewer  | runs/19                  |
|     |          | before each legalization (row 36). That acts   | buffers only because its setup repair    |                          |
|     |          | only at placement, because repair puts each    | after the tree removed 1,148 of them     |                          |
|     |          | buffer outside the fences at once: on row 35's | again.                                   |                          |
|     |          | placement an in-memory repair put 878 of 1,694 |                                          |                          |
|     |          | buffers at the crossing and none inside a      |                                          |                          |
|     |          | fence.                                         |                                          |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 100 | High     | With both pass-through stages fenced at their  | Withdrawn. The stage flops keep the      | runs/19                  |
|     |          | edges (row 37), the tree's root moved 95 um    | fence over the channel's north half (row |                          |
|     |          | north: the trunk was 61.7 um and read 5.27     | 38).                                     |                          |
|     |          | ohm/um, its vias outweighing the wire. The     |                                          |                          |
|     |          | stage flops under their pins needed some 45 ps |                                          |                          |
|     |          | of hold from buffers (1,214 against 707), the  |                                          |                          |
|     |          | top's hold buffers rose from 1,655 to 2,911,   |                                          |                          |
|     |          | and the ECO stage's routing left 4 markers in  |                                          |                          |
|     |          | the east band's mouth after 18 rounds.         |                                          |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 101 | Low      | A band whose pattern matches no cell gave a    | A fence without cells stops the          | floorplan stage, runs/19 |
|     |          | fence of no height and no error.               | floorplan (FLW 925), seen with the       |                          |
|     |          |                                                | output registers' pattern changed.       |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 102 | High     | Row 38 failed sign-off's ``clocks``: the 14    | After the tree, a clock gate whose       | sign-off ``clocks``,     |
|     |          | ``out_status`` registers behind the reorder    | registers lie more than 20 ps after the  | runs/19                  |
|     |          | queue's status gate (ICGx1, then a BUFx6f)     | mean at SS takes its clock from the net  |                          |
|     |          | arrived 49.4 ps after the mean at SS, over the | that drives its leaf, where that brings  |                          |
|     |          | 47.05 ps (5% of the period) allowed to port    | them nearer (FLW 988). In row 39 the     |                          |
|     |          | registers.                                     | status gate went from 467.2 to 421.1 ps  |                          |
|     |          |                                                | against 423.9 ps.                        |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 103 | Medium   | The search for a gate's registers stopped      | The search follows buffers to the        | tree stage, runs/19      |
|     |          | after two buffer levels, so 18 of the 33       | registers, stops at another gate, and a  |                          |
|     |          | gates, 225 port registers among them, were     | gate that reaches none is reported (FLW  |                          |
|     |          | passed over without a word.                    | 989). No further gate lies 20 ps late,   |                          |
|     |          |                                                | so row 39's layout is unchanged.         |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 104 | Medium   | The late group was a branch, not only the      | Listed. Sign-off's ``clocks`` passes on  | sign-off ``clocks``      |
|     |          | gate: the status gate's leaf also drives 11    | row 39; lifting late leaf buffers the    |                          |
|     |          | buffers with 139 registers, 10 of them port    | same way is left for a later layout.     |                          |
|     |          | registers, which sign-off puts up to 37.3 ps   |                                          |                          |
|     |          | after the mean (SS) in row 39, 10 ps inside    |                                          |                          |
|     |          | the bound.                                     |                                          |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 105 | Low      | Only late gates of ``clk`` at SS are lifted:   | Listed. Sign-off's ``clocks`` judges     | sign-off ``clocks``      |
|     |          | early gates (the distributor's copy gate lies  | every port register at each corner.      |                          |
|     |          | 27 ps early), the six ``hclk`` gates and the   |                                          |                          |
|     |          | fast corner are not examined, and a gate still |                                          |                          |
|     |          | out of bounds passes the stage.                |                                          |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 106 | Low      | A gate whose leaf is the tree's root or the    | A parent net that is dont_touch or       | –                        |
|     |          | entry would be joined to the trunk or the      | carries a port is skipped.               |                          |
|     |          | clock pin's net.                               |                                          |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 107 | Medium   | The channel's north end is the top's worst     | Listed, within the limits. Row 39's      | sign-off ``slack``,      |
|     |          | point for hold and drop in row 38: hold +5.0   | figures are in runs/19.                  | ``ir``                   |
|     |          | ps at FF (``pt_in_data[91]`` to its stage      |                                          |                          |
|     |          | flop), 294 hold buffers in x = 121 to 133, y = |                                          |                          |
|     |          | 300 to 323 um, and the VDD worst 0.973% at     |                                          |                          |
|     |          | ``hold6433``.                                  |                                          |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 108 | Low      | A new repeater cluster stands in the freed     | Listed, within the limit.                | sign-off ``ir``          |
|     |          | rows: 261 buffers and 1.26 mW in x = 121 to    |                                          |                          |
|     |          | 133, y = 85 to 110 um, where cuts at 100 um    |                                          |                          |
|     |          | fall; VDD drop 0.815% there.                   |                                          |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 109 | Low      | The ECO takes ``hresetn`` after the first hold | Listed. A later ECO should take the      | sign-off ``equiv``,      |
|     |          | buffer by name, whose net also feeds the       | nearest buffer. ``make eco-endpoints``   | ``make eco-endpoints``   |
|     |          | register block's reset tree; the net grows     | covers the three changed D pins only.    |                          |
|     |          | from 0.2 to 19.2 um, hold through it 28.2 to   |                                          |                          |
|     |          | 34.8 ps.                                       |                                          |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 110 | Low      | The floorplan check does not look at the       | Listed. Sign-off's ``ir`` covers the     | sign-off ``ir``          |
|     |          | fences, so repeaters back at the crossing      | effect.                                  |                          |
|     |          | would show only in sign-off's drop.            |                                          |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 111 | Low      | Scan links through the pass-through grew: six  | Listed. Shift timing passes with 3.8 ns  | sign-off ``slack``       |
|     |          | exceed 100 um, the longest 345.8 um.           | of setup at SS.                          | (shift)                  |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 112 | Low      | Comments and the plan said that repair buffers | Comments and plan corrected.             | –                        |
|     |          | join no fence and gave the stage-to-output     |                                          |                          |
|     |          | wires as 150 um; repair buffers join their     |                                          |                          |
|     |          | driver's fence, and the wires run about 210    |                                          |                          |
|     |          | um.                                            |                                          |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 113 | High     | Flat timing of row 39 failed hold at FF by 6.6 | The layout's constraints give            | ``make                   |
|     |          | ps on the pass-through's input paths           | ``pt_in_*`` and the core chains'         | signoff-flat-routed``,   |
|     |          | (``out_data[140]/SI`` from ``scan_in[35]``, 19 | ``scan_in`` ports a minimum input delay  | runs/19                  |
|     |          | ``pt_in_data`` bits): the flat run's reference | of -12 ps, so that hold repair covers    |                          |
|     |          | register for the input delays arrives 11.35 ps | the difference; sign-off's constraints   |                          |
|     |          | earlier than the top's alone, which passed the | are unchanged. Flat hold is +4.9 ps on   |                          |
|     |          | same path by 4.8 ps.                           | row 40.                                  |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 114 | Medium   | The -12 ps covers two port groups while the    | Listed. Flat timing runs in ``make       | ``make                   |
|     |          | earlier flat reference shifts every input      | signoff`` and fails the release on a     | signoff-flat-routed``    |
|     |          | timed from the mean: row 40's flat hold        | shortfall. Giving every input on ``clk`` |                          |
|     |          | bottoms out at ``ch_data[8]`` (+4.9 ps, +15.0  | the offset, or mending the partitions'   |                          |
|     |          | ps alone), and the gap moved from 11.35 to     | balance at FF, is left for a later       |                          |
|     |          | 10.06 ps between layouts, so 12 ps leaves      | layout.                                  |                          |
|     |          | little headroom.                               |                                          |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 115 | Medium   | Row 40's metal-only ECO stopped: ``hresp``'s   | The ECO routes on M2 to M5               | sign-off ``frozen`` on   |
|     |          | old D net (``_08766_``) runs on M5 with no     | (``METAL_ECO_TOP_LAYER``), and           | ``mussel_top_eco``,      |
|     |          | hold buffer to walk back through (FLW 977).    | ``[frozen]`` holds V0 and V5 up; rows    | runs/19                  |
|     |          |                                                | 58, 59, 77 and 78 describe the earlier   |                          |
|     |          |                                                | M1 to M4 range.                          |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 116 | Medium   | With M5 and V4 out of ``[frozen]``, sign-off   | Listed. ``make eco-endpoints`` checks    | ``make eco-endpoints``,  |
|     |          | no longer holds them: the ECO put 24 new M5    | that only the 26 listed nets changed (it | sign-off ``drc``         |
|     |          | segments on 13 of its 26 nets, nine of which   | passed on row 40), and sign-off's        |                          |
|     |          | had none, some 0.11 um from the grid's M5      | ``drc`` judges the spacing. Keeping the  |                          |
|     |          | straps.                                        | router at M4 and freeing only the nets   |                          |
|     |          |                                                | already on M5 would touch fewer shapes,  |                          |
|     |          |                                                | for the same set of masks.               |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 117 | Low      | With M5 among the ECO's layers, a D net on M5  | Listed. On row 40 the taps are unchanged | ``make eco-endpoints``   |
|     |          | is now tapped at the D pin itself, so the new  | (``write_pending`` at ``net6884``,       |                          |
|     |          | path would skip a hold buffer that row 77's    | ``hresetn`` after ``hold6581``); ``make  |                          |
|     |          | rule kept.                                     | eco-endpoints`` gives the D pins' hold   |                          |
|     |          |                                                | at FF.                                   |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 118 | Low      | Row 40 costs hold buffers and setup: 2,096     | Listed; the run record gives the         | sign-off ``slack``,      |
|     |          | against 1,838 in all, 674 against 574 at the   | figures. The top-level setup loss comes  | ``ir``                   |
|     |          | channel's north end, the worst ``pt_in`` setup | with the new placement and repair, not   |                          |
|     |          | 63.5 against 118.5 ps at SS, the VSS worst     | with the constraint.                     |                          |
|     |          | 0.90% at ``hold7698`` there; the top's setup   |                                          |                          |
|     |          | fell from +61.2 to +39.6 ps on ``fb_ready`` to |                                          |                          |
|     |          | a clock gate, a path the change does not       |                                          |                          |
|     |          | touch.                                         |                                          |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 119 | High     | The partition's views lie 5.1 ps from sign-off | Each view is now written on the          | ``make view-check``,     |
|     |          | at SS on the ``in_`` ports' setup (tolerance 5 | extraction that sign-off's timing reads  | runs/21                  |
|     |          | ps; 3.6 ps in release 1.1), in a rehearsal of  | at its corner, a run of sign-off's       |                          |
|     |          | ``make handoff`` and ``make view-check`` on    | ``parasitics`` check alone on the routed |                          |
|     |          | row 40 with the partition's whole run of the   | partition. On 24da5111 the models then   |                          |
|     |          | first release attempt (same DEF 24da5111). The | lie within 0.2 ps of sign-off in the     |                          |
|     |          | views are written from the flow's one          | ``in_``, ``cfg_``, ``ret_``, ``sts_``    |                          |
|     |          | extraction, while sign-off times on its own.   | and ``rst_n`` groups at every corner     |                          |
|     |          |                                                | (were 5.1, 3.6 and 3.3 ps), ``scan_``    |                          |
|     |          |                                                | within 2.1 ps. The top was laid out      |                          |
|     |          |                                                | again on them.                           |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| **Review of the top's three mends (runs/20)**                                                                                         |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 120 | Medium   | The bench accepted a counter reading 0 in the  | The zero allowance is gone from          | ``reset_fabric``,        |
|     |          | first transfer after hresetn alone, which the  | ro_write's check, and reset_fabric reads | ``ro_write``,            |
|     |          | Register map now forbids: with the copies back | the four counters in the first four      | ``config``, ``make       |
|     |          | on hresetn all 13 runs passed, and a read of   | transfers after eight one-cycle resets.  | mended-faults``          |
|     |          | FRAME_COUNT after a one-cycle hresetn returned | With the copies on hresetn both fail     |                          |
|     |          | 0 for 9.                                       | ("FRAME_COUNT reads 0 in transfer 1      |                          |
|     |          |                                                | after hresetn, expected 22").            |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 121 | Medium   | No check held dec_valid high from word 0 to    | Every run now checks dec_valid from word | every run,               |
|     |          | word 127, and no run reached the case: with    | 0 to dec_last, and drain_phase ends with | ``drain_phase``, ``make  |
|     |          | the output queue cut to 3 words drain_phase    | frames behind a backlog and a one-cycle  | mended-faults``          |
|     |          | passed while dec_valid fell 1,044 times inside | pause at word 5 of each. With 5 words it |                          |
|     |          | frames. A harness of the reorder alone, with   | fails in 5 frames. The same harness at 6 |                          |
|     |          | drains at least 149 cycles apart, copies and   | words passed over 1,000 runs of 60 to    |                          |
|     |          | one-cycle pauses, failed 62 of 200 runs at 5   | 150 frames (the review's own harness,    |                          |
|     |          | words.                                         | not kept in the project).                |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 122 | Medium   | No run put a flagged word behind a waiting     | framing now sends ch_last, ch_first and  | ``framing``, ``make      |
|     |          | word 0: with the new drop tied off all 13 runs | both behind a waiting word 0 with every  | mended-faults``          |
|     |          | passed, since the count came right once a core | core busy, checks that ch_ready rises    |                          |
|     |          | freed.                                         | within two cycles of the word behind,    |                          |
|     |          |                                                | and reads FRAMING_COUNT 450 cycles later |                          |
|     |          |                                                | (1, 2 and 4). With ch_ready held low     |                          |
|     |          |                                                | until a core frees and the count kept    |                          |
|     |          |                                                | right, only the new check fails          |                          |
|     |          |                                                | ("ch_ready low 3 cycles after a drop     |                          |
|     |          |                                                | behind a waiting word 0").               |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 123 | Low      | The Register map gives the counters a reset    | The Register map now says that the value | ``reset_fabric``,        |
|     |          | value of 0, which after hresetn alone no       | is that of rst_n, and the Resets table   | ``converge``             |
|     |          | longer holds.                                  | says that hresetn alone leaves the       |                          |
|     |          |                                                | counters.                                |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 124 | Low      | The new sentence that dec_valid stays high to  | The sentence now excepts rst_n, as the   | ``reset_core``           |
|     |          | word 127 had no exception for a core reset,    | bench's check does.                      |                          |
|     |          | which reset_core applies in mid-frame.         |                                          |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 125 | Medium   | link_reset_n falls with rst_n at once, not on  | The copies take the reset through two    | ``ro_write`` (reads in a |
|     |          | an hclk edge, and now resets the 128           | more flops on hclk (u_count_reset_sync), | core reset)              |
|     |          | counter-copy flops. A fall inside their setup  | so it reaches them on an edge two cycles |                          |
|     |          | window can clear some bits of a copy and not   | after rst_n falls, while they still hold |                          |
|     |          | others, and a read in that cycle returns       | the old count. Reasoned from the RTL; a  |                          |
|     |          | neither the old count nor zero.                | zero-delay simulation cannot show the    |                          |
|     |          |                                                | setup window.                            |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| **Layout of the mends**                                                                                                               |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 126 | High     | With the output queue of six words the top's   | Such a cell now joins the east band's    | sign-off ``routing``,    |
|     |          | detailed route left 109 markers after 14       | fence when its nets reach the band's     | ``drc``, runs/20         |
|     |          | rounds at the channel's east end, x 225 to 239 | cells within three such cells and no     |                          |
|     |          | um, and the ECO refused the shorts. About 700  | other unit (2,111 cells). Tightest area  |                          |
|     |          | cells of the drain control's and the fallback  | 105% (was 140%), 0 markers after         |                          |
|     |          | buffer's logic without a unit name lay packed  | detailed routing. Routing every net      |                          |
|     |          | against the east band's fence there.           | again after the repairs was tried and    |                          |
|     |          |                                                | dropped: it left 143% and moved the      |                          |
|     |          |                                                | clock's routes.                          |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| **Review of the partition views' extraction and the trunk (runs/21)**                                                                 |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 127 | Medium   | Sign-off writes the three SPEF files before it | The rule deletes the files when the run  | stand-in run, runs/21    |
|     |          | judges its ``parasitics`` check. A failed      | fails and prints the run's last lines    |                          |
|     |          | extraction run left them in place, newer than  | from its log                             |                          |
|     |          | the DEF, so the next make wrote the            | (``build/mussel_core_rc.log``). A        |                          |
|     |          | partition's views from them and laid out the   | stand-in that writes the files and exits |                          |
|     |          | top without a message.                         | 1 made two make runs in a row fail, with |                          |
|     |          |                                                | no SPEF left.                            |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 128 | Medium   | The extraction run reads the macro views that  | The rule waits for the macro views       | ``make release`` from a  |
|     |          | only ``make macro-views`` builds, and its      | (order-only) and reruns when             | clean clone, runs/21     |
|     |          | sign-off configuration, neither of which its   | ``signoff/mussel_core.toml``, its limits |                          |
|     |          | rule named: ``make top-place`` or              | or ``designs/mussel_core.json`` change   |                          |
|     |          | ``top-final`` from a clean checkout stopped at | (a content stamp). The top's layout      |                          |
|     |          | the extraction, and a changed configuration    | targets now start this sign-off run of   |                          |
|     |          | did not rerun it.                              | the parasitics check; that is stated in  |                          |
|     |          |                                                | the flow's comment.                      |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 129 | Medium   | The flow's comment and the integration notes   | The comment and the notes now say that   | review of the text       |
|     |          | said that the views are written on sign-off's  | the views are written on the extraction  |                          |
|     |          | extraction of their corner. On this kit        | that sign-off's timing reads at their    |                          |
|     |          | sign-off's three SPEF files are one extraction | corner, which on this kit is one set of  |                          |
|     |          | (one set of rules, the same digest), so the    | rules for all three. The measured cause  |                          |
|     |          | fast model has the same wires as the slow one. | of the 5.1 ps is sign-off's own          |                          |
|     |          |                                                | extraction settings, not the corners.    |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 130 | Medium   | The plan's new paragraph on the trunk cited a  | The paragraph cites the record by its    | ``make clock-entry``,    |
|     |          | run record that did not yet exist and dropped  | title and gives the trunk: 163.0 um,     | runs/21                  |
|     |          | the measured trunk figure.                     | 3.54 ohm/um, all of it on M7.            |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 131 | Medium   | Flat timing had not run on the top laid out on | Flat timing on d1a304e8: setup +74.3 ps  | ``flat-timing``, runs/21 |
|     |          | the new views and entry, whose last flat       | at SS, hold +8.4 ps at FF, skew 55.0,    |                          |
|     |          | figures (hold +4.3 ps at FF, skew 90.2 ps)     | 49.6 and 55.3 ps at SS, TT and FF. The   |                          |
|     |          | were the tightest in the design; the layout's  | -12 ps margin of the layout's            |                          |
|     |          | -12 ps pass-through minimum input delay was    | constraints stays; flat hold has 8.4 ps  |                          |
|     |          | sized on the old views.                        | over it.                                 |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 132 | Low      | The walk that removes one-load buffers ahead   | The removed cell must be a buffer whose  | rebuild of d1a304e8 byte |
|     |          | of the tree's first branch checked only the    | output net drives no port and exactly    | for byte, runs/21        |
|     |          | load's cell, not the removed cell's, did not   | one buffer, and its name must match one  |                          |
|     |          | check that the name matched one cell before    | cell before the removal (FLW 990) and    |                          |
|     |          | ``remove_buffers`` (which with no match strips | none after it (FLW 954).                 |                          |
|     |          | every buffer), and ignored a port on the       |                                          |                          |
|     |          | buffer's output net.                           |                                          |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 133 | Low      | The walk's message FLW 955 was already used by | The walk's messages are FLW 953, 954,    | review of the text       |
|     |          | the scan reorder in the same stage.            | 990 and 991; every number is used once.  |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 134 | Low      | The walk's comment named a layout hash and a   | The comment states the case without      | review of the text       |
|     |          | location that the change itself replaced.      | figures; the record gives them.          |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
| 135 | High     | ``make clock-entry`` failed on the top of      | The entry takes the place of every       | ``make clock-entry``,    |
|     |          | runs/20 (de7cec24: root in the west band, 52%  | one-load buffer ahead of the tree's      | runs/21                  |
|     |          | of the trunk on M7) and on the first top laid  | first branch (plan, Clocks, resets,      |                          |
|     |          | out on the new views (d0f3ddbd: a one-load     | modes and test), so the trunk runs from  |                          |
|     |          | BUFx12f beside the pin, trunk 11.5 um, 0% on   | the entry to the first branch at the     |                          |
|     |          | M7). ``make signoff`` does not run it, so      | crossing: 163.0 um, 100% on M7 at 3.54   |                          |
|     |          | runs/20 did not show it.                       | ohm/um. ``make release`` runs ``make     |                          |
|     |          |                                                | clock-entry``.                           |                          |
+-----+----------+------------------------------------------------+------------------------------------------+--------------------------+
