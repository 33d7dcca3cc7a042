Releases
========

Release 1.2
-----------

Release 1.2 of Mussel-LDPC is commit 044c3ea. It holds the partition's RTL of
releases 1.0 and 1.1 and a changed top: a write to a read-only register
(``STATUS``, ``FRAME_COUNT``, ``FAIL_COUNT``, ``FRAMING_COUNT``,
``ITER_COUNT``, offsets 0x14 to 0x24) gets the two-cycle ERROR response and
has no effect, and three faults of the top that broke the interface
specification on legal inputs are mended. Both levels carry spare cells in
their base layers. The ERROR response was first made as a metal-only ECO on
the routed top (``runs/`` 17 to 19). It is now part of ``rtl/``, and the
ECO's scripts and patches stay in the tree outside the build and CI; they run
at commit 1584864 (``make top-eco``). The changes:

.. list-table::
   :header-rows: 1

   * - Change
     - Effect
   * - Spare groups in both levels (``flow/scripts/spare_cells.tcl``):
       17 groups of 15 cells in the partition, 48 groups of 14 at the top (no
       flop there), every row point within 30 um of a group, none within
       12 um of the top's centre crossing. FIRM, dont_touch, tied through
       their own ``TIELOx1``, outputs open, out of the scan chains.
     - 255 spares in each partition (0.9% of its cells) and 672 at the top;
       1,692 in the block (1.3%). The partition's utilization is 49.3%
       (``runs/`` 16).
   * - Writes to read-only registers answered with ERROR; bench run
       ``ro_write``, whose checks also run in ``config``.
     - ``ro_write`` and ``config`` fail on release 1.1's RTL and pass.
   * - The register block's copies of the counters follow the core reset,
       through two flops on ``hclk``, instead of ``hresetn``.
     - A read right after ``hresetn`` alone returns the count, not 0
       (``reset_fabric``, ``ro_write``).
   * - The reorder's output queue holds six words instead of five.
     - ``dec_valid`` stays high from word 0 to word 127 of a frame
       (every run's check, ``drain_phase``).
   * - The distributor checks the word behind a word 0 that waits for a core.
     - A frame dropped there is counted at once, not after a core frees
       (``framing``).
   * - The trunk's non-default rule covers M6, the layer of its jogs, and
       ``hclk`` gets an entry buffer at its pin (``hclk_entry``).
     - ``hclk`` pin net 0.7 um with two pins; the ``clk`` trunk's figures
       stand in the last row.
   * - The pass-through's output registers have a fence of their own at the
       south edge, so the repeaters of its 210 um wires find free rows in
       the channel.
     - About 100 repair buffers at the crossing instead of 950; the drop
       there 1.08% instead of 1.749% (``runs/`` 19).
   * - A clock gate whose registers lie more than 20 ps after the mean takes
       its clock one level up the tree.
     - The reorder queue's status registers within the port skew bound
       (``runs/`` 19).
   * - The layout repairs the hold of the pass-through's input paths 12 ps
       beyond sign-off's constraints.
     - Flat hold positive at FF (``runs/`` 19).
   * - Logic without a unit name joins the east band's fence when it reaches
       only the band's units.
     - The channel's east end no longer crowds: detailed routing ends with
       no marker (``runs/`` 20).
   * - The partition's timing views are written on the extraction that
       sign-off's timing reads, a run of its ``parasitics`` check alone.
     - The partition's views lie within 0.2 ps of sign-off in every port
       group but ``scan_`` (2.1 ps), against 5.1 ps on the flow's extraction
       (``runs/`` 21).
   * - The ``clk`` entry takes the place of any buffer of one load that the
       tree builder puts ahead of the tree's first branch.
     - The trunk runs from ``clk_entry`` to ``clk_root`` at the crossing:
       163.0 um, 100% on M7 at 3.54 ohm/um (``runs/`` 21). Flat skew 55.0 ps
       at SS.


``make release`` ran from a clean checkout of 044c3ea (``runs/`` 22) and
passed every step. Under the release bars sign-off gave SIGNOFF PASS for
``mussel_core`` (28 checks) and ``mussel_top`` (29 checks) with nothing open,
every own check passed, ``make cell-counts`` agreed with sign-off's cell
counts, ``make clock-entry`` passed and ``make view-check`` passed at both
levels and every corner. The clone lay outside the folder that holds the
locked limits, so ``lock`` had nothing to compare there; a run of ``lock``
alone on the same commit beside that folder passed at both levels. No miss
is listed. The figures are in the README's table of targets.

Against release 1.1 (``runs/`` 15), the top's setup at SS rises from +65.3
to +68.0 ps and its hold at FF from +5.0 to +8.3 ps; flat setup rises from
+62.7 to +74.3 ps and flat hold from +3.6 to +8.4 ps. Flat skew is 55.0, 49.6
and 55.3 ps at SS, TT and FF, against 40.6, 50.5 and 55.2 ps. The top's
drop is 1.086% (VDD) and 1.099% (VSS), and 1.089% and 1.103% on the limit-4
workload (estimates; release 1.1 measured with today's sign-off: 1.129% and
0.989%, ``runs/`` 16). The block holds 128,344 placed cells, 1,692 of them
spares.

After the release commit the bench gained a check that ``ch_ready`` rises
within two cycles of a drop behind a waiting word 0 (design review row 122),
with a fourth planted fault for ``make mended-faults``. The RTL, constraints
and layouts are those of 044c3ea; CI's sign-off groups (``bench``,
``coverage``, ``mutants`` at both levels) passed with the new bench.

