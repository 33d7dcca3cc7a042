Integration
===========

``mussel_top`` is a hardened block in ASAP7 that decodes four frames at a
time in four copies of the ``mussel_core`` partition. It has one supply, two
clocks (``clk`` and ``hclk``) and a scan mode. Its outline is 269.676 x
323.73 um, and it takes the chip's supply from bumps over its whole area. Its
behaviour at the ports and registers is specified in :doc:`interface`, and its
floorplan and budgets are derived in :doc:`plan`.

The figures below come from the sign-off of commit 044c3ea (release 1.2) from
a clean checkout, recorded as run 22 in ``runs/``, unless another source is
named. Every power and drop figure, and every timing figure of a path to or
from an SRAM, rests on the SRAM abstracts and is an estimate (see `SRAMs`_).

Bumps and top straps
--------------------

The bumps stand on a 50 um array centred on the outline, 5 columns by 6 rows,
and the block's supply pins assume a 16 um square pad at each site. Column *i*
(0 to 4, from the west) lies at x = 34.838 + 50 *i* um and row *j* (0 to 5,
from the south) at y = 36.865 + 50 *j* um. The site carries VDD where *i* +
*j* is even and VSS where it is odd, 15 sites for each rail.

.. list-table::
   :header-rows: 1

   * - y (um)
     - x = 34.838
     - 84.838
     - 134.838
     - 184.838
     - 234.838
   * - 286.865
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 236.865
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 186.865
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 136.865
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 86.865
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 36.865
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD

M8 and M9 carry the top's mesh and nothing else. Each bump column has a VDD
strap 1.25 um west of it and a VSS strap 1.25 um east of it, so a pad covers
three whole M9 straps of its own net whichever rail it carries. The M8 VDD
straps lie on the horizontal centre lines of the partitions (y = 81.945 and
241.945 um). The positions below are strap centre lines in the top's frame,
from ``flow/scripts/top_pdn.tcl`` as routed.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Net
     - Width
     - Pitch of one net
     - Centre lines
     - Extent
   * - M9
     - North to south
     - VDD
     - 1.44 um
     - 5 um
     - x = 3.588 + 5 *k* um, 54 straps
     - y = 0.945 to 322.945 um
   * - M9
     - North to south
     - VSS
     - 1.44 um
     - 5 um
     - x = 6.088 + 5 *k* um, 53 straps
     - y = 5.945 to 317.945 um
   * - M8
     - East to west
     - VDD
     - 2.0 um
     - 10 um
     - y = 1.945 + 10 *k* um, 33 straps
     - x = 2.868 to 269.308 um
   * - M8
     - East to west
     - VSS
     - 2.0 um
     - 10 um
     - y = 6.945 + 10 *k* um, 32 straps
     - x = 1.35 to 266.808 um

Neighbouring M9 straps stand 1.06 um apart and neighbouring M8 straps 3.0 um
apart. M8 and M9 of one net meet in a via array at every crossing. Below M8,
the top's own rows have M1 and M2 rails and 0.216 um M5 straps every 5.4 um of
each net (VDD at x = 4.158 + 5.4 *k* um, VSS at x = 1.458 + 5.4 *k* um) in the
bands and channels, joined to M8 by stacked vias.

Supply pins
-----------

.. list-table::
   :header-rows: 1

   * - Level
     - Pin
     - Layer
     - Shapes
     - Place
   * - ``mussel_top``
     - VDD
     - M9
     - 45, each 1.44 x 16 um
     - The three VDD straps under each VDD site
   * - ``mussel_top``
     - VSS
     - M9
     - 45, each 1.44 x 16 um
     - The three VSS straps under each VSS site
   * - ``mussel_core``
     - VDD
     - M5
     - 285 pads, each 0.216 x 1.6 um
     - x = 4.32 + 5.4 *i* um (*i* = 0 to 18), y = 4.115 + 10 *j* um
       (*j* = 0 to 14)
   * - ``mussel_core``
     - VSS
     - M5
     - 260 pads, each 0.216 x 1.6 um
     - x = 1.62 + 5.4 *i* um (*i* = 0 to 19), y = 9.115 + 10 *j* um
       (*j* = 0 to 13), but the straps at x = 17.82 and 88.02 um, beside the
       SRAM columns, have pads only below y = 40 um

Partition coordinates are pad centres in the partition's own frame (R0), from
its LEF (``build/mussel_core/views/mussel_core.lef``). The top's pins are in
``build/handoff/mussel_top/mussel_top.lef``.

The partition's pads lie where the top's M8 straps cross its M5 straps. Its
VDD straps are symmetric about its vertical centre line (x = 52.92 um) and its
VDD pad rows about its horizontal one, so every pad lies under an M8 strap of
its net in every orientation (R0, MY, MX and R180). Each pad is joined to the M8 strap
above it by two stacks of cuts from M5 to M8, three columns by eight rows
each, 702 nm apart, with 600 nm pads on M6 and M7. The partition's LEF obstructs
M1 to M5 over its whole outline, and the top's LEF M1 to M9, so the chip
reaches the block's supply only at the M9 pins under the bumps.

