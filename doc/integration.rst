Integration
===========

``mussel_top`` is a hardened block in ASAP7 that decodes four frames at a
time in four copies of the ``mussel_core`` partition. It has one supply, two
clocks (``clk`` and ``hclk``) and a scan mode, and its outline is about
269.7 x 323.7 um (see :doc:`plan`, Floorplan). Its behaviour at the ports and
registers is specified in :doc:`interface`.

Views
-----

``make handoff`` builds every view of both levels from a clean checkout into
``build/handoff/mussel_top`` and ``build/handoff/mussel_core``, each folder
with a ``MANIFEST`` of SHA-256 sums. The script is
``flow/scripts/handoff_views.tcl``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - ``LEVEL.gds``
     - The routed level; the top's has the four partitions merged in.
   * - LEF
     - ``LEVEL.lef``
     - Outline, signal pins on their edges and layers, VDD and VSS, and the
       obstructions of every routing layer that the level uses.
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - One timing model per corner, slow (SS, 0.63 V, 100 C), typical (TT,
       0.7 V, 25 C) and fast (FF, 0.77 V, 0 C), each written in a session
       with only its own corner loaded, from the final constraints without
       driving cells and with the clocks propagated through the level's trees.
   * - Netlist
     - ``LEVEL.v``
     - Verilog of the routed level, scan included, without tap, fill and decap
       cells. The top instantiates ``mussel_core`` four times.
   * - SPEF
     - ``LEVEL.spef``
     - The flow's extraction of the routed level with the kit's extraction
       rules, which come in one nominal corner. The sign-off runs extract each
       corner themselves; per-corner parasitics are not part of the hand-off.
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - The constraints of each mode, written out flat from the project's
       ``constraints/`` on the routed netlist.

The SRAMs are the kit's ``fakeram_256x128`` and ``fakeram_256x64`` and the
project's ``ram_1r1w_128x64``, which have abstract views and no layout. Their
cells in the GDS are empty, and the chip must supply memories with the same
footprint, pins and timing. Every timing and power figure that rests on them is
an estimate, because their Liberty views are typical only and are derated by
10% at every corner.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - To provide
   * - ``clk``
     - 1.0625 GHz (941 ps) in ``func``, 100 MHz in ``shift``.
   * - ``hclk``
     - 400 MHz in ``func``, asynchronous to ``clk``. 100 MHz in ``shift``.
   * - ``rst_n``
     - Active low, asserted in any phase of ``clk``. The block synchronizes
       its release.
   * - ``hresetn``
     - Active low and synchronous to ``hclk``, as AHB-Lite defines it.

All flops but the four ``rst_n`` synchronizers reset synchronously, so the
clocks must run while a reset is asserted. ``rst_n`` resets logic on both
clocks, because the handshake belongs to the core domain, and it must be held
low for at least 16 ``clk`` cycles so that every flop behind the synchronizers
sees it. Either reset may be applied alone and in any order with the other.
The block takes frames once a configuration transfer has completed after the
release of ``rst_n``, which needs both clocks running.

The block has its own clock trees. The port budgets count from the mean clock
arrival at its port registers, so the chip's registers on those paths are
balanced to the insertion delay that the Liberty views give. The external
delays are the port budgets in :doc:`plan`, Timing budgets, with a
``BUFx4_ASAP7_75t_L`` driving each input and 10 fF on each output.

In the clean-checkout sign-off of runs/12, the ``clk`` registers of all
levels, timed flat, were clocked between 436 and 479 ps after ``clk`` at the
slow corner and between 249 and 305 ps at the fast corner, a skew of 43 and
56 ps against the 100 ps allowed across the hierarchy. The partitions'
registers lie within 2.4 ps of the top's mean at both corners.

Ports and layers
----------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - West
     - ``ch_``
   * - East
     - ``dec_``, ``fb_``
   * - North
     - ``pt_in_``, ``ahb_``, ``clk``, ``rst_n``, ``hclk``, ``hresetn``
   * - South
     - ``pt_out_``, ``scan_``

Signals use M1 to M7 and the supply mesh M8 and M9, over the whole outline, so
no chip wiring crosses the block. The LEF gives the layer and place of every
pin. The pass-through bus runs on ``clk``, so its source and its sink must be
in the ``clk`` domain. Its latency is exactly two cycles and it has no ready.

Power
-----

VDD and VSS are one domain at the kit's nominal supply. They are fed by bumps
at 50 um pitch over the whole block, alternating VDD and VSS along each row and
column, which land on the block's M9 straps. The IR analysis places a feed
point at each bump site of :doc:`plan`, Power grid and IR drop, so a chip whose
bumps fall elsewhere over the block must repeat it.

The specification's 3% of static drop per rail, at 1.25 times the power of the
power virus, is shared out as 0.8% for each partition instance and 1.6% for
the top at the power itself; the two levels' drops add. The figures below are
from the clean-checkout sign-off of runs/12, and are estimates, because the
SRAMs are abstracts with the specification's power.

.. list-table::
   :header-rows: 1

   * - Run
     - Power
     - Partition (VDD / VSS)
     - Top (VDD / VSS)
     - Both at 1.25 times the power
   * - Power virus, limit 8
     - 24.65 mW a partition, 124.23 mW in all
     - 0.254% / 0.283%
     - 1.031% / 1.237%
     - 1.61% / 1.90%
   * - Power virus, limit 4
     - 23.74 mW a partition, 126.58 mW in all
     - 0.247% / 0.327%
     - 1.092% / 1.242%
     - 1.67% / 1.96%

Output order
------------

Frames leave ``dec_`` in input order, and failed frames leave ``fb_`` in input
order too, each with its sequence number in ``fb_status``. A receiver may hold
``fb_ready`` low until it has seen the frame's status on ``dec_``. It must not
hold ``dec_ready`` low while it waits for ``fb_``, or the two ports can wait
for each other. The rule and its reason are given in :doc:`interface`, Fallback
output.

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

Scan
----

The scan ports are ``scan_en``, ``scan_in[39:0]`` and ``scan_out[39:0]`` on the
south edge. Bits 8 *k* to 8 *k* + 7 are the chains of ``u_core``\ *k*, bits 32
to 38 the top's own ``clk`` chains and bit 39 its ``hclk`` chain, and no chain
mixes clocks. Both clocks shift at 100 MHz with ``scan_en`` high, which also
opens every clock gate. ``scan_en`` is low in functional operation. The four
flops of the four ``rst_n`` synchronizers are on no chain. The order and length
of each chain are those of the routed netlist.
