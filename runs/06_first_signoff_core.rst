First whole sign-off of the partition
=====================================

The partition was taken through its clock tree, routing, the ECO stage and
fill, and the whole sign-off ran on it (``signoff run
signoff/mussel_core.toml``, 24 minutes). RTL and bench of commit 55ef962; the
layout came from the flow that the commit after this record lands, in the
state of its routed database of 08:32.

Every check passed but ``record``, which needs ``runs/signoff.csv`` written
by a run with ``--record``::

  PASS  placement, grid, size, structure, design, crossings, rtl, equiv, lvs,
        parasitics, electrical, corners, slack, macros, bench, coverage,
        routing, gatesim, exceptions, constrained, clocks, sdc, drc, mutants,
        power, ir
  ERROR record       0 of 1 items passed
          error run: runs/signoff.csv has no row for mussel_core: run once with --record, and commit it
  SIGNOFF FAIL mussel_core (not signed off): 27 passed; failed: record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - Setup slack, slow corner
     - +187 ps
     - 0
   * - Hold slack, fast corner
     - +9.4 ps
     - 0
   * - Clock skew, insertion delay
     - 21 ps, 259 ps
     - 100 ps across the hierarchy
   * - Clock slew at typical
     - 23.7 ps
     - 60 ps
   * - Power of the workload (power virus, limit 8)
     - 24.7 mW, of which SRAMs 13.3 mW (estimate: the SRAM power is the
       specification's figures)
     -
   * - Static IR drop at that power
     - 0.27% (1.9 mV)
     - 0.8%
   * - Utilization after routing
     - 49.9%
     - 48% planned
   * - Cell area
     - 4,208 um²
     -
   * - Wire length
     - 306,911 um (M2 45,000, M3 87,100, M4 92,700, M5 82,200)
     -
   * - Coverage
     - 100% of lines and branches
     - 90%

The drop and the power rest on the SRAMs' abstract views and the
specification's SRAM power, so they are estimates. The partition's own drop
of 0.27% at the workload's power is a third of its 0.8% share; this is the
baseline for later grid changes. A run with ``--record`` that followed was
spoiled by a rebuild of the layout during the run, which left the GDS and the
DEF of different builds (``drc`` failed on ``gds/wires`` and ``gds/cells``);
it is not counted.