Sign-off's IR analysis of the top feeds each rail at its 45 M9 pin shapes,
and that of the partition at its M5 pads. A chip whose bumps fall elsewhere
over the block must repeat the top's analysis.

Ports and layers
----------------

Every signal pin of the top is on the layer and edge below. The LEF gives each
pin's place.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Span along the edge
   * - West
     - M6
     - ``ch_`` (132 pins)
     - y = 118.5 to 163.7 um
   * - East
     - M6
     - ``dec_`` (81), ``fb_`` (139)
     - y = 102.0 to 214.1 um
   * - North
     - M7
     - ``ahb_`` (93), ``hclk``, ``hresetn``, ``rst_n``, ``pt_in_`` (257),
       ``clk``
     - x = 1.0 to 144.0 um
   * - South
     - M7
     - ``pt_out_`` (257), ``scan_`` (81)
     - x = 1.0 to 201.0 um

Signals use M1 to M7 and the supply mesh M8 and M9 over the whole outline, so
no chip wiring crosses the block. The pass-through bus runs on ``clk``, so its
source and its sink must be in the ``clk`` domain. Its latency is exactly two
cycles and it has no ready.

The partition's 341 signal, clock and scan pins are all on its south edge on
M5, in the order given in :doc:`plan`, Floorplan.

Port budgets
------------

The external delays count from the mean clock arrival at the level's own
registers, at every corner. Every input is driven by a ``BUFx4_ASAP7_75t_L``
and every output loaded with 10 fF. The delays are the same in ``shift`` as in
``func`` but for the scan ports, and the minimum delay of every port is 0. The
derivation of each budget is given in :doc:`plan`, Timing budgets.

.. list-table:: ``mussel_top`` (``constraints/mussel_top.sdc``)
   :header-rows: 1

   * - Interface
     - Ports
     - Direction
     - Clock
     - Maximum in ``func``
     - Maximum in ``shift``
   * - Channel input
     - ``ch_valid``, ``ch_data``, ``ch_first``, ``ch_last``
     - in
     - ``clk``
     - 423 ps
     - 423 ps
   * - Channel input
     - ``ch_ready``
     - out
     - ``clk``
     - 423 ps
     - 423 ps
   * - Decoded output
     - ``dec_valid``, ``dec_data``, ``dec_last``, ``dec_status``
     - out
     - ``clk``
     - 376 ps
     - 376 ps
   * - Decoded output
     - ``dec_ready``
     - in
     - ``clk``
     - 376 ps
     - 376 ps
   * - Fallback output
     - ``fb_valid``, ``fb_data``, ``fb_last``, ``fb_status``
     - out
     - ``clk``
     - 470 ps
     - 470 ps
   * - Fallback output
     - ``fb_ready``
     - in
     - ``clk``
     - 470 ps
     - 470 ps
   * - Pass-through
     - ``pt_in_valid``, ``pt_in_data``
     - in
     - ``clk``
     - 517 ps
     - 517 ps
   * - Pass-through
     - ``pt_out_valid``, ``pt_out_data``
     - out
     - ``clk``
     - 517 ps
     - 517 ps
   * - AHB-Lite
     - ``ahb_`` inputs, ``hresetn``
     - in
     - ``hclk``
     - 1,250 ps
     - 1,250 ps
   * - AHB-Lite
     - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
     - out
     - ``hclk``
     - 1,250 ps
     - 1,250 ps
   * - Scan
     - ``scan_in[38:0]``
     - in
     - ``clk``
     - 100 ps
     - 4,000 ps
   * - Scan
     - ``scan_out[38:0]``
     - out
     - ``clk``
     - 100 ps
     - 4,000 ps
   * - Scan
     - ``scan_in[39]``
     - in
     - ``hclk``
     - 1,250 ps
     - 4,000 ps
   * - Scan
     - ``scan_out[39]``
     - out
     - ``hclk``
     - 1,250 ps
     - 4,000 ps
   * - Scan
     - ``scan_en``
     - in
     - ``clk`` and ``hclk``
     - Held at 0
     - 4,000 ps
   * - Core reset
     - ``rst_n``
     - in
     - none
     - 941 ps from the pin
     - 10 ns from the pin

