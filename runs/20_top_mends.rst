The top's three mends and its new layout
========================================

Three faults of the top's RTL broke the interface specification on legal
inputs, without losing or corrupting frame data: a counter read 0 in the first
transfer after ``hresetn`` alone, ``dec_valid`` fell for a cycle inside a frame
while ``dec_ready`` was high, and a frame dropped behind a word 0 that waited
for a core was counted only once a core had freed. This record gives their
mends, the tests that failed before them, the top's layout from the mended RTL
and its sign-off. Rows 41 to 44 of the run table are its layouts. The
partition is unchanged: its final DEF is 24da5111, rebuilt byte for byte from
the committed flow.

Mends and tests
---------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause and mend
     - Test, and its message on the RTL before the mend
   * - A counter reads 0 after ``hresetn`` alone
     - The register block's copies of the four counters were reset by
       ``hresetn`` and loaded again only at the next configuration transfer.
       They now follow the core reset (04ab5bc), through two more flops on
       ``hclk`` so that it meets them on an edge (d5356b7).
     - ``reset_fabric`` reads the four counters in the first four transfers
       after eight one-cycle resets; ``ro_write`` and ``config`` no longer
       accept 0 there. ``FRAME_COUNT reads 0 in transfer 1 after hresetn,
       expected 22``
   * - ``dec_valid`` low for a cycle inside a frame
     - With an output queue of five words a one-cycle pause of ``dec_ready``
       with two words queued stopped the read on the queue limit, the read
       could resume in the drain's phase and yield, and one drain start then
       emptied the queue. The queue now holds six words (04ab5bc); the plan's
       Output reorder gives the argument for every way the read can stop.
     - Every run checks ``dec_valid`` from word 0 to ``dec_last``;
       ``drain_phase`` ends with frames behind a backlog and a one-cycle
       pause at word 5 of each. ``dec_valid low after word 113 of sequence 32
       was taken, before dec_last`` (five frames)
   * - A drop behind a waiting word 0 counted late
     - The distributor checked the framing rules on its head register only.
       It now checks the skid register's word behind a waiting word 0, and a
       flag there drops and counts the waiting frame at once (04ab5bc).
     - ``framing`` puts ``ch_last``, ``ch_first`` and both behind a waiting
       word 0 and reads ``FRAMING_COUNT`` 450 cycles later. ``FRAMING_COUNT
       reads 0 450 cycles after a drop behind a waiting word 0, expected 1``

``make mended-faults`` (in ``make ci``) applies the three mends reversed
(``tb/regressions/``) to a copy of the RTL and requires the three runs to fail
with those messages. On the mended RTL ``make bench`` passes 13 of 13 runs in
8.9 s. The review of the mends (design review rows 120 to 125) found the
bench unable to fail on any of them before the tests above were written, and
the copies' reset falling off an ``hclk`` edge, which d5356b7 mends.
Synthesis gives the top 8,656 cells (8,592 in release 1.1).

Layout
------

The first layout of the mended RTL (row 41) failed in detailed routing::

  [WARNING DRT-9910] 109 violations are left after 14 rounds; this call does not close the route.
  [ERROR RCX-0577] 45 faults of the layout; no parasitics are kept.

All 109 markers lay at the horizontal channel's east end, x = 225 to 239 um
and y = 156 to 169 um (57 on M2, 37 on M4), where global routing had put its
tightest area at 140% of what detailed routing can fill. The placement there
held about 700 cells packed against the east band's fence: the drain
control's return multiplexers and the fallback buffer's logic, which
synthesis names ``_N_`` and so join no fence. The exclusive fence kept them
out, and they piled up against its west edge, where the return buses turn into
the band. The sixth queue word added to them.

Routing every net again after the repairs (row 42), as the router's warning
suggested, was tried and dropped: the tightest area stayed at 143%, the
clock's routes moved (hold -22.6 ps on the extracted wires, 941 hold buffers
in the ECO stage) and the ECO's routes did not close.

The fix (d029e4e, row 43): a cell without a unit name joins the east band's
fence when its nets reach the band's cells within three such cells and reach
no other unit; nets of more than 32 pins do not count. 2,111 cells join, and
the band grows from 662 to 866 um² at the same density, 205 um tall instead
of 157 um::

  [INFO FLW-0926] east_band: 1932 cells without a unit name join at step 1
  [INFO FLW-0926] east_band: 179 cells without a unit name join at step 2
  [INFO FLW-0920] east_band: 3939 cells, 866 um2, in (239.78 59.44) (251.85 264.45)

