First routing of both levels
============================

Both levels were taken through the clock tree, global and detailed routing,
the ECO stage, fill and GDS by ``make core-final core-views top-final`` with 8
threads, flow of commit e59f3b4. The partition takes about 3 minutes from
synthesis, the top 6 to 8.

.. list-table:: Slow-corner setup and fast-corner hold by stage (the flow's own timing)
   :header-rows: 1

   * - Stage
     - ``mussel_core``
     - ``mussel_top``
   * - Detailed placement
     - +205 / -10 ps, 3,947 um² of cells, 48.0%
     - +84 / -1 ps, 2,313 um² of own cells
   * - Clock tree and repair
     - +176 / +10 ps, 2,105 hold buffers
     - +53 / +7 ps
   * - Global route
     - +158 / +10 ps, no edge over its real capacity, tightest 105% of the
       reduced capacity
     - +39 / +8 ps, 2,148 edges over the reduced capacity, none over the
       real one
   * - Detailed route
     - 4,000 violations to 0 in 10 s
     - 3,336 violations to 0 in 2 min
   * - ECO on the extracted wires
     - +182 / +10.5 ps, 247 hold buffers, 1,124 nets rerouted, 0 violations
     - +33 / +5.6 ps, 14 hold buffers, 115 nets rerouted, 0 violations
   * - Final
     - +181.6 / +10.5 ps, 7,802 um² (4,271 cells, 3,531 macros), 50.0%
     - +33.2 / +5.7 ps, 2,585 um² of own cells

Sign-off's ``slack``, ``electrical`` and ``clocks`` checks on the final
layouts:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mussel_core``
     - ``mussel_top``
   * - Setup slack SS / TT / FF
     - +187.7 / +247 / +275 ps
     - +38.7 / +158.5 / +222.8 ps
   * - Hold slack SS / TT / FF
     - +31.5 / +17.3 / +10.1 ps
     - +19.9 / +9.8 / +5.2 ps
   * - ``clk`` mean arrival SS / TT / FF
     - 258.8 / 193.9 / 156.8 ps
     - 390.9 / 294.7 / 239.9 ps
   * - Clock skew, port skew, clock slew
     - 21.1, 11.7, 23.7 ps
     - 29.5, 17.8, 24.4 ps

What it took
------------

- The router's repair buffered against crosstalk, which no limit asks for: it
  added 23,750 buffers over the partitions, and the top's global route failed
  (GRT-0232). It is turned off in the router's settings.
- Hung on the register tree after it was built, the SRAM clock pins arrived
  at 413 ps against about 240 ps at the registers, and hold repair needed
  3,682 buffers. Left on the tree, they land inside the registers' spread and
  hold repair needs 2,151.
- The top's tree builder assumed a larger insertion delay for the partitions
  than their views give and clocked their registers about 85 ps ahead of the
  top's. A script now pads each partition's clock pin to the top registers'
  mean.
- Abutted SRAM stacks broke M4 spacing at their lowest pins and supply
  stripes; they now stand 0.48 um apart.
- The top's detailed route ended with 24 violations under the AHB pins after
  25 minutes. The register block got a fence of its own at the north end of
  the west band, and the route then closed in 2 minutes.
- Seven ``scan_out`` ports without a buffer failed ``electrical``; every chain
  end now gets a port buffer.

The top's margins are thin (38.7 ps setup, 5.2 ps hold) and moved by about
40 ps between similar runs, because each partition change rebuilds the top.
About 3,000 hold buffers stand in the partition, mostly on scan shift paths and
registered ports.
