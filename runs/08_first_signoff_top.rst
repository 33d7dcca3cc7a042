First whole sign-off of the top
===============================

``signoff run signoff/mussel_top.toml --record`` (32 minutes) ran on the
routed top of commit e59f3b4 with the partition's routed views, after the
partition's own whole run had passed on the same GDS. 26 checks passed,
``levels`` and ``goals`` among them; three failed::

  FAIL  structure    5 of 6 items passed
          fail unread_input: 8 unread inputs not listed under [[allow]] what = "unread_input": ahb_hburst[0], ahb_hburst[1], ahb_hburst[2], ahb_hprot[0], ahb_hprot[1] and 3 more
  FAIL  crossings    3 of 5 items passed
          fail unlisted/func: 227 crossings with no [[crossing]] entry: u_config_link.request (clk) to u_register_block.u_request_sync.meta (hclk), ...
  FAIL  drc          3 of 5 items passed
          fail rule/M4.W.3: 1998 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (16.85, 314.18) in mussel_top, ... ; stock blocks have none
          fail rule/M6.W.2: 684 of 'Max. vertical width of M6 : 640nm' at (241.76, 81.94) in mussel_top, ... ; stock blocks have none
  SIGNOFF FAIL mussel_top (not signed off): 26 passed; failed: structure, crossings, drc

The first two were gaps in the configuration, not in the design: the AHB-Lite
inputs that the specification ignores (``ahb_hburst``, ``ahb_hprot``,
``ahb_htrans[0]``) were not listed as unread, and the handshake's crossings had
no entry. With the synchronizers, the two qualified data crossings (transfer
register and counter snapshot) and the reset listed, ``--only
structure,crossings`` passes (7 of 7 and 8 of 8). The DRC markers stand in
``signoff/pending``; their cause is not yet diagnosed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - Setup slack, slow corner
     - +38.7 ps
     - 0
   * - Hold slack, fast corner
     - +5.2 ps
     - 0
   * - Clock skew and insertion of the top's own registers
     - 29.5 ps, 391 ps mean at SS
     -
   * - Power of the workload, all levels
     - 125.6 mW, of which 112.0 mW in the four partitions and four SRAMs
       (estimate: SRAM power is the specification's)
     -
   * - Static IR drop at that power, bumps to the partitions' pads and the
       top's cells
     - 1.57% (11.0 mV)
     - 1.6%
   * - Cells in all levels
     - 102,026
     -
   * - Utilization of the top, with the partitions as macros
     - 79.1%
     -

The top's drop of 1.57% leaves 0.03 points of its 1.6% share; with the
partition's 0.27% the two levels add to 1.84% at the workload's power, against
2.4% for both shares together. This is the baseline for the next grid change,
which the thin margin at the top calls for. The hot spot's place and layer are
in the run's ``ir`` folder and have not been read out yet.

Flat timing
-----------

``make flat-timing FLAT_TOP_OUT=build/signoff/mussel_top
FLAT_CORE_OUT=build/signoff/mussel_core`` read both levels' final netlists and
extracted parasitics, with the partition's under each of the four instances,
and propagated the clocks:

.. list-table::
   :header-rows: 1

   * - Corner
     - Slack
     - ``clk`` skew across 19,799 registers
     - Insertion
   * - SS, setup
     - +31.5 ps
     - 34.8 ps
     - 402.0 to 436.9 ps
   * - FF, hold
     - +5.2 ps
     - 29.7 ps
     - 244.1 to 273.9 ps

Both pass; the skew across the hierarchy is a third of the 100 ps target.
