Hold buffers at their cause, and timing that agrees across the flow
===================================================================

The layouts of record 10 carried 3,075 hold buffers in the partition and
7,084 at the top. The partition's routed utilization was 50.2% against its
48% within two points. This record counts the buffers by class, finds the
cause of each class, and measures how far the flow's timing lies from
sign-off's at each stage. The RTL stays at 28cfa8d. Only assertion guards and
the bench changed since then, and the synthesized netlists are byte for byte
the same.

Counting
--------

``make hold-buffers`` (``scripts/hold_buffers.tcl``) walks each buffer that
timing repair named ``hold*`` forward and back through buffers and
inverters. A chain that ends on a scan input is a scan link. One that starts
or ends on an SRAM pin is an SRAM path, and one on a partition pin a
partition path. One that starts or ends on a port is a port path, and the
rest are functional. The script also notes the clock leaf buffer of the flop
at each end.

.. list-table:: Hold buffers of the routed layouts (buffers, um²)
   :header-rows: 1

   * - Class
     - Partition, record 10
     - Partition, row 17
     - Top, record 10
     - Top, row 20
   * - Scan links
     - 1,933 (157.1)
     - 558 (44.6)
     - 1,947 (154.2)
     - 118 (10.1)
   * - SRAM paths
     - 494 (43.4)
     - 451 (39.6)
     - 771 (65.6)
     - 396 (32.9)
   * - Partition paths
     - –
     - –
     - 1,708 (143.7)
     - 187 (15.0)
   * - Port paths
     - 586 (52.5)
     - 565 (49.3)
     - 2,360 (193.7)
     - 1,014 (83.0)
   * - Functional
     - 62 (5.6)
     - 70 (6.3)
     - 298 (23.2)
     - 585 (46.8)
   * - All
     - 3,075 (258.4)
     - 1,644 (140.1)
     - 7,084 (580.4)
     - 2,300 (187.8)
   * - Standard cells of the level
     - 4,240.0
     - 4,127.0
     - 2,684.3
     - 2,265.8

The top of row 19, whose ECO kept 5 ps, had 1,902. In record 10 the
partition's repair put 2,106 hold buffers in after the clock tree, 644 after
global routing and 325 in the ECO. At the top the counts were 3,987, 3,097
and 11.

Causes and fixes
----------------

Scan links
~~~~~~~~~~

The chains were stitched by location after global placement, before the tree
existed. Of the partition's 4,152 links, 1,693 joined two flops on one leaf
buffer; the rest crossed leaves whose skew (up to 20 ps at FF, 51 ps across
all registers by the timer) each took a buffer. A scan link has no logic:
``QN`` to ``SI``, 31 ps of clock-to-output at FF against 6 ps of hold, 8 ps of
uncertainty and the margin.

``flow/scripts/clock_tree_scan.tcl`` now reorders every chain once the tree
is built. Each chain keeps its flops and both ends, and takes its flops leaf
by leaf, each followed by the nearest flop of its own leaf, the next leaf
starting at the flop nearest to the last. The flow logs the result
(FLW-0956)::

  partition: scan links on one leaf: 1537 of 4152 before, 3361 after; links 10167 um long before, 13041 um after
  top:       scan links on one leaf: 1518 of 3608 before, 3253 after; links 9346 um long before, 9010 um after

A first version kept the old order inside each leaf, which ran up one half
of a chain's strip and down the other; it doubled the partition's scan wire
to 19.2 mm (review row 41).

SRAM paths
~~~~~~~~~~

The kit's SRAMs ask 50 ps of hold and their inputs come straight from flops.
The tree builder puts their clock pins on a macro tree of their own, which at
FF reached the partition's SRAMs at 169 ps, against 145 ps at the loop flops
that drive their write data. That tree clocks them late, not early. Three
ways to clock them earlier were built and measured at the partition, and none
is kept:

.. list-table::
   :header-rows: 1

   * - Row
     - SRAM clock pins
     - Partition hold buffers
     - Outcome
   * - 13
     - hung on the nearest leaf of the register tree after the tree was built
     - 2,493 routed (SRAM class 1,254)
     - The leaves lie 14 to 30 um from the pins, whose 25 fF each loads them,
       so the SRAMs came later still.
   * - 14
     - one BUFx12f beside each SRAM, fed from the trunk net whose arrival lay
       40 ps ahead of the registers' mean
     - 1,720 routed (SRAM class 4, functional 579)
     - 108 to 130 um of wire on a trunk net raised the registers' spread from
       14 to 25 ps at FF and their mean by 20 ps (review row 39). The
       partition's VSS drop rose from 0.32% to 0.70%, at the buffer of one
       SRAM at the core's north edge.
   * - 16
     - one BUFx12f beside the tree buffer that feeds it, so the trunk sees one
       input pin
     - 1,252 after the tree (SRAM class 495)
     - The wire from there to the SRAM, which the estimates route round the
       macro, put the SRAMs at 132 to 186 ps against a target of 112 ps.

