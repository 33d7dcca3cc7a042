First placement
===============

Both levels were placed through detailed placement on the designed floorplan,
the top with the placed partition's abstract (its LEF and one Liberty view per
corner, each written in a session of its own from constraints without
``set_driving_cell``). Flow of commit 95f6d60, 4 threads.

Partition
---------

The placed partition has 25,775 cells (3,898 um² without taps) with 4,160 scan
flops in 8 chains of 520, and fills 48.0% of its 105.84 x 148.23 um core.
Setup slack is +157 ps with no negative endpoint; 41 endpoints miss hold by up
to 10 ps (short scan-in paths), for hold repair after the clock tree. The
worst setup paths:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack
   * - ``in_free`` output register to the port (406 ps budget outside)
     - +157 ps
   * - drain's ``ret_data`` register to the port
     - +199 ps
   * - loop read stage, ``u_loop.issued_select`` to ``read_unsatisfied`` (16:1 select and rotate)
     - +202 ps

No RTL change was needed for the partition.

Top
---

The first global placement missed by 303 ps (TNS -40.3 ns)::

  [INFO GPL-0106] Timing-driven: worst slack -3.043247e-10
  [INFO GPL-0101]    Iter: 409, overflow: 0.144, tns: -40284 ps

Two causes showed in the paths. The ITER_COUNT and FRAME_COUNT counters
(``u_reorder.output_done`` to ``u_config_link.iterations``) crossed the whole
die into a 32-bit adder, and ``ch_valid`` fanned out along a band fence 323 um
tall, so the distributor's cells spread over the whole west edge. The band
fences were made only as tall as their units need, centred on the horizontal
channel, and the ``ch_``, ``dec_`` and ``fb_`` pins were held within 60 um of
it. With that and the top netlist resynthesized, detailed placement gives
-6.1 ps (TNS -11.7 ps, 5 endpoints), inside the 47 ps that this stage allows.
The remaining paths are the counter path (-2 ps), ``scan_in`` into
``u_core0`` and the ``fb_ready`` fan-out.

The RTL was then changed so that no path to a port or counter crosses the die
in one cycle: the counter events are registered where they arrive and each
count adds in 16-bit halves, ``dec_valid`` and ``fb_valid`` are gated by a
reset synchronizer in the east band and ``ch_ready`` by one in the west, the
ready inputs reach one gate, and the grant's checks are registered a cycle
ahead. Top synthesis went from -14.9 ps to +126.9 ps by its estimate.

The next placement missed by 114 ps on a single kind of path: the chain ends
of the partitions' scan chains to the south-edge ``scan_out`` pins, timed in
function against 470 ps outside::

  Startpoint: u_core2 (rising edge-triggered flip-flop clocked by clk)
  Endpoint: scan_out[16] (output port clocked by clk)
  ...
                               -114.00   slack (VIOLATED)

In function ``scan_en`` is held low and the chain ends carry no data, and the
partitions' chain ends lie at the horizontal channel, 150 um from the south
edge. Their function-mode budget outside was set to 100 ps, which keeps them
timed; in shift they keep 4,000 ps of the 10 ns cycle. Detailed placement then
gives +109 ps with no negative endpoint and 2 ps of hold to repair. The
``scan_en`` net still breaks the 320 ps slew limit at the pass-through's scan
flops (467 ps), which the repair after the clock tree must buffer.

The top has 12,100 placed cells of its own (2,056 um²) and 7,484 taps and end
caps. Its grid lands stacked vias on all 4 x 545 partition pads, and M9 has 15
VDD and 15 VSS bumps.
