Own checks and coverage on the placed design
============================================

The project's own checks (``make own-checks``) ran on the placed layouts of
commit ebc67b7, and the sign-off command's coverage check on the RTL and bench
of commit 55ef962.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - Four-state reset simulation (``xcheck``)
     - pass
     - 2,226 ``clk`` and 839 ``hclk`` samples after release with no control
       output unknown; one frame converged and one failed on the way
   * - Scan shift, partition
     - pass
     - 8 chains of 520, 4,160 scan flops, none inverting
   * - Scan shift, top
     - pass
     - 40 chains, 20,256 scan flops: 32 partition chains of 520, 7 top chains
       of 450 to 451, the ``hclk`` chain of 463; 8 synchronizer flops on no
       chain
   * - Vt mix
     - pass
     - SLVT 0.3% of the partition's 25,775 cells, 3.6% of the top's 12,442
   * - Outline and utilization
     - pass
     - partition 1.401:1 at 48.0%, top 1.200:1
   * - Flat timing, placed netlists without parasitics, ideal clocks
     - fail (expected before hold repair)
     - setup +149.6 ps at SS; hold -19.7 ps at FF, at the fallback buffer's
       SRAM inputs
   * - Coverage, ``mussel_top``
     - pass
     - 100% of lines, 100% of branches
   * - Coverage, ``mussel_core``
     - pass
     - 100% of lines, 100% of branches

Each own check failed once on a bad input: a loader register without its
reset (``in_free is 000000000000xxxx at 32.028 ns``, xcheck FAIL), two swapped
chain links (``200 of 4160 scan flops are on no chain``) and a scan enable tied
low (``chain 3: 399 of 536 cycles differ``), a layout with AO32, OA332 and INV
cells turned SLVT (40.6%, FAIL), a transposed outline (0.714:1, FAIL) and a
layout without its macros (25.3%, FAIL), and a 700 ps clock in flat timing
(setup WNS -91.43 ps, FAIL).