.. list-table:: ``mussel_core`` (``constraints/mussel_core.sdc``)
   :header-rows: 1

   * - Interface
     - Ports
     - Direction
     - Clock
     - Maximum in ``func``
     - Maximum in ``shift``
   * - Frame input
     - ``in_valid``, ``in_first``, ``in_data``, ``in_sequence``,
       ``in_framing``, ``in_abort``, ``cfg_``
     - in
     - ``clk``
     - 507 ps
     - 507 ps
   * - Frame input
     - ``in_free``
     - out
     - ``clk``
     - 507 ps
     - 507 ps
   * - Return
     - ``ret_grant``, ``ret_copy``
     - in
     - ``clk``
     - 507 ps
     - 507 ps
   * - Return
     - ``ret_request``, ``ret_valid``, ``ret_kind``, ``ret_data``, ``sts_``
     - out
     - ``clk``
     - 507 ps
     - 507 ps
   * - Reset
     - ``rst_n``
     - in
     - ``clk``
     - 507 ps
     - 507 ps
   * - Scan
     - ``scan_in``
     - in
     - ``clk``
     - 507 ps
     - 6,000 ps
   * - Scan
     - ``scan_out``
     - out
     - ``clk``
     - 507 ps
     - 6,000 ps
   * - Scan
     - ``scan_en``
     - in
     - ``clk``
     - Held at 0
     - 6,000 ps

``rst_n`` of the top is asserted asynchronously and reaches only the reset
synchronizers, so it is bounded to one ``clk`` period without regard to clock
latency and has no hold check. Crossings between ``clk`` and ``hclk`` are
bounded to one period of the capturing clock.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - To provide
   * - ``clk``
     - 1.0625 GHz (941 ps) in ``func``, 100 MHz in ``shift``.
   * - ``hclk``
     - 400 MHz (2.5 ns) in ``func``, asynchronous to ``clk``. 100 MHz in
       ``shift``.

Either clock may stop while both resets are high. The block holds its state
and carries on when the clock runs again. While either is stopped, the
configuration transfer, ``commit_pending`` and the counter values that reads
return do not advance.

At the top, ``clk`` enters through ``clk_entry`` (``BUFx12f_ASAP7_75t_L``) in
the top row beside the pin, so the pin loads the chip's driver with one cell
input. The entry buffer drives the trunk ``clk_trunk``, 163 um of M7 at 0.16 um
width down the vertical channel, to the tree's root buffer ``clk_root``
(``BUFx10_ASAP7_75t_L``) at the centre crossing, where the tree first branches.
By the flow's extraction the trunk has 3.54 ohm/um, 578 ohm and 31.85 fF in
all (``make clock-entry``, run 22). The trunk is dont_touch in the layout
database, which the netlist does not carry, so ``clk_entry``, ``clk_trunk``
and ``clk_root`` must be kept as they are in any chip-level repair. ``hclk``
enters the same way through ``hclk_entry`` (``BUFx12f_ASAP7_75t_L``) in the
top row beside its pin, which drives the ``hclk`` tree. Its pin net is 0.7 um
long.

Each level has its own clock trees, and the chip's registers on port paths are
balanced to the level's insertion delay. The table gives the mean clock arrival
at the level's registers from its clock pin, as sign-off measures it on its own
extraction with the constraints' derates and a ``BUFx4_ASAP7_75t_L`` driving
the pin. Beside it stands the range of the clock tree path in the Liberty views
for a rising clock with a 20 ps input slew. Both levels' views are written
on the extraction that sign-off's timing reads at their corner.

.. list-table::
   :header-rows: 1

   * - Level, clock
     - Corner
     - Mean arrival (``runs/`` 22)
     - Liberty, minimum to maximum
   * - ``mussel_core``, ``clk``
     - SS
     - 247.7 ps
     - 226.1 to 264.6 ps
   * - ``mussel_core``, ``clk``
     - TT
     - 185.2 ps
     - 170.7 to 199.7 ps
   * - ``mussel_core``, ``clk``
     - FF
     - 149.6 ps
     - 138.4 to 163.0 ps
   * - ``mussel_top``, ``clk``
     - SS
     - 449.0 ps
     - 414.6 to 483.2 ps
   * - ``mussel_top``, ``clk``
     - TT
     - 336.7 ps
     - 304.9 to 371.2 ps
   * - ``mussel_top``, ``clk``
     - FF
     - 272.6 ps
     - 239.3 to 309.9 ps
   * - ``mussel_top``, ``hclk``
     - SS
     - 140.5 ps
     - 124.0 to 151.7 ps
   * - ``mussel_top``, ``hclk``
     - TT
     - 102.3 ps
     - 91.4 to 117.9 ps
   * - ``mussel_top``, ``hclk``
     - FF
     - 80.8 ps
     - 72.8 to 97.6 ps

The Liberty views are ``build/mussel_core/views/mussel_core_*.lib`` and
``build/handoff/mussel_top/mussel_top_*.lib``.