The SRAM paths therefore keep their buffers, about 40 um² in the partition.

Global routing and the hold margins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make timing-gap`` times the routed database of each level at FF three
times: with the flow's placement estimates, with its global-route estimates
and with sign-off's SPEF, and compares them endpoint by endpoint. On the
layouts of record 10:

.. list-table::
   :header-rows: 1

   * - Level, estimate
     - Clock arrival at the registers, sign-off against estimate
     - Endpoints under 30 ps by the estimate: worst and 1% loss
   * - Partition, placement
     - -4.0 ps (-9.0 to +0.3)
     - -7.7 and -4.3 ps
   * - Partition, global route
     - -13.1 ps (-21.6 to -9.1)
     - -10.0 and -6.4 ps
   * - Top, placement
     - -8.6 ps (-24.8 to +2.5)
     - -6.7 and -3.6 ps
   * - Top, global route
     - -31.7 ps (-65.1 to +0.9)
     - -7.8 and -4.3 ps

The global-route estimates put the top's clock 32 ps late on average and up
to 65 ps, so hold repair after global routing, with the old 20 ps margin,
added 3,097 buffers on the estimates' word. On row 15, which kept that
repair, nine hold buffers sat on the top's worst setup path, ``fb_ready``
into the counter of ``u_fallback_buffer.u_queue``, and left it +11.8 ps of
setup at the ECO's end; once routed, that path had 57 ps of hold at FF. Hold
repair now runs after the tree on placement estimates, with 8 ps in the
partition and 7 ps at the top, and in the ECO stage on extracted wires with
5 ps. Global routing repairs setup, slew and load only
(``flow/scripts/global_route_pre.tcl``). The ECO stage runs a second round
when its first ends under 1 ps of hold: the nets that a round routes again
can come out longer than the repair assumed, and one top build ended its
first round at -0.48 ps on ``pt_in_data[87]``.

On the layouts of rows 17 and 18 the same comparison gave, from the placement
estimates, a worst of -9.7 ps and 1% at -4.0 ps in the partition, and -18.0
and -7.2 ps at the top. The margins leave those few endpoints to the ECO,
which repairs them on extracted wires.

Results by stage
----------------

.. list-table:: Rows 17 and 20, by stage (setup WNS at SS / hold WNS at FF, the flow's figures)
   :header-rows: 1

   * - Stage
     - Partition
     - Top
   * - After the tree, before repair
     - +174.2 / -57.6 ps
     - -3.8 / -36.9 ps
   * - After the tree's repair
     - +174.2 / +8.2 ps, 1,220 hold buffers
     - +65.7 / +7.5 ps, 1,446 hold buffers
   * - Global route
     - +150.0 / -1.5 ps
     - +70.7 / -3.5 ps
   * - Routed, extracted
     - +178.5 / +2.5 ps
     - +76.6 / -5.5 ps
   * - ECO, first round
     - +178.4 / +11.0 ps, 424 hold buffers
     - +74.6 / +6.9 ps, 790 hold buffers
   * - ECO, second round
     - –
     - +74.6 / +10.4 ps, 64 hold buffers

Timing correlation
------------------

Record 10 found that flat timing read the top's clock pins 16 to 19 ps later
than the top's own run. Measured again on its layouts, by timing both
netlists at FF once with the partitions' views and once flat, the top's 3,163
register clock pins arrive within 0.45 ps of each other in the two sessions.
What differs is the mean clock arrival, from which every port budget counts:
281.3 ps in the top's own run, where it is the mean of the top's registers,
and 266.9 ps flat, where the partitions' 16,640 registers weigh in at 264.2
ps. The partitions' registers sat 17 ps ahead of the top's, because the
tree's stage balanced them on placement estimates at the slow corner. Port
paths therefore read 14 ps less hold flat than in the top's own run, which is
what the 20 ps margin of record 10 covered.

The views were checked against the other candidates: each Liberty view is
written in a session with its corner alone, from constraints without
``set_driving_cell``, and its clock pin's 2.8 fF and insertion delay (about
154 ps at FF by its tables) put the partitions' registers at 264 ps, as flat
timing does. The ECO reads its SPEF once for each corner.

The ECO stage now measures the partitions on extracted wires and sizes the
buffers ahead of each clock pin for both corners (``eco_clock_balance.tcl``).
Balanced at FF alone (row 18), the partitions were 2.1 ps early there and
9.5 ps late at SS, and flat setup read 9.5 ps less than the top's own. Sized
for both (rows 19 and 20), they lie 2.1 to 2.3 ps early at FF and 2.1 to
2.4 ps late at SS, and flat timing reads the top's ports 3.1 ps tighter than
the top's own run at both corners (record 12)::

  [INFO FLW-0946] u_core0: registers at 258.1 ps (fast) and 432.0 ps (slow), 0 buffers added, now 253.7 and 424.7 ps against 256.0 and 422.6 ps

