Release 1.0
===========

Release 1.0 of Mussel-LDPC is commit 7b611d4. It is the decoder block
``mussel_top`` with its four ``mussel_core`` partitions, signed off at both
levels at 1.0625 GHz, with the views and reports that chip integration needs.
The RTL has been frozen since commit 28cfa8d.

Contents
--------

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
--------

``make release`` ran from a clean checkout of 7b611d4 (``runs/`` 13). It
rebuilt both levels to GDS, byte for byte the layouts of run 12. Under the
release bars (``signoff run --release``) sign-off gave SIGNOFF PASS for
``mussel_core`` (29 checks) and for ``mussel_top`` (30 checks) with nothing
open, and every own check of ``make signoff`` passed. ``make handoff`` built
every view and report of both levels. ``make view-check``, the last step,
failed on the top's timing views, the one listed miss below. The figures are
in the README's table of targets.

Listed misses
-------------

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
---------------------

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