Timed flat across the hierarchy (``scripts/flat_timing.tcl``, run 22), all
19,864 ``clk`` registers of the block were clocked between 455.1 and 510.1 ps
after ``clk`` at the slow corner, 330.7 and 380.3 ps at the typical corner and
258.3 and 313.5 ps at the fast corner. That is a skew of 55.0, 49.6 and 55.3
ps against the 100 ps allowed across the hierarchy. The flat setup slack is
+74.3 ps at the slow corner and the flat hold slack +8.4 ps at the fast
corner.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Returns to its reset value
     - Carries on
   * - ``rst_n`` alone
     - The core domain. Frames in the cores, the reorder and the fallback
       buffer are lost, the sequence
       number and the counters return to 0, and ``ch_ready``, ``dec_valid``
       and ``fb_valid`` go low. The core-domain configuration is marked
       invalid, and the register-block side of the configuration handshake
       and its copies of the counters are reset too.
     - The register block (staged and live configuration, ``STATUS``) and the
       pass-through bus.
   * - ``hresetn`` alone
     - The register block, staged and live configuration included.
       ``commit_pending`` is set.
     - Decoding, both outputs, the pass-through bus, the handshake and the
       counters. A
       transfer in flight completes with the data loaded before the reset,
       and the next one carries the reset configuration.

Both clocks must run while a reset is asserted, because every register with a
reset but the synchronizers resets synchronously. ``rst_n`` is active low,
may be asserted in any phase of ``clk`` and must be held low for at least 16
``clk`` cycles. ``hresetn`` is active low, synchronous to ``hclk`` and needs
one ``hclk`` cycle, as in AHB-Lite. Either reset may be applied alone and in
any order with the other. After ``rst_n`` rises, ``ch_ready`` stays low until
a configuration transfer that started after the release has completed, at the
earliest three ``clk`` edges after the fifth ``hclk`` edge that follows the
release, so ``hclk`` must run for the block to take frames. A word offered on
``ch_`` meanwhile waits. Both resets are held high during scan shift.

``rst_n`` is released through four two-stage synchronizers. Their eight flops
and the partitions' spare flops are the only ones off the scan chains.

.. list-table::
   :header-rows: 1

   * - Instance
     - Clock
     - Releases
   * - ``u_reset_sync``
     - ``clk``
     - The core domain and the partitions' ``rst_n``
   * - ``u_link_reset_sync``
     - ``hclk``
     - The register-block side of the handshake
   * - ``u_distributor.u_port_reset``
     - ``clk``
     - ``ch_ready``, in the west band
   * - ``u_reorder.u_port_reset``
     - ``clk``
     - ``dec_valid`` and ``fb_valid``, in the east band

Each partition registers its ``rst_n`` once more and leaves reset one cycle
after its pin rises. The register block's copies of the four counters take
``u_link_reset_sync``'s output through two more flops on ``hclk``, so their
reset starts two ``hclk`` edges after ``rst_n`` falls, on an edge. The
pass-through stages, the register block's transfer register and the counter
snapshot have no reset.

Scan
----

The top's scan ports are ``scan_en``, ``scan_in[39:0]`` and
``scan_out[39:0]`` on the south edge, and each partition has ``scan_en``,
``scan_in[7:0]`` and ``scan_out[7:0]`` on its pin edge. Both clocks shift at
100 MHz with ``scan_en`` high, which also opens every clock gate, and
``scan_en`` is low in functional operation. No chain mixes clocks. The lengths
below were counted in the routed netlists by ``scripts/check_scan.py trace``.
A chain marked inverted delivers the complement of the bit shifted in.

.. list-table::
   :header-rows: 1

   * - Scan bits
     - Level
     - Clock
     - Flops a chain
     - Inverted
   * - 8 *k* to 8 *k* + 7
     - ``u_core``\ *k* (partition bits 0 to 7)
     - ``clk``
     - 520 each
     - None
   * - 32, 35
     - Top
     - ``clk``
     - 459 each
     - Both
   * - 33, 34, 36, 37, 38
     - Top
     - ``clk``
     - 460 each
     - None
   * - 39
     - Top
     - ``hclk``
     - 465
     - Yes

A partition holds 4,160 scan flops on 8 chains, every flop it has but its 17
spare flops. The top holds 20,323 on 40 chains, 3,683 of them its own. The
shift mode's timing in sign-off is given below.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup slack in ``shift`` (SS, TT, FF)
     - Hold slack in ``shift`` (SS, TT, FF)
   * - ``mussel_core``
     - +2,343.1, +2,824.0, +3,066.3 ps
     - +14.3, +14.9, +10.4 ps
   * - ``mussel_top``
     - +3,672.8, +4,331.1, +4,669.4 ps
     - +24.4, +16.2, +8.3 ps

The shift through every chain of each routed level was simulated by
``make signoff`` in run 22 and passed, 1,056 shift cycles at each level.

Power virus
-----------

The power virus is the testbench's ``workload`` run, with case set ``virus``.
It sends 24 frames of uniformly random signs and reliability bits from a fixed
seed. No decoder corrects such frames, so every one fails at the iteration
limit. Every threshold is raised to +2, because at the reset thresholds random
frames settle within the first iteration. The fallback is
off, ``ch_valid`` and ``dec_ready`` are held high and ``pt_in_data`` is
inverted every cycle, so all four cores decode back to back. The ``workload4``
run sends the same frames at a limit of 4, where both streaming ports run near
full rate. Power and activity are taken over the steady state of the last 16
frames, between two ``dec_last`` times that the bench prints.

