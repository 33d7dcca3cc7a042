The top's clock entry
=====================

Release 1.0's ``clk`` pin drove 157 um of minimum-width M7 straight to the
tree's root buffer at the centre crossing, about 2 kOhm and 20 fF. A Liberty
pin can give that wire only as a lumped capacitance, so the top's views lay up
to 8.4 ps from sign-off (run 13). The entry is now a ``BUFx12f_ASAP7_75t_L``
(``clk_entry``) in the top row beside the pin, which drives the trunk down the
vertical channel to the root (``clk_root``). The RTL and the partition's
layout are unchanged; the partition's final DEF is still that of release 1.0.

Trunk wire
----------

Three rules were routed on the same layout and extracted by the flow
(``scripts/clock_trunk.py`` on ``6_final.spef``, rows 24 and 25). At the entry
buffer's output the slew is 43 ps at SS with the chosen rule.

.. list-table::
   :header-rows: 1

   * - M7 width
     - Resistance
     - Capacitance
     - Trunk RC
     - Wire delay at SS
   * - 0.032 um (least)
     - 2,193 ohm (13.5 ohm/um)
     - 17.9 fF (0.11 fF/um)
     - 39 ps
     - 21.5 ps
   * - 0.16 um
     - 582 ohm (3.6 ohm/um)
     - 30.6 fF (0.19 fF/um)
     - 18 ps
     - 10.0 ps
   * - 0.288 um
     - 403 ohm (2.5 ohm/um)
     - 42.4 fF (0.26 fF/um)
     - 17 ps
     - –

A rule of twice the width and space, which M7's width table does not allow,
was written by the router at the least width (DRT-9973). The 0.16 um rule was
kept with 0.128 um of space. The GDS draws the trunk 0.16 um wide, but
sign-off's extraction gives it the resistance of a minimum-width wire (2,150
ohm and 20.5 fF on the final layout, against 577 ohm and 31.3 fF by the flow).
Sign-off's figures and the views written from its extraction therefore carry
a trunk about 1.6 kOhm too resistive on the path that every ``clk`` register
shares. ``make clock-entry`` reports the drawn trunk and fails when less than
95% of it lies on M7 at 4 ohm/um or less; on sign-off's extraction it fails.

Where the tree starts
---------------------

The entry was first built with a root buffer of its own (``BUFx12f``) placed at
the crossing before the tree, and the tree built on the root's output (row 23).
The tree builder then put its first buffer in the west band, 143 um from the
crossing, and the tree came back to the crossing from there. Its registers
spread over 117 ps by the builder's own count, against 48 ps from the pin.
That build also failed sign-off twice:

* ``electrical``: two pass-through pins read 0.3348 and 0.3317 ns of slew at
  SS, against 0.32. The ECO's timing read 273 ps on the same extraction, so
  the ECO now repairs slew with a margin of 25%.
* ``ir``: 1.7656% on VDD (12.4 mV at ``load_slew3724``, (125.6, 156.6) um) and
  1.7256% on VSS, against 1.6%. Slew repair at global routing had put 134
  ``BUFx6f`` beside the drivers of the pass-through's 150 um wires at the
  crossing, 1.6 mW in a 24 by 20 um window where release 1.0 had 0.06 mW of
  such buffers. Wires longer than 100 um are now cut after the tree, which
  puts the repeaters along the channel.

With both fixes (row 25) the crossing held no such cluster, and the worst
drop moved away from it (1.03%, an estimate without the partitions' power,
since that separate build had no partition sign-off run), but flat timing found the top's registers spread over 85 ps
at SS. Flat skew was 85.0 ps at SS, 81.8 at TT and 80.2 at FF, flat setup
+40.7 ps and flat hold +0.66 ps. The ECO left the partitions 13 ps late at SS,
since the top's tree spent much of its delay in wire and the partitions' path
in cells. That layout was withdrawn.

