Runs
====

Each row is a run that decided something. The records beside this file give
the paths or report lines, the diagnosis and what followed. Timing is at the
slow corner (SS, 0.63 V, 100 C) with 5% derates, 10% on the typical-only SRAM
views, 28 ps setup uncertainty and ideal clocks before the clock tree. Every
figure that rests on the SRAM abstracts (typical view only) is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um²)
     - Record
   * - 1
     - ``mussel_core``
     - synthesis
     - +48 (estimate)
     - 0
     - –
     - –
     - –
     - 6,791 (3,351 cells)
     - `First synthesis <01_first_synthesis.rst>`_
   * - 2
     - ``mussel_top``
     - synthesis
     - +3 (estimate)
     - 0
     - –
     - –
     - –
     - 4,912 (1,472 own cells)
     - `First synthesis <01_first_synthesis.rst>`_
   * - 3
     - ``mussel_core``
     - detailed placement
     - +157
     - 0
     - -10
     - –
     - –
     - 7,481 (48.0%)
     - `First placement <02_first_placement.rst>`_
   * - 4
     - ``mussel_top``
     - global placement, first floorplan
     - -303
     - -40,284
     - –
     - –
     - –
     - –
     - `First placement <02_first_placement.rst>`_
   * - 5
     - ``mussel_top``
     - detailed placement
     - -6
     - -12
     - -2
     - –
     - –
     - 68,540 (2,274 own cells)
     - `First placement <02_first_placement.rst>`_
   * - 6
     - ``mussel_top``
     - detailed placement, RTL of 28cfa8d and a 100 ps scan budget in function
     - +109
     - 0
     - -2
     - –
     - –
     - 68,566 (2,300 own cells)
     - `First placement <02_first_placement.rst>`_
   * - 7
     - ``mussel_core``
     - routed, ECO, final
     - +188 (sign-off)
     - 0
     - +10 (FF)
     - 0 over real capacity
     - 0
     - 7,802 (50.0%)
     - `First routing <07_first_routing.rst>`_, `First whole sign-off <06_first_signoff_core.rst>`_
   * - 8
     - ``mussel_top``
     - routed, ECO, final
     - +38.7 (sign-off)
     - 0
     - +5.2 (FF)
     - 0 over real capacity
     - 0
     - 2,585 own cells
     - `First routing <07_first_routing.rst>`_, `First whole sign-off of the top <08_first_signoff_top.rst>`_
   * - 9
     - both
     - mutants
     - –
     - –
     - –
     - –
     - –
     - –
     - `First mutant run <03_first_mutants.rst>`_
   * - 10
     - ``mussel_core``
     - routed, grid change, whole sign-off
     - +185.8 (sign-off)
     - 0
     - +10.2 (FF)
     - 0 over real capacity
     - 0
     - 7,823 (50.2%)
     - `Grid and drop <09_grid_drc_and_drop.rst>`_, `Sign-off after the grid change <10_signoff_after_grid.rst>`_
   * - 11
     - ``mussel_top``
     - routed, grid change, hold margin 5 ps
     - +56.6 (sign-off)
     - 0
     - +5.3 (FF), -4.23 flat
     - 0 over real capacity
     - 0
     - 2,533 own cells
     - `Sign-off after the grid change <10_signoff_after_grid.rst>`_
   * - 12
     - ``mussel_top``
     - routed, hold margin 20 ps, SIGNOFF PASS
     - +37.7 (sign-off), +38.2 flat
     - 0
     - +4.6 (FF), +4.66 flat
     - 0 over real capacity
     - 0
     - 2,685 own cells
     - `Sign-off after the grid change <10_signoff_after_grid.rst>`_
   * - 13
     - ``mussel_core``
     - routed, scan order by leaf, SRAM clocks on the nearest leaf
     - –
     - –
     - –
     - –
     - –
     - 2,493 hold buffers, 49.7%
     - `Hold buffers and correlation <11_hold_buffers_and_correlation.rst>`_
   * - 14
     - ``mussel_core``
     - routed, SRAM clocks tapped off the trunk, whole sign-off
     - +167.7 (sign-off)
     - 0
     - +11.2 (FF)
     - 0 over real capacity
     - 0
     - 1,720 hold buffers, 49.3%
     - `Hold buffers and correlation <11_hold_buffers_and_correlation.rst>`_
   * - 15
     - ``mussel_top``
     - routed, hold margin 20 ps with repair after global routing
     - +11.8 (flow, ECO)
     - 0
     - +9.8 (flow, ECO)
     - 0 over real capacity
     - –
     - 2,826 hold buffers
     - `Hold buffers and correlation <11_hold_buffers_and_correlation.rst>`_
   * - 16
     - ``mussel_core``
     - clock tree, SRAM clocks behind a buffer beside a tree buffer
     - +165.2 (flow)
     - 0
     - +8.1 (flow)
     - –
     - –
     - 1,252 hold buffers after the tree
     - `Hold buffers and correlation <11_hold_buffers_and_correlation.rst>`_
   * - 17
     - ``mussel_core``
     - routed, hold repaired after the tree and in the ECO, SIGNOFF PASS
     - +185.7 (sign-off)
     - 0
     - +10.9 (FF)
     - 0 over real capacity
     - 0
     - 1,644 hold buffers, 49.4%
     - `Hold buffers and correlation <11_hold_buffers_and_correlation.rst>`_, `Clean sign-off after the closure <12_clean_signoff_closure.rst>`_
   * - 18
     - ``mussel_top``
     - routed, as row 17, partitions balanced at FF in the ECO
     - +78.9 (sign-off), +69.5 flat
     - 0
     - +6.4 (FF), +6.4 flat
     - 0 over real capacity
     - 0
     - 1,916 hold buffers
     - `Hold buffers and correlation <11_hold_buffers_and_correlation.rst>`_
   * - 19
     - ``mussel_top``
     - routed, partitions balanced for both corners, whole sign-off in a clean checkout
     - +77.7 (flow, ECO)
     - 0
     - -0.18 (FF, sign-off), +3.9 (flow)
     - 0 over real capacity
     - 0
     - 1,902 hold buffers
     - `Hold buffers and correlation <11_hold_buffers_and_correlation.rst>`_
   * - 20
     - ``mussel_top``
     - routed, ECO keeping 10 ps of hold, ``make signoff`` from a clean checkout, SIGNOFF PASS
     - +76.0 (sign-off), +72.9 flat
     - 0
     - +7.5 (FF), +4.4 flat
     - 0 over real capacity
     - 0
     - 2,300 hold buffers
     - `Clean sign-off after the closure <12_clean_signoff_closure.rst>`_
   * - 21
     - ``mussel_top``
     - routed, a buffer beside each clock pin after the tree, separate build, withdrawn
     - +63.9 (sign-off)
     - 0
     - +5.65 (FF, sign-off)
     - 0 over real capacity
     - –
     - –
     - `Release 1.0 <13_release.rst>`_
   * - 22
     - both
     - routed, ``make release`` from a clean checkout of 7b611d4, SIGNOFF PASS under the release bars
     - +185.7 and +76.0 (sign-off), +72.9 flat
     - 0
     - +10.9 and +7.5 (FF), +4.4 flat
     - 0 over real capacity
     - 0
     - 1,644 and 2,300 hold buffers
     - `Release 1.0 <13_release.rst>`_
   * - 23
     - ``mussel_top``
     - routed, a clock entry buffer and a root buffer placed before the tree, 0.16 um M7 trunk, sign-off failed ``electrical`` and ``ir``, withdrawn
     - +79.1 (flow)
     - 0
     - +6.7 (flow)
     - 0 over real capacity
     - 0
     - –
     - `The top's clock entry <14_clock_entry.rst>`_
   * - 24
     - ``mussel_top``
     - routed, trunk at 0.032, 0.16 and 0.288 um of M7, separate builds
     - 2,193, 582 and 403 ohm of trunk
     - –
     - –
     - –
     - –
     - –
     - `The top's clock entry <14_clock_entry.rst>`_
   * - 25
     - ``mussel_top``
     - routed, row 23 with wires cut at 100 um and a 25% slew margin in the ECO, flat skew 85 ps, withdrawn
     - +40.7 flat
     - 0
     - +0.66 flat
     - 0 over real capacity
     - 0
     - –
     - `The top's clock entry <14_clock_entry.rst>`_
   * - 26
     - ``mussel_top``
     - routed, tree built from the pin and the entry inserted in the tree stage, wires cut at 100 um
     - +65.3 (sign-off), +62.7 flat
     - 0
     - +5.0 (FF), +3.6 flat
     - 0 over real capacity
     - 0
     - 2,345 hold buffers
     - `The top's clock entry <14_clock_entry.rst>`_
   * - 27
     - both
     - routed, ``make release`` from a clean checkout of d6b7cba, SIGNOFF PASS under the release bars, ``make view-check`` passed
     - +185.7 and +65.3 (sign-off), +62.7 flat
     - 0
     - +10.9 and +5.0 (FF), +3.6 flat
     - 0 over real capacity
     - 0
     - 1,644 and 2,345 hold buffers
     - `Release 1.1 <15_release_1_1.rst>`_
   * - 28
     - ``mussel_top``
     - routed, a spare ``SDFHx1`` in each of 49 top groups, withdrawn
     - –
     - –
     - –
     - –
     - about 4,000 (detailed routing failed)
     - 552 ``clk`` tree buffers
     - `Spare cells in both levels <16_spare_cells.rst>`_
   * - 29
     - ``mussel_top``
     - routed, 48 groups without a flop, the tree's root moved to the crossing after the tree, withdrawn
     - –
     - –
     - –
     - –
     - 0
     - drop 1.846% (VDD), over 1.6%
     - `Spare cells in both levels <16_spare_cells.rst>`_
   * - 30
     - both
     - routed with spares (17 groups in the partition, 48 at the top), sign-off ``--record`` of the top
     - +185.7 and +27.2 (sign-off), +20.6 flat
     - 0
     - +10.4 and +9.4 (FF), +3.2 flat
     - –
     - 0
     - 1,431 and 2,466 hold buffers; 255 and 672 spares
     - `Spare cells in both levels <16_spare_cells.rst>`_
   * - 31
     - ``mussel_top_eco``
     - metal-only ECO on row 30's top: 12 spares, 26 nets rerouted on M2 to M4
     - +27.2 (sign-off), +20.6 flat
     - 0
     - +9.4 (FF), +3.2 flat
     - –
     - 0
     - no cell added, removed, resized or moved
     - `Metal-only ECO at the top <17_metal_eco.rst>`_
   * - 32
     - all three
     - rehearsal of ``make release`` on rows 30 and 31, and ``make release`` from a clean checkout of cc05b22, stopped: ``make clock-entry`` and ``make view-check`` failed on the top's tree
     - as rows 30 and 31
     - 0
     - as rows 30 and 31
     - –
     - 0
     - trunk 4.18 ohm/um; ``ahb_`` views 6.8 ps off
     - `Release 1.2: rehearsal and first attempt <18_release_1_2_rehearsal.rst>`_
   * - 33
     - ``mussel_top``
     - routed, the root moved under the trunk within its row and an entry buffer at the ``hclk`` pin; sign-off's timing and drop only; the root's move withdrawn
     - +32.6 (sign-off)
     - 0
     - +9.1 (FF)
     - –
     - 0
     - trunk 3.65 ohm/um; drop 1.626% (VDD), over 1.6%
     - `Release 1.2: rehearsal and first attempt <18_release_1_2_rehearsal.rst>`_
   * - 34
     - ``mussel_top``
     - the ``hclk`` entry buffer alone; withdrawn
     - –
     - 0
     - –
     - –
     - 24 (ECO stage's detailed routing; 55 partway)
     - stage stopped, RCX-0577
     - `Release 1.2: rehearsal and first attempt <18_release_1_2_rehearsal.rst>`_
   * - 35
     - ``mussel_top``
     - trunk's jogs at its width, ``hclk`` entry; sign-off whole, stopped after ``ir``
     - +17.1 (sign-off)
     - 0
     - +3.7 (FF)
     - –
     - 0
     - trunk 3.55 ohm/um; drop 1.749% (VDD) at the crossing, over 1.6%
     - `Release 1.2: clock entry and the crossing <19_clock_entry_and_crossing.rst>`_
   * - 36
     - ``mussel_top``
     - cells inside a fence join it before each legalization; withdrawn
     - –
     - –
     - –
     - –
     - 0
     - joins at placement only
     - `Release 1.2: clock entry and the crossing <19_clock_entry_and_crossing.rst>`_
   * - 37
     - ``mussel_top``
     - both pass-through stages fenced at their edges; withdrawn
     - –
     - –
     - –
     - –
     - 4 (ECO stage, stopped)
     - root 95 um north, trunk 5.27 ohm/um; 2,911 hold buffers
     - `Release 1.2: clock entry and the crossing <19_clock_entry_and_crossing.rst>`_
   * - 38
     - both tops
     - output registers fenced at the south edge; sign-off of the ECO'd top's timing and drop
     - +38.1 (sign-off, ECO'd top)
     - 0
     - +5.0 (FF)
     - –
     - 0
     - drop 0.97% and 0.82%; ``clocks`` failed, port skew 49.4 ps
     - `Release 1.2: clock entry and the crossing <19_clock_entry_and_crossing.rst>`_
   * - 39
     - ``mussel_top``
     - late clock gate lifted one level; sign-off of the top, whole
     - +61.2 (sign-off)
     - 0
     - +4.75 (FF); flat -6.6
     - –
     - 0
     - top: 28 passed, ``levels`` failed; flat hold failed
     - `Release 1.2: clock entry and the crossing <19_clock_entry_and_crossing.rst>`_
   * - 40
     - both tops
     - the pass-through's input paths repaired 12 ps beyond sign-off's hold; the ECO routes on M2 to M5; sign-off ``--record`` of the top and the ECO'd top
     - +39.6 (sign-off), +38.3 flat
     - 0
     - +8.7 (FF), +4.9 flat
     - –
     - 0
     - top 903fb506, ECO'd 1ca19535; the partition's views 5.1 ps off at SS
     - `Release 1.2: clock entry and the crossing <19_clock_entry_and_crossing.rst>`_
   * - 41
     - ``mussel_top``
     - the three mends (output queue of six words); detailed routing failed
     - +18.4 (global route)
     - 0
     - -28.2 (global route)
     - tightest 140%
     - 109
     - channel's east end crowded by logic without a unit name
     - `The top's three mends and its new layout <20_top_mends.rst>`_
   * - 42
     - ``mussel_top``
     - row 41 with every net routed again after the repairs; dropped
     - -74.5 (global route)
     - –
     - -22.6 (extracted)
     - tightest 143%
     - 180 in the ECO
     - clock routes moved, 941 hold buffers
     - `The top's three mends and its new layout <20_top_mends.rst>`_
   * - 43
     - ``mussel_top``
     - logic without a unit name joins the east band; whole sign-off stopped
       before ``drc``
     - +82.8 (flow)
     - 0
     - +10.1 (flow)
     - tightest 105%
     - 0
     - 9277f3b2; ``clocks`` failed, port skew 49.4 ps (FF)
     - `The top's three mends and its new layout <20_top_mends.rst>`_
   * - 44
     - both levels
     - counter copies' reset through two flops; ``make signoff`` (whole
       runs under ``--release``)
     - +81.3 (sign-off), +91.0 flat
     - 0
     - +9.3 (FF), +4.3 flat
     - tightest 108%
     - 0
     - top de7cec24, partition 24da5111; SIGNOFF PASS at both levels
     - `The top's three mends and its new layout <20_top_mends.rst>`_
   * - 45
     - ``mussel_top``
     - partition views on sign-off's extraction; whole sign-off with
       ``--record``
     - +58.3 (sign-off)
     - 0
     - +8.4 (FF)
     - not kept
     - 0
     - d0f3ddbd; SIGNOFF PASS, ``make clock-entry`` failed (trunk 11.5 um,
       0% on M7)
     - `Partition views on sign-off's extraction, and the trunk to the first branch <21_views_and_trunk.rst>`_
   * - 46
     - ``mussel_top``
     - the entry takes the place of the one-load buffer ahead of the first
       branch; whole sign-off with ``--record``, flat timing
     - +68.0 (sign-off), +74.3 flat
     - 0
     - +8.3 (FF), +8.4 flat
     - 211 edges over the adjusted capacity, all with free tracks
     - 0
     - d1a304e8; SIGNOFF PASS, trunk 100% on M7 at 3.54 ohm/um, flat skew
       55.0/49.6/55.3 ps
     - `Partition views on sign-off's extraction, and the trunk to the first branch <21_views_and_trunk.rst>`_
   * - 47
     - both levels
     - ``make release`` from a clean clone of 044c3ea (release 1.2)
     - +68.0 (sign-off), +74.3 flat
     - 0
     - +8.3 (FF), +8.4 flat
     - –
     - 0
     - top d1a304e8, partition 24da5111; SIGNOFF PASS at both levels under
       ``--release``, every own check, ``make view-check`` PASS
     - `Release 1.2 <22_release_1_2.rst>`_

Overflow and DRC are not measured before routing. Hold is repaired after the
clock tree and again in the ECO stage. DRC is the router's count after the ECO
stage.

The failures of the project's own checks on bad inputs are recorded in
`Own checks on bad inputs <04_own_checks_bad_inputs.rst>`_, and their run on
the placed design in
`Own checks and coverage on the placed design <05_own_checks_and_coverage.rst>`_.