.. list-table:: Workload runs (testbench logs of ``runs/`` 22)
   :header-rows: 1

   * - Figure
     - ``workload``
     - ``workload4``
   * - Configuration
     - Limit 8, fallback off, thresholds +2, seed 0x1D0C_5EED
     - Limit 4, otherwise the same
   * - Frames failed
     - 24 of 24
     - 24 of 24
   * - Flip rate
     - 38.79% of lane visits
     - 31.81% of lane visits
   * - Frame time of a core
     - 1,191.0 cycles
     - 600.0 cycles
   * - Input and output busy, from the frame time
     - 48% and 43%
     - 96% and 85%
   * - Throughput
     - 29,238 Mb/s
     - 58,038 Mb/s
   * - Window
     - 3,110 to 7,592 ns (4,764 ``clk`` cycles)
     - 1,996 to 4,255 ns (2,400 ``clk`` cycles)

The activity of every pin with a net was annotated at both levels in both
runs.

Power
-----

Sign-off computes the power at the typical corner with the workload's
activity. Every figure is an estimate, because each SRAM counts its
specification's full-rate power (4 mW for ``fakeram_256x128``, 3 mW for
``fakeram_256x64``, 2.5 mW for ``ram_1r1w_128x64``) whatever its access rate.

.. list-table:: Power in mW (``runs/`` 22, estimates)
   :header-rows: 1

   * - Group
     - Partition, ``workload``
     - Partition, ``workload4``
     - Top, ``workload``
     - Top, ``workload4``
   * - Clock
     - 1.84
     - 1.70
     - 1.31
     - 1.41
   * - Sequential
     - 4.25
     - 3.77
     - 3.27
     - 3.81
   * - Combinational
     - 5.13
     - 4.88
     - 8.17
     - 9.48
   * - Macro
     - 13.36
     - 13.30
     - 111.40
     - 111.47
   * - Total
     - 24.58
     - 23.65
     - 124.15
     - 126.16
   * - Internal
     - 6.04
     - 5.46
     - 5.71
     - 6.56
   * - Switching
     - 5.50
     - 5.15
     - 7.11
     - 8.26
   * - Leakage
     - 0.036
     - 0.037
     - 0.026
     - 0.026

Clock, sequential, combinational and macro add up to the total. The macro
group holds the level's SRAMs (13 mW at each level) and the switching of the
nets they drive. At the top it also holds the four partitions, each counted at
24.58 mW, the power of the partition's own ``workload`` run, in both of the
top's runs. The top's own cells therefore take 12.75 mW at a limit of 8 and
14.69 mW at a limit of 4. Internal, switching and leakage split the power of
the level's own cells and of the nets that its SRAMs drive (0.36 and 0.30 mW in
the partition, 0.09 and 0.15 mW at the top).

IR drop
-------

The specification's 3% of static drop per rail, at 1.25 times the power of the
power virus, is shared out as 0.8% for each partition instance and 1.6% for
the top at the power itself. The two levels' drops add. Sign-off measures each
level at the typical corner's 0.7 V, and the higher of the two workloads is
held to the limit.

.. list-table:: Static drop (``runs/`` 22, estimates)
   :header-rows: 1

   * - Run
     - Power
     - Partition (VDD / VSS)
     - Top (VDD / VSS)
     - Both at 1.25 times the power
   * - ``workload``
     - 24.58 mW a partition, 124.15 mW in all
     - 0.213% / 0.337%
     - 1.086% / 1.099%
     - 1.62% / 1.79%
   * - ``workload4``
     - 23.65 mW a partition, 126.16 mW in all
     - 0.213% / 0.319%
     - 1.089% / 1.103%
     - 1.63% / 1.78%

The worst place of each rail, from ``make ir-hotspots`` on the sign-off
outputs of ``runs/`` 22, is an M1 rail under a cell, because the analysis
reports the rails at the cells' supply pins. Partition coordinates are in its
own frame.

.. list-table::
   :header-rows: 1

   * - Level, run
     - Rail
     - Worst drop
     - Place
   * - Partition, ``workload``
     - VDD
     - 1.49 mV
     - (23.2, 147.4) um, north edge beside the west SRAM column
   * - Partition, ``workload``
     - VSS
     - 2.36 mV
     - (83.4, 146.6) um, north edge beside the east SRAM column
   * - Partition, ``workload4``
     - VDD
     - 1.49 mV
     - (23.2, 147.4) um, as above
   * - Partition, ``workload4``
     - VSS
     - 2.23 mV
     - (83.4, 146.6) um, as above
   * - Top, ``workload``
     - VDD
     - 7.60 mV
     - (131.6, 97.7) um, in the vertical channel between the south
       partitions, at a repair buffer of the pass-through bus
   * - Top, ``workload``
     - VSS
     - 7.69 mV
     - (133.5, 0.8) um, south edge at the mouth of the vertical channel,
       beside the pass-through's output buffers
   * - Top, ``workload4``
     - VDD
     - 7.62 mV
     - (131.6, 97.7) um, as above
   * - Top, ``workload4``
     - VSS
     - 7.72 mV
     - (133.5, 0.8) um, as above

