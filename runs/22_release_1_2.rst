Release 1.2
===========

``make release`` ran in a fresh clone of commit 044c3ea with an empty build
folder, from 05:03 to 06:22 (79 minutes). It rebuilt both levels to GDS: the
partition's final DEF came out byte for byte 24da5111 and the top's d1a304e8,
the layouts of run table rows 40 and 46. Every step passed::

  SIGNOFF PASS mussel_core: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mussel_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  xcheck-rtl: PASS
  xcheck-core: PASS
  xcheck-top: PASS
  scan-check mussel_core: PASS
  scan-check mussel_top: PASS
  vt-check: PASS (SLVT at most 28% of each level's cells)
  outline-check: PASS
  flat-timing slow: setup WNS 74.26 ps, TNS 0.00 ps
  flat-timing typical: setup WNS 180.26 ps, TNS 0.00 ps
  flat-timing fast: hold WNS 8.37 ps, TNS 0.00 ps
  flat-timing: PASS
  make signoff: every step passed
  clock-trunk: clk_trunk keeps its rule, 100% on M7 at 3.54 ohm/um
  view-check: PASS
  release rc=0

Both reports carry ``"release": true``; ``record`` and the goals passed at
both levels, and ``xcheck-fault`` saw each of its three planted faults fail.
``make cell-counts`` agreed with sign-off's ``placed_cells`` at both levels
(27,840 and 16,984).

The clone lay outside the folder that holds the specification's locked
limits, so sign-off found no lock to compare and gave ``lock`` as not
applicable at both levels (release 1.1's run, in a clone beside that folder,
passed it). ``signoff run --only lock`` on each configuration, in a clone of
044c3ea beside that folder, passed: 2 of 2 items at each level. The
configurations and limits are the same files in both clones.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mussel_core``
     - ``mussel_top``
   * - Setup at SS / hold at FF (sign-off)
     - +185.7 / +10.4 ps
     - +68.0 / +8.3 ps
   * - ``clk`` port skew in ``func``, worst corner (SS)
     - 11.3 ps (limit 47.05)
     - 31.9 ps (limit 47.05)
   * - Drop VDD / VSS, workload (estimate)
     - 0.213% / 0.337% (limit 0.8%)
     - 1.086% / 1.099% (limit 1.6%)
   * - Drop VDD / VSS, limit-4 workload (estimate)
     - 0.213% / 0.319%
     - 1.089% / 1.103%
   * - Power, workload / limit-4 (estimate)
     - 24.58 / 23.65 mW
     - 124.15 / 126.16 mW, the partitions included
   * - Placed cells / utilization
     - 27,840 / 49.3%
     - 16,984 / 79.2%
   * - Mutants caught, all / control
     - 100% / 95%
     - 96.7% / 100%
   * - Coverage, lines / branches
     - 100% / 100%
     - 100% / 100%

Flat timing over all 19,864 ``clk`` registers: skew 55.0, 49.6 and 55.3 ps
at SS, TT and FF (target 100), insertion 455.1 to 510.1 ps at SS.

The worst drop of the top lies on M1 at (131.62, 97.74) um, in the rows beside
the channel (VDD, ``rebuffer2045``), and at (133.46, 0.81) um on the south
edge (VSS); the worst inside an SRAM is 6.31 mV in ``u_reorder``'s bank 0.

View check (``build/handoff/view_check.txt``), model minus sign-off, worst
slack of each port group: the partition within 0.2 ps at every corner but
``scan_`` (-1.6 / +2.1 ps); the top within 2.1 ps but ``pt_in_`` (hold +3.5
ps at SS, setup -3.4 ps at TT). Tolerance 5 ps. Geometry and identity pass at
both levels: the hand-off's partition LEF and Liberty are the files that the
top's sign-off read.

Cell counts (``make cell-counts``):

====================================  =======  ============  ==========  ============  ======  ============  =====
level                                   logic  hold buffers  clock tree  other repair  spares  placed cells  SRAMs
====================================  =======  ============  ==========  ============  ======  ============  =====
mussel_core                            23,284         1,431         377         2,493     255        27,840      4
mussel_top                              8,636         3,798         302         3,576     672        16,984      4
block (mussel_top and 4 mussel_core)  101,772         9,522       1,810        13,548   1,692       128,344     20
====================================  =======  ============  ==========  ============  ======  ============  =====