In the final layout (row 26) the tree is built from the pin, exactly as in
release 1.0, and the entry goes in at the pin within the tree stage, ahead of
the tree's root (``clk_root``, the builder's ``BUFx6f`` at the crossing),
before the partitions are balanced and timing is repaired. Every register
shares the entry, so the tree's balance is that of release 1.0. The ECO left
the partitions within 3 ps of the top's mean at both corners::

  [INFO FLW-0946] u_core0: registers at 255.9 ps (fast) and 429.7 ps (slow), 0 buffers removed and 0 added, now 250.8 and 421.5 ps against 253.9 and 419.3 ps
  [INFO FLW-0946] u_core3: registers at 258.0 ps (fast) and 433.0 ps (slow), 1 buffers removed and 1 added, now 251.1 and 422.2 ps against 253.9 and 419.3 ps

``make clock-entry`` on the final layout (flow's extraction)::

  clk_trunk: 158.0 um (M6 1.4 M7 156.4), 577 ohm, 31.27 fF, 3.65 ohm/um, 0.198 fF/um
  hclk: 5.7 um (M5 4.6 M6 1.0 M7 0.1), 184 ohm, 0.73 fF, 32.38 ohm/um, 0.129 fF/um
  clock-trunk: clk_trunk keeps its rule, 99% on M7 at 3.65 ohm/um
  clock-entry slow clk_entry/A arrival 4.20
  clock-entry slow clk_entry/Y arrival 34.18 slew clk_entry/Y ^ 42.92:43.27
  clock-entry slow clk_root/A arrival 43.84 slew clk_root/A ^ 50.03:50.54
  clock-entry fast clk_root/A arrival 26.40 slew clk_root/A ^ 34.23:34.60

``hclk``'s pin wire is 6 um long, so it has no entry buffer.

Before and after
----------------

Release 1.0 is run 13; the final layout is that of rows 26 and 27, signed off
in the clean release run (``runs/`` 15). The pin capacitance and clock tree
path are those of the hand-off Liberty views, the latter for a 20 ps rising
clock. Insertion and skew are flat timing's, over all 19,799 ``clk``
registers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - ``clk`` pin capacitance, SS / TT / FF
     - 21.63 / 21.72 / 21.86 fF
     - 2.33 / 2.51 / 2.79 fF
   * - Clock tree path in the top's views, SS
     - 370.1 to 427.9 ps
     - 392.6 to 448.6 ps
   * - Clock tree path in the top's views, TT
     - 273.6 to 333.8 ps
     - 289.8 to 350.5 ps
   * - Clock tree path in the top's views, FF
     - 218.1 to 280.8 ps
     - 231.0 to 295.2 ps
   * - Insertion from the pin, flat, SS
     - 436.1 to 479.3 ps
     - 432.6 to 473.3 ps
   * - Insertion from the pin, flat, TT
     - 316.7 to 368.1 ps
     - 317.0 to 367.5 ps
   * - Insertion from the pin, flat, FF
     - 249.0 to 304.8 ps
     - 251.1 to 306.3 ps
   * - Skew, flat, SS / TT / FF
     - 43.2 / 51.4 / 55.8 ps
     - 40.6 / 50.5 / 55.2 ps
   * - Top setup (sign-off, SS) and hold (sign-off, FF)
     - +76.0 / +7.5 ps
     - +65.3 / +5.0 ps
   * - Flat setup (SS, TT) and hold (FF)
     - +72.9, +186.1 / +4.36 ps
     - +62.7, +179.5 / +3.60 ps

The views' clock tree path now holds the entry buffer and the trunk, which
release 1.0's views left to the chip's driver and the pin's 21.6 fF, so it is
longer although the registers are clocked slightly earlier. Sign-off's
extraction reads the trunk at minimum width (see above), and the views are
written from it.

The top's worst setup path is the same as in release 1.0, from ``fb_ready`` to
``u_fallback_buffer.u_queue.count[1]``, with the port's budget of 470 ps
counted from the mean clock arrival. It lost 10.7 ps. The tree is that of
release 1.0, so the loss lies in the repair of the data path: repair after the
tree now starts from the entry's arrivals and from the buffers that cut long
wires, and it sized this path differently. In the flow's final report
``fb_ready``'s input buffer is a ``BUFx6f`` that loads the port with 13.7 fF,
against 8.6 fF in release 1.0. Hold lost 2.5 ps at the top and 0.8 ps flat, with the ECO's margin
of 10 ps unchanged. Every mode and corner keeps positive slack at both levels
and flat.

Views against sign-off
----------------------

``make view-check`` in the release run passed at both levels and every corner
with the tolerance of 5 ps. Model minus sign-off, worst slack of each group at
SS (release 1.0's present models beside it, from run 13):

.. list-table::
   :header-rows: 1

   * - Group
     - Setup, 1.0
     - Hold, 1.0
     - Setup, 1.1
     - Hold, 1.1
   * - ``ch_``
     - +5.0
     - -6.4
     - -0.7
     - +0.6
   * - ``dec_``
     - +7.7
     - -6.2
     - -1.0
     - +0.7
   * - ``fb_``
     - +5.6
     - -6.6
     - -1.4
     - +1.7
   * - ``pt_in_``
     - +6.2
     - -7.1
     - -0.3
     - -0.1
   * - ``pt_out_``
     - -8.4
     - +6.3
     - -0.8
     - +0.1
   * - ``ahb_``, ``h*``
     - +0.3
     - -0.5
     - +0.2
     - -0.6
   * - ``scan_``
     - +6.4
     - -6.3
     - +0.1
     - +1.0

The largest group difference of the top is now 1.7 ps at SS, 2.3 ps at TT and
4.6 ps at FF (``ch_`` setup), against 8.4, 6.4 and 4.8 ps. The partition's
stays at 3.6, 3.5 and 3.0 ps. The remaining differences are those of single
ports, such as ``ch_data[78]`` at 8.2 ps, whose model arcs merge the
input-to-register paths of a port group.

Drop
----

Both workloads were run again at the top (estimates: SRAM abstracts). The
worst place of each rail, from ``make ir-hotspots``:

.. list-table::
   :header-rows: 1

   * - Run, rail
     - Release 1.0
     - Release 1.1
   * - ``workload``, VDD
     - 7.22 mV (1.031%), M1 at (131.71, 167.40), ``_13163_``, the crossing
     - 8.88 mV (1.269%), M1 at (119.96, 317.52), beside ``hold6824``, north
       edge at the channel's mouth
   * - ``workload``, VSS
     - 8.66 mV (1.237%), M1 at (133.89, 2.43), ``hold7599``
     - 8.27 mV (1.181%), M1 at (134.22, 1.35), ``hold8693``
   * - ``workload4``, VDD
     - 7.65 mV (1.092%), M1 at (251.48, 84.78), ``_12169_``
     - 8.89 mV (1.271%), M1 at (119.96, 317.52)
   * - ``workload4``, VSS
     - 8.70 mV (1.242%), M1 at (133.89, 2.43)
     - 8.31 mV (1.187%), M1 at (134.22, 1.35)

The VDD hot spot moved from the crossing to the north edge, 7 um west of
``clk_entry``, among the pass-through's input buffers and their repeaters. The
entry buffer's own rail reads 2.8 mV (2.4 mV at the same place in release
1.0), and the crossing 4.5 mV (7.1 mV). With the partition's worst drops
(0.254% / 0.283% and 0.247% / 0.327%), both levels at 1.25 times the power
reach 1.90% (VDD) and 1.83% (VSS) on the workload and 1.90% and 1.89% on the
limit-4 run, within 3% per rail. Power is 124.12 mW in all (124.23 mW in
release 1.0) and 126.39 mW on the limit-4 run.

Not done
--------

* The trunk's vias and wire carry the clock's current with no check: the kit
  gives no current limits and sign-off checks none on signal nets.
* Sign-off's extraction of the trunk at minimum width stays as it is; the own
  check reports the drawn trunk.
* ``runs/signoff.csv`` was not recorded again; every figure of the release run
  lies within sign-off's ``record`` tolerance of it.