.. list-table::
   :header-rows: 1

   * - Figure
     - Row 41
     - Row 42
     - Row 43
     - Row 44
   * - Global route setup, hold
     - +18.4, -28.2 ps
     - -74.5, -30.1 ps
     - +75.7, -25.1 ps
     - +79.9, -18.4 ps
   * - Tightest area
     - 140%
     - 143%
     - 105%
     - 108%
   * - Markers after detailed routing
     - 109
     - 0, then 180 in the ECO
     - 0
     - 0
   * - Flow's final setup, hold
     - –
     - –
     - +82.8, +10.1 ps
     - +101.5, +9.9 ps
   * - Final DEF
     - –
     - –
     - 9277f3b2
     - de7cec24

Row 44 is the RTL of d5356b7. Its layout came out the same from two builds in
separate checkouts.

A whole sign-off of row 43 (stopped before ``drc`` and ``mutants``) passed
every check it reached but ``clocks``::

  fail port_skew/func/TT/clk: 0.047467 ns (at most 0.04705), u_distributor.head_data[106]$_DFFE_PP_/CLK at 0.3429, mean 0.3904; 15 of 1018 port registers over
  fail port_skew/func/FF/clk: 0.049449 ns (at most 0.04705), u_distributor.skid_data[103]$_DFFE_PP_/CLK at 0.2791, mean 0.3285; 216 of 1018 port registers over

The west band's registers arrive about 70 ps before the east band's at FF
(276 to 282 ps against 337 to 358 ps), and the taller east band moved the
port registers' mean later. On row 44 ``clocks`` passes, with the port
registers of ``clk`` within 44.1, 42.9 and 40.7 ps of their mean at SS, TT and
FF against the bound of 47.05 ps; the farthest are the pass-through's stage
registers at SS. That margin of 2.9 ps is thin and is listed.

Synthesis warns that the output queue's read of its entries by
``read_pointer`` can pass the end of six entries. The pointer wraps at the
last entry and resets to 0, so no reachable state reads past it, and
sign-off's ``equiv`` and ``gatesim`` pass on the netlist.

Sign-off
--------

Whole runs with ``--record`` on row 44 wrote ``runs/signoff.csv``: the
partition passed (28 checks, its figures unchanged), the top passed 28 and
failed ``levels`` only, because the partition's run then on record predated
d5356b7. ``make signoff`` then passed every step::

  SIGNOFF PASS mussel_core: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mussel_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  xcheck-rtl: PASS, xcheck-core: PASS, xcheck-top: PASS
  scan-check mussel_core: PASS, scan-check mussel_top: PASS
  flat-timing slow: setup WNS 91.03 ps; clk skew 85.4 ps across 19864 registers
  flat-timing fast: hold WNS 4.31 ps; clk skew 90.2 ps across 19864 registers
  make signoff: every step passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Row 40 (``runs/`` 19)
     - Row 44
   * - Setup at SS, top and flat
     - +39.6, +38.3 ps
     - +81.3, +91.0 ps
   * - Hold at FF, top and flat
     - +8.7, +4.9 ps
     - +9.3, +4.3 ps
   * - Top's drop, VDD and VSS (workload; limit 4)
     - 1.08%, 0.90%
     - 0.92%, 1.14%; 0.93%, 1.14%
   * - Partition's drop, VDD and VSS (workload; limit 4)
     - –
     - 0.21%, 0.34%; 0.21%, 0.32%
   * - Flat skew SS, TT, FF
     - 86.7, 83.4, 80.9 ps
     - 85.4, 90.1, 90.2 ps
   * - Top's wire
     - 522,222 um
     - 379,072 um
   * - Mutants at the top, all and control
     - 96.7%, 100%
     - 96.7%, 100%

Drop figures are estimates (SRAM abstracts). The top's worst VSS node is
``output808`` at (133.52, 0.81), at the south edge under the pass-through's
outputs. Not run on row 44: ``make handoff``, ``make view-check`` and
``make release``; the partition's views' miss at SS (design review row 119)
stays open.