Limits of the results of release 1.2:

* The top's groups carry no flop, so a top fix that needs one more register
  bit is a base-layer change. A spare flop in each group doubled the top's
  clock buffers and detailed routing failed (``runs/`` 16).
* A partition spare can be used only in a new layout of the partition.
* On ASAP7 sign-off extracts with one set of rules for all three corners, so
  the fast views carry the same wires as the slow ones.
* The tree builder's start of the ``clk`` tree varies from layout to layout
  (a one-load buffer beside the pin, or in the west band); the entry now
  takes its place, and ``make clock-entry`` holds the trunk, but only
  ``make release`` runs that check, not ``make signoff``.
* The figures of release 1.1 in ``runs/`` 15 were measured with an earlier
  version of the sign-off command, whose power figure of the top counted the
  partitions and whose drop of the top was higher on the same layout. The
  before-and-after table of ``runs/`` 16 compares both releases with today's
  version.
* The limits of release 1.1 and 1.0 below still hold.

Release 1.1
-----------

Release 1.1 of Mussel-LDPC is commit d6b7cba. It holds release 1.0's RTL
(frozen since commit 28cfa8d) and its partition layout, whose final DEF is
byte for byte that of release 1.0. The top's layout changes in its clock entry
and in the repair of long wires.

.. list-table::
   :header-rows: 1

   * - Change
     - Effect (``runs/`` 14 and 15)
   * - A ``BUFx12f_ASAP7_75t_L`` at the top's ``clk`` pin drives the trunk,
       158 um of M7 at 0.16 um width, to the tree's root at the centre
       crossing. The tree is built from the pin and the entry goes in at the
       pin within the tree stage.
     - The ``clk`` pin's capacitance in the top's views falls from 21.6 fF to
       2.3 fF at SS, and the top's views lie within 1.7, 2.3 and 4.6 ps of
       sign-off at SS, TT and FF (8.4, 6.4 and 4.8 ps in release 1.0).
       ``make view-check`` passes. Flat skew 40.6 ps at SS (43.2 ps).
   * - The trunk's width and space are chosen from its extracted resistance and
       capacitance (``flow/mussel_top/config.mk``).
     - 577 ohm and 31 fF by the flow's extraction, against 2.2 kOhm and 18 fF
       at the least width; 10 ps of wire delay at SS instead of 21.5 ps.
   * - The ECO balance of the partitions' clock pins also removes buffers.
     - The partitions' registers lie within 3 ps of the top's mean at both
       corners.
   * - Wires longer than 100 um are cut after the tree, and the top's ECO
       repairs slew with a 25% margin.
     - No cluster of slew buffers at the crossing; no slew above its limit.
   * - Partitions, SRAMs and scan bits are found by query in the layout
       scripts, and the hot-spot report reads block sizes from the LEF views.
     - The layouts are unchanged (final DEFs compared with release 1.0's).
   * - The ``hclk`` scan chain's ends have a written reason for their budget.
     - Unchanged budget of 1,250 ps.
   * - ``make cell-counts`` counts the placed cells of each level and of the
       block by origin, and ``make clock-entry`` reports the trunk; both run in
       ``make release``. Flat timing also runs at TT.
     - README, table of targets.

``make release`` ran from a clean checkout of d6b7cba (``runs/`` 15) and
passed every step. Under the release bars sign-off gave SIGNOFF PASS for
``mussel_core`` (29 checks) and ``mussel_top`` (30 checks) with nothing open,
every own check passed, ``make view-check`` passed at both levels and every
corner, and ``make cell-counts`` agreed with sign-off's cell counts. No miss is
listed. The figures are in the README's table of targets.

Release 1.1 gives away some slack for the entry. The top's setup falls from
+76.0 to +65.3 ps and flat setup from +72.9 to +62.7 ps, on the same path from
``fb_ready`` into the fallback buffer, whose repair after the tree came out
differently. Hold falls from +7.5 to +5.0 ps at the top and from +4.4 to +3.6
ps flat. The top's worst VDD drop moves from the crossing to the north edge,
1.269% against 1.031%, while VSS falls from 1.237% to 1.181%.

Limits of the results of release 1.1:

* Sign-off's extraction gives the clock trunk the resistance of a
  minimum-width wire (2,150 ohm), while the GDS draws it 0.16 um wide (577 ohm
  by the flow's extraction). Sign-off's figures, and the top's views written
  from its extraction, keep that pessimism on the path that every ``clk``
  register shares. ``make clock-entry`` reports the drawn trunk.
* The current in the trunk and its vias is not checked: the kit gives no
  current limits and sign-off checks none on signal nets.
* The limits of release 1.0 below still hold, except those on the layout
  scripts' queries and the ``hclk`` scan budget, which release 1.1 resolves.

Release 1.0
-----------

Release 1.0 of Mussel-LDPC is commit 7b611d4. It is the decoder block
``mussel_top`` with its four ``mussel_core`` partitions, signed off at both
levels at 1.0625 GHz, with the views and reports that chip integration needs.
The RTL has been frozen since commit 28cfa8d.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - RTL of both levels and the wrappers of SRAMs, clock gates and
       synchronizers
     - ``rtl/``
   * - Testbench (twelve runs), reference model and its cases
     - ``tb/``, ``model/``, ``tests/cases/``
   * - Constraints of both levels in the ``func`` and ``shift`` modes
     - ``constraints/``
   * - Synthesis, floorplan, power grid, placement, scan, clock tree, routing
       and ECO scripts
     - ``tools/``, ``flow/``
   * - Sign-off configuration and the specification's limits
     - ``signoff/``
   * - Plan, interface specification, design review and integration notes
     - ``doc/``
   * - Hand-off views and reports, built by ``make handoff``: GDS, LEF,
       Liberty at three corners, netlist, SPEF and SDC of each level, with
       the power-virus activity, power and drop reports of both workloads
     - ``build/handoff/`` (not in git)

Sign-off
~~~~~~~~

``make release`` ran from a clean checkout of 7b611d4 (``runs/`` 13). It
rebuilt both levels to GDS, byte for byte the layouts of run 12. Under the
release bars (``signoff run --release``) sign-off gave SIGNOFF PASS for
``mussel_core`` (29 checks) and for ``mussel_top`` (30 checks) with nothing
open, and every own check of ``make signoff`` passed. ``make handoff`` built
every view and report of both levels. ``make view-check``, the last step,
failed on the top's timing views, the one listed miss below. The figures are
in the README's table of targets.

Listed misses
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Miss
     - Best figure
     - Cause
   * - The top's Liberty views against sign-off at the ports
       (``make view-check``, tolerance 5 ps)
     - The partition's views lie within 3.6 ps of sign-off in every port
       group. The top's lie within 8.4 ps at SS, 6.4 ps at TT and 4.8 ps at
       FF, and its ``ahb_`` ports within 1.1 ps.
     - The ``clk`` pin drives 156 um of M7 to the root of the tree, about
       2 kOhm, which a Liberty pin gives only as a capacitance. The chip
       should time the top's ports with the extra uncertainty given in
       ``doc/integration.rst``, Views and sign-off agreement.

Limits of the results
~~~~~~~~~~~~~~~~~~~~~

* Every power and drop figure, and every timing figure of a path to or from
  an SRAM, is an estimate. The SRAMs are abstracts with typical-only Liberty
  views and the specification's power. The constraints derate the SRAMs'
  cell delays by 10% each way, but not their setup and hold checks.
* The drop analysis gives node voltages only at the cells' supply pins on M1,
  so no worst drop is given for the layers above.
* The top's drop run on the limit-4 workload counts each partition at the
  power of its limit-8 run, which is the higher.
* Sign-off's ``mutants`` counts partition mutant 102 as a survivor. It takes
  ``decoding`` as ``active``, so a clock gate stays on while a finished frame
  waits for its grant. The bench's gating monitors (``make bench``,
  ``make gating-fault``) catch it, but they are not bound into sign-off's
  runs. Top mutant 12 survives too and is proved equivalent by
  ``make mutant-equiv``.
* The partition's setup reads 7.3 ps worse in the flow's last report than in
  sign-off, because the router's extraction puts 8% more capacitance on its
  nets.
* Sign-off's DRC draws a sample of windows. Two more seeds at each level found
  no judged marker (``runs/`` 12).
* Some layout scripts still find objects by name rather than by query. The
  top's partitions are placed as ``u_core0`` to ``u_core3`` and its reorder
  SRAMs are told apart by ``*reorder*`` (``flow/scripts/top_macros.tcl``), the
  scan bits of each partition are fixed in ``flow/scripts/top_pins.tcl``, and
  the hot-spot report types in the sizes of ``mussel_core`` and the kit's
  SRAMs (``scripts/checks.mk``). ``flow/scripts/eco_clock_balance.tcl`` sets a
  variable ``buffer`` that nothing reads.
* In ``func``, the ends of the top's ``hclk`` scan chain take 1,250 ps of port
  delay, the ``hclk`` port budget, with no reason written beside them.