The top's worst drops are in its own rows, not at the partitions. In the top's
analysis the node of each partition sees 1.11 to 1.34 mV on VDD and 1.41 to
1.66 mV on VSS over both runs, and those of the top's SRAMs 4.3 to 6.5 mV.
Adding each level's worst figure, as the first table does, is therefore
conservative.

SRAMs
-----

The chip must supply 20 memories of three kinds, with the footprint, pins and
timing below. The block's GDS has empty cells in their place.

.. list-table::
   :header-rows: 1

   * - Macro
     - Footprint
     - Source of the abstract
     - Instances
     - Place (lower left, orientation)
   * - ``fakeram_256x128``
     - 16.72 x 84.0 um
     - The kit's (``$FLOW_HOME/platforms/asap7``)
     - ``g_channel[0].u_ram.u_ram`` and ``g_channel[1].u_ram.u_ram`` in each
       partition
     - (0.108, 41.808) MY and (89.012, 41.808) R0
   * - ``fakeram_256x128``
     - 16.72 x 84.0 um
     - The kit's
     - ``u_fallback_buffer.u_channel.u_ram`` in the top
     - (252.848, 204.672) R0
   * - ``fakeram_256x64``
     - 16.72 x 42.0 um
     - The kit's
     - ``u_reorder.g_bank[0].u_bank.u_ram``,
       ``u_reorder.g_bank[1].u_bank.u_ram`` and
       ``u_fallback_buffer.u_decisions.u_ram`` in the top
     - (252.848, 162.192), (252.848, 119.712) and (252.848, 77.232), all R0
   * - ``ram_1r1w_128x64``
     - 16.72 x 21.6 um
     - The project's (``macros/``), the outline and timing of the kit's
       ``fakeram7_128x64``
     - ``g_decision[0].u_ram.u_ram`` and ``g_decision[1].u_ram.u_ram`` in
       each partition
     - (0.108, 126.336) MY and (89.012, 126.336) R0

Each partition thus holds two ``fakeram_256x128`` and two
``ram_1r1w_128x64``, and the top one ``fakeram_256x128`` and three
``fakeram_256x64``. Partition places are in the partition's frame. Every pin
is a 24 nm square on M4 at the macro's west edge in R0 (its inner edge as
placed), and the macros obstruct M1 to M4 only.

.. list-table::
   :header-rows: 1

   * - Macro
     - Pins
     - Direction
     - Width
     - Along the edge, from the south
   * - ``fakeram_256x128``
     - ``rd_out``
     - out
     - 128
     - 0.048 to 36.648 um, 0.288 um pitch
   * - ``fakeram_256x128``
     - ``wd_in``
     - in
     - 128
     - 39.216 to 75.816 um
   * - ``fakeram_256x128``
     - ``addr_in``, ``we_in``, ``ce_in``, ``clk``
     - in
     - 8, 1, 1, 1
     - 78.384 to 83.592 um
   * - ``fakeram_256x64``
     - ``rd_out``
     - out
     - 64
     - 0.048 to 18.216 um, 0.288 um pitch
   * - ``fakeram_256x64``
     - ``wd_in``
     - in
     - 64
     - 19.104 to 37.272 um
   * - ``fakeram_256x64``
     - ``addr_in``, ``we_in``, ``ce_in``, ``clk``
     - in
     - 8, 1, 1, 1
     - 38.160 to 41.688 um
   * - ``ram_1r1w_128x64``
     - ``dout1`` (read port)
     - out
     - 64
     - 0.048 to 9.144 um, 0.144 um pitch
   * - ``ram_1r1w_128x64``
     - ``din0`` (write port)
     - in
     - 64
     - 9.408 to 18.504 um
   * - ``ram_1r1w_128x64``
     - ``addr1``, ``addr0``, ``csb1``, ``csb0``, ``clk1``, ``clk0``
     - in
     - 7, 7, 1, 1, 1, 1
     - 18.768 to 21.384 um
   * - All
     - VDD, VSS
     - inout
     - M4 stripes
     - 0.096 um tall across the width, every 0.768 um, VSS from y = 0 and
       VDD from y = 0.384 um

Both clocks of ``ram_1r1w_128x64`` are tied to ``clk``, and its selects are
active low. Each Liberty view is for the typical corner alone (0.7 V, 25 C),
and sign-off uses it at every corner. The constraints derate the SRAMs' cell
delays by 10% each way, which the timer applies to the access time and not to
the setup and hold checks.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Liberty view
     - As timed
   * - Clock to read data
     - 218 ps
     - 196 ps early, 240 ps late
   * - Setup of every input
     - 50 ps
     - 50 ps
   * - Hold of every input
     - 50 ps
     - 50 ps
   * - Minimum clock period
     - 157 ps
     - 157 ps
   * - Input capacitance
     - 5 fF, 25 fF on a clock pin
     - As the view
   * - Largest load on read data
     - 500 fF
     - As the view

