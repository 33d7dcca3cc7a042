Spare cells in both levels
==========================

Release 1.2 puts spare cells into the base layers of both levels
(``flow/scripts/spare_cells.tcl``), so that a late fix can go in by metal and
vias alone. The mix, the reach of 30 um and the count are derived in
:doc:`../doc/plan` (Spare cells). The RTL and the other layout scripts are
those of release 1.1.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Cells of a group
     - Spares
     - Farthest row point from a group (floorplan check, routed)
   * - ``mussel_core``
     - 17
     - ``TIELOx1``, ``TIEHIx1``, 2 ``INVx2``, 2 ``NAND2x1``, 2 ``NOR2x1``,
       ``AND2x2``, ``OR2x2``, ``AOI21x1``, ``OAI21x1``, ``XOR2x1``,
       ``BUFx2``, ``SDFHx1``
     - 255 (0.92% of 27,840 placed cells)
     - 29.56 um, at (57.11, 34.16)
   * - ``mussel_top``
     - 48
     - the same without ``SDFHx1``
     - 672 (4.1% of 16,469)
     - 29.86 um, at (269.57, 289.57)

The block carries 4 x 255 + 672 = 1,692 spares, 1.3% of its 127,829 placed
cells. The floorplan check (``make check-core-floorplan-routed
check-top-floorplan-routed``) counts every type in every group, their tie-offs
and the farthest row point, and passed at both levels on the routed layouts.

Attempts
--------

Three top layouts were built before the final one. Their databases were not
kept; the figures are those of their logs.

* Row 28, a spare ``SDFHx1`` in each top group as in the partition: the tree
  builder built the top's ``clk`` tree with 552 buffers, against 250 in
  release 1.1, more than a hundred of them in the east band beside the SRAMs,
  and detailed routing failed there with about 4,000 markers. The top's
  groups lost their flop.
* A group at the centre crossing, where the partitions' clock pins meet, took
  the free sites there, and the tree builder put its root 150 um further
  north. No group now stands within 12 um of those pins (``SPARE_KEEPOUT``).
* Row 29, the tree's root moved to the crossing after the tree: the ECO then
  put about 600 slew buffers at the crossing, and sign-off's drop was 1.846%
  on VDD and 1.658% on VSS, over the 1.6% limit. The root now stays where the
  tree builder puts it, as in release 1.1.

Before and after
----------------

Release 1.1 is run 27 (``runs/`` 15), whose layouts were rebuilt from
d6b7cba for this table; its drop and power were measured again on them with
today's sign-off command (below). Release 1.2's base layout is row 30, built
in the working tree and signed off with ``signoff run --record``; the release
run (row 32) rebuilt both layouts byte for byte and signed them off whole.
Drop and power are estimates: the SRAMs are abstracts with typical views
only.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2 base
   * - Setup slack at SS, partition / top / flat
     - +185.7 / +65.3 / +62.7 ps
     - +185.7 / +27.2 / +20.6 ps
   * - Hold slack at FF, partition / top / flat
     - +10.9 / +5.0 / +3.6 ps
     - +10.4 / +9.4 / +3.2 ps
   * - Skew of the ``clk`` registers, flat, SS / TT / FF
     - 40.6 / 50.5 / 55.2 ps
     - 81.3 / 84.6 / 84.9 ps
   * - Insertion from the pin, flat, SS
     - 432.6 to 473.3 ps
     - 441.3 to 522.6 ps
   * - Utilization (sign-off), partition / top
     - 49.43% / 78.96%
     - 49.33% / 79.09%
   * - Standard-cell area, partition / top
     - 4,127.0 / 2,277.7 um²
     - 4,112.1 / 2,396.2 um²
   * - Top's ``clk`` tree from the tree builder
     - 250 buffers, skew 47.6 ps by its count
     - 332 buffers, skew 96.7 ps by its count
   * - Drop of the workload, partition, VDD / VSS
     - 0.254% at ``clkbuf_3_0__f__04545_`` (39.26, 107.46) / 0.283% at
       ``clkbuf_leaf_71_clk`` (22.41, 146.61)
     - 0.213% at ``clkbuf_leaf_26_clk`` (23.22, 147.42) / 0.337% at
       ``clkbuf_leaf_35_clk`` (83.43, 146.61)
   * - Drop of the workload, top, VDD / VSS
     - 1.129% at ``hold6824`` (119.80, 317.52) / 0.989% at ``hold8693``
       (134.22, 1.35)
     - 1.126% at ``input347`` (136.27, 316.98) / 0.956% at ``output904``
       (133.79, 1.35)
   * - Drop of the limit-4 run, partition, VDD / VSS
     - 0.247% / 0.327%
     - 0.213% / 0.319%
   * - Drop of the limit-4 run, top, VDD / VSS
     - 1.131% at ``hold6824`` (119.80, 317.52) / 0.995% at ``hold8693``
       (134.22, 1.35)
     - 1.169% at ``hold7471`` (251.56, 85.32) / 0.964% at ``output904``
       (133.79, 1.35)
   * - Power of the workload, partition / top's own cells and SRAMs
     - 24.65 / 25.53 mW
     - 24.58 / 26.23 mW
   * - Power of the limit-4 run, partition / top's own
     - not rerun / 27.80 mW
     - 23.65 / 28.67 mW
   * - DRC (sign-off ``drc`` and ``routing``), both levels
     - 0
     - 0
   * - LVS (sign-off ``lvs``), both levels
     - pass
     - pass

