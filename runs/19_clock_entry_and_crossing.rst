Release 1.2: clock entry and the crossing
=========================================

The release rehearsal (``runs/`` 18) left two faults of the top's clock entry
on the layout with spares: the ``clk`` trunk read 4.18 ohm/um against its rule
of 4.0, and seven ``hclk`` buffers hung on the ``hclk`` pin net, so the top's
views missed sign-off by up to 6.8 ps at the ``ahb_`` ports. This record
gives the fixes and the two faults that sign-off then found on the top: the
drop at the centre crossing and the skew of one gated group of port
registers. Rows 35 to 39 of the run table are its layouts. The partition's
layout is release 1.2's throughout (final DEF 24da5111).

Clock entry (row 35)
--------------------

The tree builder places the root where its sinks put it, 5 um west of the
pin's line on this layout, and the trunk steps across on M6. The trunk's
non-default rule now gives M6, the layer of the jogs, the same 0.16 um width
and 0.128 um space as M7. ``hclk`` gets the same entry buffer as ``clk``
(``hclk_entry``, BUFx12f in the register band's fence), inserted after its
tree. An entry that no fence holds whole stops the tree stage (FLW 952). The
top's ECO stage now routes the signal nets of any marker again, at most twice,
and stops if markers remain (FLW 984).

::

  clock-trunk: clk_trunk keeps its rule, 96% on M7 at 3.55 ohm/um
  clock-trunk: hclk keeps its rule, 2 pins over 0.7 um

The layout came out at a07ac6f4 (top) and 52fa56d2 (ECO'd top), the same from
a second build with the stage checks added. Sign-off of the top (whole run,
``--record``, stopped after ``ir``) passed every check up to ``ir`` and
failed there::

  fail drop/VDD: 1.7494 % (at most 1.6), 12.2 mV at max_length5614 (131.652, 157.14)

VSS read 1.512% at ``load_slew5524`` (122.53, 156.33). Setup was +17.1 ps at
SS and hold +3.7 ps at FF.

The drop at the crossing
------------------------

The drop map had a bowl 8 to 12 mV deep over x = 110 to 145 um, y = 154 to
160 um, where row 30 read 1 to 3 mV. That area held 296 BUFx2 and 125 BUFx10
``load_slew`` buffers, 265 BUFx2, 79 BUFx10 and 52 BUFx6f ``max_length``
buffers, about 950 in all against about 170 in row 30, nearly all on the
pass-through's stage-to-output wires, four to a bit. Those 257 wires run about
210 um from the stage flops in the channel's north half to the output
registers at the south edge. They start at the inverters behind the stage
flops' ``QN``, which carry no unit name and join no fence, and repair puts
each new buffer on a legal site at once, joining its driver's fence if it has
one. With the pass-through's fence down the whole channel, the only free rows
near these wires were the crossing's. In row 30 and in release 1.1 the setup
repair after the tree happened to remove most of these buffers (2,139 in row
30); in row 35 it removed none.

Three fixes were built:

.. list-table::
   :header-rows: 1

   * - Row
     - Change
     - Result
   * - 36
     - cells that stand inside a fence join it before each legalization
     - 785 cells joined at placement, none later: repair had already put its
       buffers outside the fences. An in-memory repair on row 35's placement
       put 878 of 1,694 buffers at the crossing and none inside a fence. The
       crossing held about 180 buffers only because the setup repair removed
       1,148 again. Withdrawn, not signed off.
   * - 37
     - both stages fenced at their edges (stage flops under the inputs,
       output registers over the outputs), the channel between free
     - The crossing held about 130 buffers, but the tree's root moved 95 um
       north to (126.58, 262.71) um: the trunk was 61.7 um at 5.27 ohm/um,
       its vias outweighing the wire. The stage flops needed some 45 ps of
       hold from buffers (2,911 hold buffers in the top against 1,655), and
       the ECO stage's routing left 4 markers in the east band's mouth after
       18 rounds. Withdrawn, stopped in the ECO stage.
   * - 38
     - the output registers alone get a fence at the south edge
       (``pass_through_out``, 0.27 to 27.10 um); the stages keep the north
       half; the south channel rows are free
     - The crossing holds about 100 repair buffers, the root stands under the
       trunk (BUFx8 at 126.79, 167.40 um), the trunk reads 3.58 ohm/um with
       99% on M7 and the ``hclk`` pin net is 0.4 um. Drop 0.97% (VDD) and
       0.82% (VSS) on the ECO'd top. Sign-off's ``clocks`` failed (below).

Row 38's metal-only ECO first stopped on its own layer check: ``hresetn``'s
net (``net209``) ran on M1 to M7. The ECO now takes a port signal routed above
M4 after the first of its hold buffers whose output net lies within M1 to M4
(FLW 987; ``hold6530`` on row 39), and stops if none does (FLW 986).

Port skew of a gated group (row 39)
-----------------------------------

Row 38's top failed one item of sign-off's ``clocks``::

  fail port_skew/func/SS/clk: 0.049414 ns (at most 0.04705), u_reorder.u_queue.out_status[11]$_SDFF_PP0_/CLK at 0.4814, mean 0.432; 14 of 1012 port registers over

All 14 are the ``out_status`` registers behind the reorder queue's status
gate: their leaf at 419 ps, the gate (ICGx1) 29 ps, a BUFx6f 29 ps more. After
the tree, a clock gate whose registers lie more than 20 ps after the mean at
SS now takes its clock from the net that drives its leaf, where that brings
them nearer::

  [INFO FLW-0988] u_reorder.u_queue.u_status_gate.u_icg: 14 registers at 467.2 ps, now 421.1 ps against 423.9 ps, clock from clknet_8_9__f_clk

No other gate lies 20 ps late. The top rebuilds as 96f07aa5 and the ECO'd top
as 0c864359; a second build from the committed scripts gave the same bytes.

The whole sign-off of row 39's top (``--record``) passed 28 checks, ``clocks``
among them, and failed ``levels`` only, for want of a whole run of the
partition on that tree's GDS. Setup +61.2 ps at SS, hold +4.75 ps at FF, drop
1.13% (VDD) and 0.82% (VSS), 1.13% and 0.83% on the limit-4 workload.

Flat hold (row 40)
------------------

Flat timing of row 39 failed at FF::

  flat-timing fast: hold WNS -6.60 ps, TNS -38.93 ps

All 20 failing endpoints are the pass-through's input paths: ``pt_in_data``
to the stage flops and the chain heads ``scan_in[34]`` and ``scan_in[35]`` to
the output registers. The top alone passed the worst of them,
``out_data[140]/SI``, by 4.8 ps: there the reference register for the input
delays arrives at 258.4 ps, in flat timing at 247.05 ps, 11.35 ps earlier. The
layout's constraints (``flow/mussel_top/flow.sdc``) now give these ports a
minimum input delay of -12 ps, so that hold repair covers the difference;
sign-off's constraints are unchanged. With it (row 40, top 903fb506):

::

  flat-timing slow: setup WNS 38.25 ps, TNS 0.00 ps
  flat-timing slow: clk skew 86.7 ps across 19799 registers (target 100 ps), insertion 418.3 to 505.0 ps
  flat-timing typical: setup WNS 158.90 ps, TNS 0.00 ps
  flat-timing typical: clk skew 83.4 ps across 19799 registers (target 100 ps), insertion 313.9 to 397.4 ps
  flat-timing fast: hold WNS 4.90 ps, TNS 0.00 ps
  flat-timing fast: clk skew 80.9 ps across 19799 registers (target 100 ps), insertion 253.9 to 334.7 ps
  flat-timing: PASS

The tree stage added 1,560 hold buffers against 1,355 in row 39.

Row 40's metal-only ECO stopped on its layer check: hresp's old D net
(``_08766_``) ran on M5 with no hold buffer to walk back through (FLW 977).
The ECO now routes on M2 to M5 (``METAL_ECO_TOP_LAYER``), and sign-off's
``[frozen]`` table holds V0 and every layer from V5 up. The ECO'd top is
1ca19535; a preview of sign-off's ``frozen``, ``equiv`` and ``rtl`` on it
passed (18, 6 and 6 items).

Row 40 sign-off
---------------

Whole runs with ``--record`` in the working tree, whose records are in
``runs/signoff.csv``. ``levels`` fails in both, as in the rehearsal, because
that tree had no whole run of the partition on its own GDS; the partition's
DEF is that of the first release attempt, whose whole run passed (``runs/``
18). The limit-4 workload gave 1.08% and 0.90% on the ECO'd top (28.21 mW).

.. list-table::
   :header-rows: 1

   * - Figure
     - Row 30 (``runs/`` 16, 17)
     - Row 40, top
     - Row 40, ECO'd top
   * - Sign-off
     - 28 and 29 passed, ``levels`` failed
     - 28 passed, ``levels`` failed
     - 29 passed, ``levels`` failed
   * - Setup at SS
     - +27.2 ps
     - +39.6 ps
     - +39.6 ps
   * - Hold at FF
     - +9.4 ps
     - +8.7 ps
     - +8.7 ps
   * - Drop, VDD and VSS (workload)
     - 1.126% and 0.956%
     - 1.08% and 0.90%
     - 1.08% and 0.90%
   * - Power (workload)
     - 26.23 mW
     - 25.91 mW
     - 25.91 mW
   * - Flat setup, hold
     - +20.6, +3.2 ps
     - +38.3, +4.9 ps
     - +38.3, +4.9 ps
   * - Flat skew SS, TT, FF
     - 81.3, 84.6, 84.9 ps
     - 86.7, 83.4, 80.9 ps
     - 86.7, 83.4, 80.9 ps
   * - ``clk`` trunk, ``hclk`` pin net
     - 4.18 ohm/um (fails); 141 um, 8 pins (fails)
     - 3.90 ohm/um, 99% on M7; 0.4 um, 2 pins
     - the base's

The metal-only ECO on row 40 took the same 12 spares as on row 30, from
groups 01 and 38; the longest leg is 42.7 um (``spare_01_INVx2_1`` and
``spare_38_OR2x2_1``), the shortest 19.2 um. It rerouted the 26 listed nets
with 565.7 um of wire: 151.7 um on M2, 75.1 on M3, 306.6 on M4 and 32.3 on M5
(14 nets reach M5). A run of sign-off's ``frozen``, ``goals``, ``equiv`` and
``rtl`` alone gave::

  base_layers 0 changes, placement 0, clock_tree 0, ports 0, pins 0, pin_order 0, outline 0
  layer/V0, V5, M6, V6, M7, V7, M8, V8, M9, V9, Pad: 0 changes each
  cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 26

and ``equiv`` and ``rtl`` passed against the patched RTL (6 items each).

``make eco-endpoints``, on the base top's whole run and a partial run of the
ECO'd top (parasitics, slack, corners, power, drop), found exactly the 26 listed nets
changed and gave the slack at the three changed D pins (ps, base to ECO'd):

.. list-table::
   :header-rows: 1

   * - D pin
     - Setup at SS
     - Hold at FF
   * - ``write_pending``
     - 927.3 to 847.0
     - 15.5 to 36.4
   * - ``hreadyout``
     - 818.6 to 757.4
     - 18.2 to 53.2
   * - ``hresp``
     - 800.5 to 748.0
     - 15.8 to 44.4

Views
-----

A rehearsal of ``make handoff`` and ``make view-check`` ran on row 40's
ECO'd top with partial sign-off runs of it (parasitics, slack, corners, power
and drop, both workloads) and the partition's whole run of the first release
attempt. The top's views lie within 3.4, 3.6 and 3.6 ps of sign-off at SS,
TT and FF; the ``ahb_`` ports, 6.8 ps off in the rehearsal, are within
0.3 ps. Geometry and identity pass at both levels. The partition's views
fail at SS::

  view-check: FAIL, timing mussel_core slow in_ setup: model 198.8 ps, sign-off 203.9 ps

Its largest differences are 5.1, 3.6 and 3.3 ps at SS, TT and FF, against
3.6, 3.5 and 3.0 ps in release 1.1. The partition's layout gained its spares
in release 1.2, and its views are written from the flow's one extraction
while sign-off extracts each corner. This miss is open (review row 119): it
stops ``make release``, and mending it changes the views that the top reads.

Checks seen to fail
-------------------

* FLW 952: ``hclk_entry`` moved 4 um east, across the register band's edge,
  stops the stage: ``hclk_entry at (13.774, 323.19) um lies in no fence
  whole``.
* FLW 984: the marker count reads 24 on row 34's report of the ECO stage and
  0 on row 35's.
* FLW 986: with the ECO's top layer set to M2, ``port signal hresetn: net209
  runs on M5, M2, M4, M3, M7, M6, M1 and drives no hold buffer whose output
  net lies within M1, M2``.
* FLW 925: with the output registers' pattern changed to match nothing, the
  floorplan stops with ``fence pass_through_out has no cells``.

Not run
-------

The marker retry of the ECO stage has not run on a kept layout: rows 35, 38
and 39 routed clean in one pass, and row 37 was stopped during its first
retry.