.. list-table:: Worst slack by source (setup at SS / hold at FF, func mode)
   :header-rows: 1

   * - Source
     - Partition, record 10
     - Partition, row 17
     - Top, record 10
     - Top, row 18
     - Top, row 20
   * - The flow's last report (ECO, extracted)
     - +182.5 / +10.7 ps
     - +178.4 / +11.0 ps
     - +35.5 / +4.9 ps
     - +77.5 / +6.5 ps
     - +74.6 / +10.4 ps
   * - Sign-off
     - +185.8 / +10.2 ps
     - +185.7 / +10.9 ps
     - +37.7 / +4.6 ps
     - +78.9 / +6.4 ps
     - +76.0 / +7.5 ps
   * - Flat timing
     - –
     - –
     - +38.2 / +4.66 ps
     - +69.5 / +6.4 ps
     - +72.9 / +4.4 ps

The clean-checkout sign-off of row 19 then failed the top's hold by 0.18 ps
at FF, on ``pt_in_data[151]`` into ``u_pass_through.stage_data[151]``::

  fail hold/func/FF: -0.000179 ns (at least 0), pt_in_data[151] to u_pass_through.stage_data[151]$_DFF_P_/D; 1 of 8520 endpoints miss, by 0.000179 ns in all

The ECO's one round had ended at +3.85 ps, under its 5 ps margin, once the
nets were routed again, and sign-off's extraction read the top's clock 6.2 ps
later on average (up to 15.9 ps) than the flow's did. Endpoint by endpoint,
of the 157 endpoints within 15 ps of hold by the flow's extraction, the
pass-through inputs lost most: ``stage_data[24]`` 4.5 ps, ``[109]`` 4.4 ps,
``[151]`` 3.2 ps. The ECO now keeps 10 ps of hold at the top
(``ECO_HOLD_MARGIN``; 5 ps in the partition, whose extraction agreed within
0.2 ps), and runs up to three rounds while the rerouted wires leave hold more
than 1 ps short of that margin (row 20).

At the worst endpoint the flow's hold lies within 0.5 ps of sign-off's at both
levels, but not endpoint by endpoint at the top, as above. Its setup
at the partition reads 7.3 ps worse than sign-off's: timed in one session
with the same netlist and constraints, the flow's extraction gives +177.5 ps
and sign-off's +185.7 ps, because the router's extractor puts 8% more
capacitance on the partition's nets in all (median 14% a net). Extracting
with ``-cc_model 1`` brought setup to +184.8 ps, but at the top it moved hold
from 0.9 ps to 5.0 ps off sign-off's, so the extraction is
left as it is and the partition's setup gap, on the safe side, stays.

Utilization
-----------

The partition's routed standard cells fell from 4,240.0 to 4,127.0 um², and
its utilization from 50.2% to 49.4% (``make outline-check``: cells, 52.3 um²
of taps and 3,531.3 um² of SRAMs in a core of 15,599.6 um²), within 48% and
two points. The ``outline-check`` row of ``signoff/pending`` is closed.

Mutants and assertions
----------------------

The four survivors of record 10 each got a better test (``tb/README.rst``,
Limits). ``backpressure`` now bounds when the input resumes after a drain
without copy, which catches ``ret_copy_q`` stuck at 1 (partition 105), and
``reset_core`` bounds the first transfer after a core reset, which catches
the early release of the register block's side (top 20). The loop pipeline's
clock gate must be off while a finished frame waits for its grant; monitors
on that enable run in ``make bench`` and ``make gating-fault``, which plants
``decoding`` taken as ``active`` (partition 102) in a copy of the RTL and
must see it fail. Sign-off's bench may not bind into the design, so sign-off
still counts 102 as a survivor. ``make mutant-equiv`` proves top 12
(``checked_iteration`` bit 1 inverted) equivalent at every port of its
module from a reset, and proves a control patch that inverts only the loaded
bit not equivalent.

.. list-table:: Sign-off ``mutants``
   :header-rows: 1

   * - Level
     - Record 10: all / control, survivors
     - Rows 17 and 18: all / control, survivors
   * - Partition
     - 100% / 90%: 102, 105
     - 100% / 95%: 102 (caught by ``make gating-fault``)
   * - Top
     - 93.3% / 100%: 12, 20
     - 96.7% / 100%: 12 (equivalent, ``make mutant-equiv``)

The core's three hand-over assertions fired at the first clock edge of a
simulation that holds ``rst_n`` low from time 0 without an edge, when the
registers start at 1 or at random: the top's reset synchronizer clears only
at that edge, so the core saw both resets high there. Each property is now
judged from the edge after its attempt starts (``|=>``), which changes the
guard and not the design. All twelve runs pass from all ones and from two
random starts, a planted violation still fires the assertion, and
``reset_core`` runs from all ones in every sign-off bench.