Placed cells by class (``make cell-counts``, without fill, decap and tap; the
counts of release 1.1 are its layouts rebuilt from d6b7cba and counted by
today's script, which adds the spare class):

.. list-table::
   :header-rows: 1

   * - Level
     - Logic
     - Hold buffers
     - Clock tree
     - Other repair
     - Spares
     - Placed cells
   * - ``mussel_core``, 1.1
     - 23,356
     - 1,644
     - 541
     - 2,399
     - 0
     - 27,940
   * - ``mussel_core``, 1.2
     - 23,284
     - 1,431
     - 377
     - 2,493
     - 255
     - 27,840
   * - ``mussel_top``, 1.1
     - 8,577
     - 2,345
     - 306
     - 3,951
     - 0
     - 15,179
   * - ``mussel_top``, 1.2
     - 8,582
     - 2,466
     - 398
     - 4,351
     - 672
     - 16,469
   * - Block, 1.1
     - 102,001
     - 8,921
     - 2,470
     - 13,547
     - 0
     - 126,939
   * - Block, 1.2
     - 101,718
     - 8,190
     - 1,906
     - 14,323
     - 1,692
     - 127,829

Rebuilt from d6b7cba with an empty build folder, release 1.1's final DEFs
came out byte for byte those of its release run (MD5 6ec465bd for the
partition, 958dca8f for the top). On them, today's sign-off command gives the
partition the drop and power that ``runs/`` 15 records (24.65 mW, 0.254% and
0.283%). For the top it gives 25.53 mW, the top's own cells and SRAMs, where
``runs/`` 15 recorded 124.12 mW with the partitions counted in, and a drop of
1.129% and 0.989% where ``runs/`` 15 recorded 1.269% and 1.181%. The command's
version changed between the two runs; the table compares like with like.

What the spares gave away
-------------------------

The partition keeps its setup slack and its utilization (49.3%, within the
floorplan's 48% and 2 points). Its tree came out with 164 fewer buffers and
its hold repair with 213 fewer buffers; its VSS drop rose from 0.283% to
0.337%, at a leaf clock buffer on the north edge, within the 0.8% limit.

The top gives away setup and skew. Its global placement came out different
around the 48 fixed groups (wire length 417,000 against 395,000 um after
global placement), and the tree builder built a deeper ``clk`` tree on it:
332 buffers against 250, 96.7 ps of skew by its own count against 47.6 ps, and
leaves that drive 15 to 22 registers where release 1.1's drove 20 to 40. One
branch to the east band runs through a ``BUFx24`` that drives 37 fF over long
wires, and the ``BUFx3`` behind it takes 91 ps at SS. The top's registers now
lie between 425 and 509 ps at SS (425 to 466 ps in release 1.1), the latest
in the east band among the drain control and reorder registers, beside three
spare groups at x = 242.8 um. The partitions' clock pins were balanced to the
top's later mean (461 ps, 425 ps in release 1.1) with three or four more
buffers each. The tightest paths are the same as in release 1.1: from the
fallback buffer's ``fb_ready`` port, whose budget follows the pass-through's
clock, into the fallback queue. Flat skew stays within the 100 ps target and
every slack is positive, but the top has 38 ps less setup slack than in
release 1.1 and flat skew is 81 to 85 ps against 41 to 55 ps. This is listed
in ``doc/release.rst``.

The top's drop is about that of release 1.1 on VDD and 0.03 points lower on
VSS, and its worst VDD point moved from the channel's north mouth to the input
buffers 16 um east of it.

Sign-off's structure, crossings, equivalence and timing checks ran with the
spares' tied inputs and open outputs at both levels and asked for no
``[[allow]]`` entry.

After this record
-----------------

The rehearsal of ``make release`` on this layout failed ``make clock-entry``
and ``make view-check`` on the top's clock entry: the tree builder put the
``clk`` tree's root 5 um west of the trunk and hung seven buffers on the
``hclk`` pin net (``runs/`` 18). The two fixes tried there were withdrawn, so
the committed flow still builds this layout; both faults are open.