The design registers every read output before use. The simulation models in
``macros/`` return read data one cycle after a read, unknown data after a
write or a cycle without a select, and unknown data for a ``ram_1r1w_128x64``
read of the word written in the same cycle.

Every figure that rests on these abstracts is an estimate: all power and drop
figures, and the timing of every path into or out of an SRAM, including the
hold buffers on the SRAM inputs.

Output order
------------

Frames leave ``dec_`` in input order, and failed frames leave ``fb_`` in input
order too, each with its sequence number in ``fb_status``. A receiver may hold
``fb_ready`` low until it has seen the frame's status on ``dec_``. It must not
hold ``dec_ready`` low while it waits for ``fb_``, or the two ports can wait
for each other. The rule and its reason are given in :doc:`interface`,
Fallback output.

Configuration
-------------

The reset configuration decodes without any register access. To change it:

1. Write ``CTRL``, ``SEED``, ``THRESH0`` and ``THRESH1`` as needed. The writes
   are staged and do nothing yet.
2. Write 1 to bit 0 of ``COMMIT``. All staged values become live together.
3. Poll ``STATUS.commit_pending`` until it reads 0. A read right after the
   ``COMMIT`` write already returns 1.

Every frame whose word 0 is transferred on ``ch_`` after that read decodes with
the new configuration. A fabric reset returns the registers to their reset
values and sets ``commit_pending`` until the reset configuration has reached
the cores, so software repeats the sequence after one. A core reset alone keeps
the live configuration, which reaches the cores before ``ch_ready`` rises.

Views and sign-off agreement
----------------------------

``make view-check`` (``scripts/views.mk``) holds the hand-off views to the
routed layouts and to sign-off. Each Liberty view is read back in a
one-instance wrapper with its level's ``func`` constraints, drivers and loads,
and its port slacks are compared with the same ports timed on sign-off's
database and extraction. Both sides count the port delays from sign-off's
reference register, and the sign-off side must give sign-off's worst setup and
hold within 0.5 ps. The check compares the worst slack of each port group
against a tolerance of 5 ps. It also compares every LEF pin with the routed
GDS (layer, place and label), the LEF outline with the GDS, and the LEF
obstructions with every other GDS shape, and it confirms that the partition's
hand-off views are the files that the top's sign-off reads.

In run 22 every part passed at both levels. The top's ``clk`` and ``hclk``
pins each load their driver with an entry buffer's input alone (2.36 and 2.34
fF in the slow view), and the trunk's resistance lies inside the model's arcs,
so the top's views agree with sign-off as the partition's do. No extra
uncertainty is needed on the top's ports.

.. list-table:: Largest difference of a port group's worst slack, model minus sign-off (ps)
   :header-rows: 1

   * - Level
     - SS
     - TT
     - FF
   * - ``mussel_core``
     - 2.1
     - 2.0
     - 1.5
   * - ``mussel_top``
     - 3.5
     - 3.4
     - 2.1

Single ports lie up to 2.5 ps apart in the partition (setup of ``scan_in[0]``
at SS) and 8.7 ps at the top (setup of ``pt_in_data[14]`` at SS). Neither sets
its group's worst setup slack.

``rst_n`` is bounded by ``set_max_delay -ignore_clock_latency`` in the
constraints, which no Liberty arc can carry. The chip must apply the same
bound of one ``clk`` period from the pin to the synchronizers.

Spare cells and metal-only changes
----------------------------------

Both levels carry spare cells for late fixes in metal and vias alone. They
stand in groups on one row, named ``spare_NN_TYPE_K`` (group *NN*, cell type,
*K*-th of its type in the group), placed before global placement, FIRM and
dont_touch. Every input of a group is tied to the group's ``TIELOx1``
(net ``spare_NN_TIELOx1_1_net``), every output is open, and no spare is on a
scan chain. Every point of every row lies within 30 um of a group's centre,
except within 12 um of the top's centre crossing, which holds no group.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Cells of a group
   * - ``mussel_core`` (each copy)
     - 17
     - ``TIELOx1``, ``TIEHIx1``, 2 ``INVx2``, 2 ``NAND2x1``, 2 ``NOR2x1``,
       ``AND2x2``, ``OR2x2``, ``AOI21x1``, ``OAI21x1``, ``XOR2x1``,
       ``BUFx2``, ``SDFHx1`` (15)
   * - ``mussel_top``
     - 48
     - the same without ``SDFHx1`` (14)

The groups' places are in the hand-off DEF and netlist. The partition's
spares can be used only in a new layout of the partition, whose GDS, LEF and
Liberty the top then takes again.

