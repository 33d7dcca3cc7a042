Release 1.1
===========

``make release`` ran in a fresh clone of commit d6b7cba with an empty build
folder, from 06:50 to 08:39 (108 minutes). It rebuilt both levels to GDS. The
partition's final DEF came out byte for byte that of release 1.0 (MD5
6ec465bd), and the top's that of the working build of row 26 (MD5 958dca8f).
Every step passed::

  SIGNOFF PASS mussel_core: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mussel_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  xcheck: PASS
  scan-check mussel_core: PASS
  scan-check mussel_top: PASS
  vt-check: PASS (SLVT at most 28% of each level's cells)
  outline-check: PASS
  flat-timing slow: setup WNS 62.66 ps, TNS 0.00 ps
  flat-timing typical: setup WNS 179.53 ps, TNS 0.00 ps
  flat-timing fast: hold WNS 3.60 ps, TNS 0.00 ps
  flat-timing: PASS
  make signoff: every step passed
  clock-trunk: clk_trunk keeps its rule, 99% on M7 at 3.65 ohm/um
  view-check: PASS

Both reports carry ``"release": true``, and ``lock``, ``record`` and both
``die_area_um2`` goals passed. ``make cell-counts`` agreed with sign-off's
``placed_cells`` at both levels (27,940 and 15,179).

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
     - Flat
   * - Setup slack, SS
     - +185.7 ps
     - +65.3 ps
     - +62.7 ps
   * - Hold slack, FF
     - +10.9 ps
     - +5.0 ps
     - +3.6 ps
   * - Clock skew, ``clk`` registers (SS, TT, FF)
     - –
     - –
     - 40.6, 50.5, 55.2 ps
   * - Power of the workload (estimate)
     - 24.65 mW
     - 124.12 mW, all levels
     - –
   * - Drop of the workload, VDD / VSS (estimate)
     - 0.254% / 0.283%
     - 1.269% / 1.181%
     - –
   * - Drop of the limit-4 run, VDD / VSS (estimate)
     - 0.247% / 0.327%
     - 1.271% / 1.187%
     - –
   * - Placed cells
     - 27,940
     - 15,179
     - 126,939 in the block
   * - SLVT share
     - 0.1%
     - 2.0%
     - –
   * - Mutants caught (all, control)
     - 100%, 95%
     - 96.7%, 100%
     - –
   * - Views against sign-off, largest group difference (SS, TT, FF)
     - 3.6, 3.5, 3.0 ps
     - 1.7, 2.3, 4.6 ps
     - –

The partition's figures equal those of run 13. The top's are discussed in
`The top's clock entry <14_clock_entry.rst>`_.
