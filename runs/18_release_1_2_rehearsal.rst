Release 1.2: rehearsal and first attempt
========================================

Before the clean run, every step of ``make release`` was run in the working
tree on the layouts of rows 30 and 31 (the partition's final DEF MD5
24da5111, the base top's 36286ca5, the ECO'd top's 0b34acc2). The whole
sign-off runs there used ``--record``, which cannot go with ``--release``.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``signoff run`` ``mussel_top``, whole, ``--record``
     - 28 passed; ``levels`` failed, because that tree had no whole run of the
       partition on its GDS. Setup +27.2 ps (SS), hold +9.4 ps (FF).
   * - ``signoff run`` ``mussel_top_eco``, whole, ``--record``
     - first run: ``frozen`` failed (``runs/`` 17); after the fixes 29 passed,
       ``levels`` failed as above.
   * - ``signoff run`` ``mussel_core``
     - only ``parasitics``, ``power`` and ``ir`` were run there: 0.213% and
       0.337%; its whole run under the release bars on the same DEF passed in
       the first attempt below.
   * - Limit-4 runs of all three
     - pass (``runs/`` 16 and 17)
   * - ``xcheck``, ``scan-check``, ``vt-check``, ``outline-check``
     - pass
   * - Floorplan check, routed
     - the top failed first: ``chain 34 does not reach scan_out[34]``. Repair
       had put a ``CKINVDCx20`` into the chain's link, and the check traced
       only ``BUF``, ``HB`` and ``INV`` cells, while the shift simulation
       passed. The check now traces clock inverters too; then both levels
       pass.
   * - Flat timing, base and ECO'd top
     - pass: setup +20.6 ps, hold +3.2 ps, skew 81.3 to 84.9 ps
   * - ``make signoff-hotspots``, ``make eco-endpoints``
     - pass (the second was written after ``make signoff`` was found to call
       it without a rule)
   * - ``make cell-counts``
     - agrees with sign-off's ``placed_cells`` at both levels
   * - ``make clock-entry``
     - **fail**: ``clk_trunk`` 163.9 um, 95% on M7 at 4.18 ohm/um (rule 4.0),
       7.4 um on M6
   * - ``make handoff``
     - pass; the top's views from the ECO'd layout
   * - ``make view-check``
     - **fail** on the top's ``ahb_`` ports: setup 607.9 against 601.1 ps at
       SS, hold 25.5 against 32.3 ps at SS, 16.5 against 23.3 at TT and 9.7
       against 15.8 at FF (tolerance 5 ps). The partition's part did not run
       there, for want of its whole sign-off run.

Both failures come from the top's tree on the layout with spares. The tree
builder put ``clk_root`` at x = 122.09 um, 5 um west of the trunk (127.17 um
in release 1.1), and the trunk jogged on M6 to reach it. It also hung seven
``hclk`` buffers directly on the ``hclk`` pin net, one of them
(``clkbuf_1_0_0_hclk``) at y = 195.75 um, 128 um south of the pin: 141 um of
pin wire and 2.3 kOhm, which a Liberty pin gives only as capacitance. In
release 1.1 the pin drove one ``INVx13`` 5 um away.

Row 33 tried both fixes: ``clk_root`` moved within its row to stand under
the trunk before the legalization after the tree, and an entry buffer at the
``hclk`` pin like ``clk``'s. On that top the trunk was 156.8 um, 99% on M7 at
3.65 ohm/um, and the ``hclk`` pin net 0.7 um long, so ``make clock-entry``
passed, with a new rule that the ``hclk`` pin net joins two pins over at most
2 um (it fails on row 30's top: 8 pins over 140.7 um). The partition's DEF was
unchanged (24da5111). Sign-off's ``slack``, ``electrical``, ``clocks``,
``power`` and ``ir`` on that top: setup +32.6 ps at SS, hold +9.1 ps at FF,
27.57 mW, but the drop on VDD was 1.626% at ``load_slew8492`` (131.68,
156.06), at the crossing beside the moved root, over the 1.6% limit (VSS
passed). Moving the root after the tree had drawn slew buffers to the crossing
once before (row 29), so the move was withdrawn.

Row 34 kept the ``hclk`` entry alone. Its top did not reach the end of the
flow: detailed routing in the top's ECO stage gave up after seven rounds with
24 markers (55 partway) in the east band around (238.6 to 239.4, 156 to 161)
um on M2 to M6, where row 30 had routed clean, and the stage stopped
(RCX-0577: 38 faults of the layout). The router reported more nets than
tracks there, in the 1 um gap between the east partitions and the east band's
fence. The entry was
withdrawn as well. The rule on the ``hclk`` pin net stays in ``make
clock-entry``, which therefore fails on both counts on the current layout.
The committed flow builds the layouts of rows 30 and 31 again.

First attempt
-------------

``make release`` was started in a fresh clone of commit cc05b22 with an empty
build folder at 16:08 UTC. Its layouts are those of rows 30 and 31, so it
would have failed at ``make clock-entry`` and ``make view-check`` like the
rehearsal. It rebuilt the three final DEFs byte for byte those of the working
tree (24da5111, 36286ca5 and 0b34acc2) and signed off the partition whole
under the release bars::

  SIGNOFF PASS mussel_core: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` passed (17 of 17 figures within 2% of ``runs/signoff.csv``), and
``drc`` found nothing. The run was then stopped at 17:24, at the start of the
base top's sign-off.

Release 1.2 therefore has no clean run yet. What it needs: the whole
sign-off of the rebuilt top and ECO'd top with ``--record``, the records
committed, and ``make release`` from a clean checkout of that commit.