A metal-only change at the top follows the pattern of the ECO first made for
release 1.2 (``make top-eco`` at commit 1584864, see :doc:`plan`, Metal-only
changes), whose change is now in the RTL. The RTL and bench changes stand as
patches in ``eco/``. ``flow/scripts/eco_spares.tcl`` finds
the changed flops and the port signals by query on the routed base database,
takes the spares nearest the flops, reconnects their inputs from the tie net
to the logic, gives the flops their new D nets (at the input of a hold buffer
in line with the D pin where the D net itself runs above M5), takes a port
signal that runs above M5 after one of its hold buffers, and removes the
wires of every net whose pins changed. It stops if a net that it must reroute
runs above M5 (``METAL_ECO_TOP_LAYER``), since that layer would change.
``flow/scripts/eco_route.tcl`` then reads the result
from DEF, holds every other net as special wiring, routes only the changed
nets on M2 to M5, and ``scripts/eco_splice.py`` puts their wires into the base
DEF, so that no other net and no cell changes. The final report and GDS of
the flow variant ``eco`` follow. Sign-off's configuration
``signoff/mussel_top_eco.toml`` compares the result with the base layout
(``[frozen]``: base layers, placement, clock tree, ports, pins and outline
unchanged, wires only on M1 to M5 and V1 to V4) and holds its goals: no cell
added, removed, resized or moved, and at most the nets that the plan states
rerouted. Its ``equiv`` compares the layout with the patched RTL resynthesized
(``make synth-eco``), and ``rtl`` with the patched RTL.

.. list-table:: Database of each hand-off view of release 1.2
   :header-rows: 1

   * - Level
     - Layout
     - Sign-off run
   * - ``mussel_core``
     - ``build/mussel_core/final`` (results ``base``)
     - ``build/signoff/mussel_core``
   * - ``mussel_top``
     - ``build/mussel_top/final`` (results ``base``)
     - ``build/signoff/mussel_top``

Hand-off files
--------------

``make handoff`` writes the views of each level into
``build/handoff/LEVEL`` (``mussel_top`` and ``mussel_core``) from the routed
databases of both levels, with ``flow/scripts/handoff_views.tcl``. The partition's LEF and
Liberty are copies of the views that the top's layout and sign-off read.
Beside the views, each folder holds the power-virus activity and the power and
drop results of both sign-off workloads, the run at an iteration limit of 8
(``workload``) and its limit-4 twin (``workload4``), written by
``scripts/handoff_reports.py`` from the sign-off runs. ``make handoff`` runs
after ``make signoff`` and fails if a sign-off run is missing or was made on
another layout. The SRAM power in these reports is the specification's
estimate, so the power and drop figures are estimates.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``
     - The routed level. The top's has the partitions merged in, and the
       SRAM cells are empty.
   * - ``LEVEL.lef``
     - Outline, signal pins on their edges and layers, VDD and VSS, and
       obstructions over the whole outline on every routing layer that the
       level uses.
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - One timing model per corner, slow (SS, 0.63 V, 100 C), typical (TT,
       0.7 V, 25 C) and fast (FF, 0.77 V, 0 C), each written in a session
       with only its own corner loaded, from the final constraints without
       driving cells and with the clocks propagated through the level's
       trees, on the extraction that sign-off's timing reads at their
       corner. On ASAP7 sign-off extracts with one set of rules for all three
       corners, so the three models share their wires and differ in the
       cells' corner. The partition's are the views the top was laid out and
       signed off with; its extraction is a run of sign-off's ``parasitics``
       check alone on the routed partition (``build/signoff/mussel_core_rc``).
   * - ``LEVEL.v``
     - Verilog of the routed level, scan included, without tap, fill and
       decap cells. The top instantiates ``mussel_core`` four times.
   * - ``LEVEL.spef``
     - The flow's extraction of the routed level with the kit's extraction
       rules, which come in one nominal corner. Sign-off runs its own
       extraction.
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - The constraints of each mode, written out flat from ``constraints/``
       on the routed netlist, with propagated clocks. Each port delay counts
       from the clock pin of the register nearest the mean clock arrival
       (``-reference_pin``) at the slow corner on the flow's extraction.
       Sign-off applies the same rule over its three corners on its own
       extraction, so it may pick another register near the mean.
   * - ``LEVEL_activity_workload.tcl.gz``, ``LEVEL_activity_workload4.tcl.gz``
     - The switching activity (toggle density and duty of every pin and port)
       that sign-off's power analysis read
   * - ``LEVEL_activity.rst``
     - The simulated window of each run, in ns and in clock cycles, and the
       share of annotated pins
   * - ``LEVEL_power.rst``
     - Internal, switching, leakage and total power, and the clock,
       sequential, combinational and macro groups, with the SRAM estimate
       marked
   * - ``LEVEL_ir.rst``
     - The worst drop of each rail and run in mV and in percent of 0.7 V, with
       its place, instance and layer, and the 20 worst nodes
   * - ``LEVEL_ir_RUN_RAIL.png``
     - The drop map of each run and rail, with block outlines and a colour
       scale in mV
   * - ``MANIFEST``
     - The SHA-256 sum of every file above.
