Partition views on sign-off's extraction, and the trunk to the first branch
===========================================================================

Release 1.2 could not be made while the partition's timing views lay 5.1 ps
from sign-off at SS (design review row 119). This record gives the views'
new extraction, the top laid out on them, the fault in the clock entry that
the new top showed and that the top of ``runs/`` 20 already had, its fix,
and the sign-off and release runs that followed. Rows 45 to 47 of the run
table are its layouts. The partition is unchanged: its final DEF is
24da5111.

Views on sign-off's extraction
------------------------------

The partition's Liberty views were written one corner a session, all three
on the flow's own extraction (``6_final.spef``). Sign-off extracts with
settings of its own, and on ASAP7 with one set of rules for all three
corners: its ``SS.spef``, ``TT.spef`` and ``FF.spef`` are one extraction.
Written on the flow's extraction, the models gave the partition's ports a
slack up to 5.1 ps from sign-off's. Written on sign-off's (a run of its
``parasitics`` check alone on the routed partition, 2.5 minutes), they agree
within 0.2 ps in every group but ``scan_``. Model minus sign-off, worst slack
of each port group of ``mussel_core`` (ps), timed by ``scripts/views.mk``'s
rules on 24da5111 against the partition's whole sign-off run of ``runs/`` 20:

.. list-table::
   :header-rows: 1

   * - Group, check
     - SS, flow's
     - SS, sign-off's
     - TT, flow's
     - TT, sign-off's
     - FF, flow's
     - FF, sign-off's
   * - ``in_`` setup / hold
     - -5.1 / +2.0
     - -0.0 / -0.1
     - -3.6 / +2.2
     - -0.0 / -0.1
     - -3.0 / +0.3
     - +0.1 / -0.1
   * - ``cfg_`` setup / hold
     - -5.0 / +1.1
     - -0.2 / -0.2
     - -3.6 / -0.6
     - -0.0 / -0.1
     - -3.1 / +0.1
     - +0.1 / -0.1
   * - ``ret_`` setup / hold
     - -4.8 / -1.7
     - +0.1 / -0.1
     - -3.6 / -0.8
     - +0.1 / -0.1
     - -3.3 / -0.5
     - +0.1 / -0.1
   * - ``sts_`` setup / hold
     - -3.7 / +2.4
     - -0.1 / -0.1
     - -2.1 / +1.3
     - -0.1 / -0.1
     - -1.1 / +0.8
     - -0.2 / -0.0
   * - ``scan_`` setup / hold
     - -1.3 / +2.3
     - -1.6 / +2.1
     - -1.8 / +2.4
     - -1.6 / +2.0
     - -2.1 / +1.9
     - -1.5 / +1.5
   * - ``rst_n`` setup / hold
     - +1.6 / -1.7
     - +0.1 / -0.1
     - +0.6 / -0.9
     - +0.1 / -0.1
     - +0.3 / -0.4
     - +0.1 / -0.1

``flow/layout.mk`` now runs the extraction ahead of the views and writes
each view on its corner's file; the top's layout reads the views through a
content stamp. The extraction run's SPEF body is the whole partition run's
byte for byte (only ``*DATE`` differs).

The top on the new views (row 45)
---------------------------------

Laid out on the new views, the top (final DEF d0f3ddbd, flow setup +64.8 ps,
0 router markers) passed a whole sign-off with ``--record``: SIGNOFF PASS, 29
checks. Setup +58.3 ps at SS, hold +8.4 ps at FF, ``clk`` port skew 30.5 ps,
drop 1.08%, wire 367,984 um. ``make clock-entry`` failed on it::

  clk_trunk: 11.5 um (M2 0.0 M3 0.0 M4 3.1 M5 6.0 M6 2.3), 328 ohm, 2.16 fF, 28.41 ohm/um, 0.188 fF/um
  clock-trunk: FAIL, clk_trunk has 0% of its wire on M7 at 28.41 ohm/um and 2 pins (rule: 95% at most 4.0 ohm/um, 2 pins)

The tree builder had started the ``clk`` tree with a BUFx12f at (131.976,
316.710) um, beside the pin, whose one load was the first branch
(``clkbuf_1_0__f_clk``, BUFx10 at (127.3, 160.4) um, at the crossing). The
entry went in ahead of that buffer, so the trunk was the 11.5 um between
them, and the 157 um down the channel was a net of the tree's own rule.

