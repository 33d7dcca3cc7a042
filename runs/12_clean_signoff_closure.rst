``make signoff`` from a clean checkout after the hold closure
=============================================================

``make signoff`` ran in a fresh clone of commit dcd388d with an empty build
folder, from 20:28 to 21:47. It rebuilt both levels to GDS; their final DEFs
came out byte for byte equal to those of rows 17 and 20 in the working build.
Every step passed::

  SIGNOFF PASS mussel_core: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mussel_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  xcheck: PASS
  scan-check mussel_core: PASS
  scan-check mussel_top: PASS
  vt-check: PASS (SLVT at most 28% of each level's cells)
  mussel_core  utilization 49.4% (target 48% within 2 points)  pass
  outline-check: PASS
  flat-timing: PASS
  make signoff: every step passed

``record`` passed at both levels, so every main figure lies within 2% of
``runs/signoff.csv`` (recorded from rows 17 and 18), and both ``die_area_um2``
goals passed (15,689 um² against at most 15,700, and 87,302 um² against at
most 87,400). ``signoff/pending`` is empty.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
     - Flat
   * - Setup slack, SS
     - +185.7 ps
     - +76.0 ps
     - +72.9 ps
   * - Hold slack, FF
     - +10.9 ps
     - +7.5 ps
     - +4.4 ps
   * - Clock skew, ``clk`` registers
     - –
     - –
     - 43.2 ps (SS), 55.8 ps (FF), 19,799 registers
   * - Hold buffers
     - 1,644
     - 2,300
     - –
   * - Standard-cell area
     - 4,127.0 um²
     - 2,265.8 um²
     - –
   * - Power of the workload (SRAM power is the specification's estimate)
     - 24.65 mW
     - 124.23 mW, all levels
     - –
   * - Power of the limit-4 run
     - 23.74 mW
     - 126.58 mW, all levels
     - –
   * - SLVT share of cells
     - 0.1%
     - 2.9%
     - –

Against record 10: setup +185.8, +37.7 and +38.2 ps; hold +10.2, +4.6 and
+4.66 ps; skew 69.7 ps; 3,075 and 7,084 hold buffers; 4,240.0 and 2,684.3 um²;
24.72 and 126.3 mW.

Worst paths
-----------

From sign-off's ``timing/func/SS/setup.rpt`` and ``timing/func/FF/hold.rpt``
of each level, and from flat timing's reports:

.. list-table::
   :header-rows: 1

   * - Level, check
     - Start
     - End
     - Slack
     - What limits it
   * - Partition, setup
     - ``u_loop.issued_select[159]``
     - ``u_loop.read_unsatisfied[189]``, ``[181]``, ``[173]``
     - +185.7, +186.2, +186.9 ps
     - The syndrome read's select logic, fourteen AND-OR levels from a select
       flop with a fanout of 17
   * - Partition, hold
     - ``u_drain.ret_data[21]``, ``u_loop.issued_select[117]``, ``[140]``
     - the scan input of ``ret_data[39]``, ``issued_select[118]``, ``[6]``
     - +10.9, +11.1, +11.3 ps
     - Scan links between flops on different leaves, held at the ECO's 5 ps
       margin plus what the router's extraction reads above sign-off's
   * - Top, setup
     - ``fb_ready``
     - ``u_fallback_buffer.u_queue.count[2]``, ``count[1]``, the output
       gate's enable
     - +76.0, +85.5, +91.6 ps
     - The input's 470 ps budget, then the fallback queue's count update
       through two full adders
   * - Top, hold
     - ``pt_in_data[24]``, ``u_register_block.staged_seed[25]``,
       ``ahb_hwdata[13]``
     - ``u_pass_through.stage_data[24]``, ``transfer_threshold[16]``,
       ``hrdata[13]``
     - +7.5, +9.6, +9.7 ps
     - Input ports with a minimum delay of 0 at the mean clock arrival, into
       flops clocked later than the mean, and a scan link of the ``hclk``
       chain
   * - Flat, setup
     - ``fb_ready``
     - ``u_fallback_buffer.u_queue.count[2]``
     - +72.9 ps
     - As at the top; the partitions' registers, 84% of the mean, sit 2 to
       3 ps late at SS
   * - Flat, hold
     - ``pt_in_data``
     - ``u_pass_through.stage_data``
     - +4.4 ps
     - As at the top; the partitions sit 2 ps early at FF, which moves flat
       timing's mean arrival and the port budgets with it

Flat timing reads the top's ports 3.1 ps tighter than the top's own run at
both corners, the residual of the partitions' clock balance.

Static drop
-----------

The drop figures are estimates, because the SRAMs are abstracts with the
specification's power. The limits are 0.8% for the partition and 1.6% for the
top at the workload's power.

.. list-table::
   :header-rows: 1

   * - Run
     - Record 10 (VDD / VSS)
     - This run (VDD / VSS)
     - Worst place, this run
   * - Partition, workload
     - 0.25% / 0.32%
     - 0.254% / 0.283%
     - VSS 1.98 mV, M1 rail under ``clkbuf_leaf_71_clk`` at (22.4, 146.6) um,
       north edge beside the west SRAM column
   * - Partition, limit-4 run
     - 0.25% / 0.32%
     - 0.247% / 0.327%
     - VSS 2.29 mV, M1 under ``input221`` at (31.2, 0.8) um, the pin edge
   * - Top, workload
     - 1.24% / 1.19%
     - 1.031% / 1.237%
     - VSS 8.66 mV, M1 under ``hold7599`` at (133.9, 2.4) um, the south edge
       at the mouth of the vertical channel; VDD 7.22 mV at (131.7, 167.4)
       um, the centre crossing
   * - Top, limit-4 run
     - 1.25% / 1.19%
     - 1.092% / 1.242%
     - VSS 8.70 mV at the same place; VDD 7.65 mV at (251.5, 84.8) um, east
       of the south-east partition

A static drop scales with the power, so at 1.25 times the workload's power
the two levels' drops add to 1.61% (VDD) and 1.90% (VSS), and at 1.25 times
the limit-4 run's power to 1.67% and 1.96%, against 3% per rail.

DRC beyond one sample
---------------------

Sign-off's deck checks a sample of windows. Besides the sample of the whole
runs, ``signoff run --only drc`` ran with ``--seed 2`` and ``--seed 3`` at
each level, on the same layouts (the partition of row 17, whose DEF the clean
run reproduced, and the top of row 20):

.. list-table::
   :header-rows: 1

   * - Level, seed
     - Windows
     - Judged markers
     - Markers in rules that stock blocks break too
   * - Partition, whole run
     - 36 of 165
     - 0
     - 13,808 in 7 rules
   * - Partition, seed 2
     - 36 of 165
     - 0
     - 13,454 in 8 rules (V2.M3.AUX.2 8,972, M4.S.5 1,527, M1.S.2 1,472,
       LIG.S.4-5 1,460, others 23)
   * - Partition, seed 3
     - 36 of 165
     - 0
     - 13,553 in 7 rules
   * - Top, whole run
     - 179 of 891
     - 0
     - 138,050 in 15 rules
   * - Top, seed 2
     - 179 of 891
     - 0
     - 137,821 in 15 rules
   * - Top, seed 3
     - 179 of 891
     - 0
     - 135,627 in 15 rules

No marker that sign-off judges was found, so no layout script changed.

Not done
--------

* The partition's setup reads 7.3 ps worse in the flow than in sign-off,
  from the router's extractor (record 11); it is on the safe side and was
  left.
* The SRAM hold buffers (451 in the partition, 396 at the top) stay; three
  ways to clock the SRAMs earlier gained nothing (record 11).
* Sign-off's ``mutants`` still counts partition 102, which only the bench's
  own runner catches.
* The three seeds cover at most 108 of the partition's 165 windows and 537
  of the top's 891, with overlaps.
