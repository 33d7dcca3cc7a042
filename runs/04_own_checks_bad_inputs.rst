Own checks on bad inputs
========================

Each of the project's own checks was run once on a deliberately bad input and
failed as it should.

Floorplan check
---------------

``scripts/check_floorplan.py`` on altered layouts under ``build/flow_checks``:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - partition with its west channel buffer turned to face outward
     - exit 1, 2 failures::

         FAIL macro g_channel\[0\].u_ram.u_ram (N) faces its pins outward
         FAIL macro g_channel\[0\].u_ram.u_ram on the west edge is N
   * - top with ``u_core1`` unmirrored and ``u_core3`` moved 1 um
     - exit 1: wrong orientation, a 12.976 um channel, 545 pads of ``u_core3``
       without a landing, rows inside its halo
   * - partition configuration with ``MAX_ROUTING_LAYER`` at M7
     - exit 1, 1 failure

Placement checks
----------------

``flow/scripts/placement_checks.tcl`` on a copy of the partition's globally
placed database with one channel buffer moved onto the other and one cell's
VDD pin disconnected::

  placement check: g_channel\[0\].u_ram.u_ram overlaps g_channel\[1\].u_ram.u_ram
  placement check: _23765_/VDD is on no supply net
  placement check: 4 macros, 2 faults

The run exited 1. On the real databases of both levels it reports 4 and 8
macros and no fault.

Equivalence
-----------

The partition's synthesized netlist with one AND2 changed to OR2 gave
``NOT-EQUIVALENT`` (exit 1) after 57 s, against ``EQUIVALENT`` in 10 s on the
real netlist.