The top of ``runs/`` 20 (de7cec24), rebuilt from 87e691b, fails the same
rule: there the builder's root was a BUFx5 in the west band at (13.1, 195.8)
um, again of one load, whose branch lay at (12.5, 162.5) um::

  clock-trunk: FAIL, clk_trunk has 52% of its wire on M7 at 3.62 ohm/um and 2 pins (rule: 95% at most 4.0 ohm/um, 2 pins)

``make signoff`` does not run ``make clock-entry``, so ``runs/`` 20 did not
show it; ``make release`` does (design review row 135).

The trunk to the first branch (row 46)
--------------------------------------

``flow/scripts/top_clock_entry.tcl`` now removes every buffer of one load
between the entry and the tree's first branch, with ``remove_buffers``, and
makes that branch ``clk_root``. A removed cell must be a buffer whose output
drives exactly one buffer and no port, and its name must match one cell
before the removal and none after it (FLW 990, 954); the entry must then
drive that one buffer (FLW 991). On this layout one cell goes::

  [INFO FLW-0953] clkbuf_0_clk (BUFx12f_ASAP7_75t_L) at (131.976, 316.710) um drives only clkbuf_1_0__f_clk: removed
  [INFO FLW-0947] clk_root (BUFx10_ASAP7_75t_L) at (127.278, 160.380) um

Every register and all four partition pins lie behind the removed cell, so
the tree's balance does not change; the partitions' delay buffers are added
after it, to the new arrivals. The final DEF is d1a304e8 (flow setup +72.4
ps, 0 markers), rebuilt byte for byte after the checks above were added.
``make clock-entry``::

  clock-trunk: clk_trunk keeps its rule, 100% on M7 at 3.54 ohm/um
  clock-trunk: hclk keeps its rule, 2 pins over 0.7 um

The trunk is 163.0 um, 578 ohm and 31.85 fF by the flow's extraction.

Whole sign-off of the top with ``--record`` (runs/signoff.csv rewritten),
flat timing, before and after:

.. list-table::
   :header-rows: 1

   * - Figure
     - de7cec24 (``runs/`` 20)
     - d0f3ddbd (row 45)
     - d1a304e8 (row 46)
   * - Setup at SS (sign-off)
     - +81.3 ps
     - +58.3 ps
     - +68.0 ps
   * - Hold at FF (sign-off)
     - +9.3 ps
     - +8.4 ps
     - +8.3 ps
   * - ``clk`` port skew, worst corner (limit 47.05 ps)
     - 44.1 ps
     - 30.5 ps
     - 31.9 ps
   * - Drop VDD / VSS (workload, estimate)
     - 0.92% / 1.14%
     - 1.08% (worst rail)
     - 1.09% / 1.10%
   * - Power (estimate)
     - 124.57 mW
     - 124.36 mW
     - 124.15 mW
   * - Wire
     - 379,072 um
     - 367,984 um
     - 374,890 um
   * - ``make clock-entry``
     - fails, 52% on M7
     - fails, 0% on M7
     - passes, 100% on M7 at 3.54 ohm/um
   * - Flat setup at SS / hold at FF
     - +91.0 / +4.3 ps
     - not run
     - +74.3 / +8.4 ps
   * - Flat ``clk`` skew SS / TT / FF (target 100 ps)
     - 85.4 / 90.1 / 90.2 ps
     - not run
     - 55.0 / 49.6 / 55.3 ps

The top's tree is balanced to the partitions' insertion delay as their views
state it, and the views changed by up to 5 ps; the flat skew fell by some 35
ps. Which registers moved was not traced.

Review
------

A reader given the requirements and the change found eight faults (design
review rows 127 to 134), all answered: a failed extraction run left its SPEF
files for the next make (the rule now deletes them; a stand-in that writes the
files and fails made two make runs in a row fail), the rule's missing inputs
(macro views, sign-off configuration), the per-corner wording, the plan's
citation, flat timing not yet run, the walk's checks, a message number used
twice and a stale comment.

Release run (row 47)
--------------------

To be filled in from the release run.
