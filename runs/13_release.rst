Release 1.0: hand-off views against sign-off, and the clean release run
=======================================================================

This record covers the hand-off of release 1.0. ``make handoff`` now also
packages the power-virus activity and the power and drop results of both
sign-off workloads, and ``make view-check`` holds the hand-off views to the
routed layouts and to sign-off. The layouts are those of rows 17 and 20, and
the RTL stays at 28cfa8d.

Views against sign-off
----------------------

``make view-check`` (``scripts/views.mk``) reads each level's Liberty view
back in a one-instance wrapper with the level's ``func`` constraints, and
times the same ports on sign-off's database and extraction. Both sides count
the port delays from the register that sign-off takes as its reference, and
the sign-off side must give sign-off's worst setup and hold within 0.5 ps. It
compares the worst slack of each port group, with a tolerance of 5 ps. It also
checks each LEF pin against the routed GDS (layer, place and label), the
outline, and that the obstructions cover every other shape, and that the
partition's hand-off views are the files the top's sign-off reads.

On the layouts of run 12 the geometry and identity parts passed at both
levels: 886 partition pins and 1,134 top pins lie on their GDS pin shapes with
their labels, and no GDS shape lies outside an obstruction. The partition's
models agreed with sign-off within 3.6 ps in every port group at every
corner. The top's first models, written like the partition's from the flow's
extraction, did not:

.. list-table:: Top, model minus sign-off, worst slack of each group at SS (ps)
   :header-rows: 1

   * - Group
     - Setup, first models
     - Hold, first models
     - Setup, release
     - Hold, release
   * - ``ch_``
     - -3.9
     - -1.7
     - +5.0
     - -6.4
   * - ``dec_``
     - -3.0
     - +0.1
     - +7.7
     - -6.2
   * - ``fb_``
     - -3.8
     - -7.6
     - +5.6
     - -6.6
   * - ``pt_in_``
     - +5.4
     - +2.9
     - +6.2
     - -7.1
   * - ``pt_out_``
     - +8.9
     - -7.1
     - -8.4
     - +6.3
   * - ``ahb_``, ``h*``
     - -16.2
     - -2.8
     - +0.3
     - -0.5
   * - ``scan_``
     - -5.4
     - +12.7
     - +6.4
     - -6.3

A positive difference is a model that is optimistic. ``rst_n`` is not
compared, because the constraints bound it with ``set_max_delay
-ignore_clock_latency``, while the model's arc holds the synchronizer's clock
latency. The model session first stopped at that port when the wrapper was
timed by the router's timer, which gives such a path an empty start clock.

Port by port at SS, three causes account for the first models' differences:

* The extractions differ on the top's long wires. The clock took 420.42 ps
  from the pin to ``u_pass_through.out_data[201]`` on the flow's extraction
  and 434.67 ps on sign-off's, and per port this term ran from -15.7 to
  +14.8 ps.
* The router's timer switches the inputs of a gate that share one net
  together, where sign-off takes them one at a time. The top has 936 such
  gates (AO32, OA331, OA332). Through ``_11000_`` (OA332x1) the arc read
  105.37 ps against 93.91, which made ``ahb_`` setup up to 11.9 ps
  pessimistic and ``fb_ready`` hold 9.6 ps.
* The ``clk`` pin drives 156 um of M7 to the root of the tree, about 2 kOhm.
  The model gives it as a lumped pin capacitance, so ``BUFx4_ASAP7_75t_L``
  drives it in 29.49 ps in the wrapper and 48.45 ps into the real wire in
  sign-off.

The top's models are now written from sign-off's extraction of their corner,
with gate inputs timed one at a time (``tools/model_settings.tcl``). The worst
group then lies 8.4 ps from sign-off at SS, 6.4 ps at TT and 4.8 ps at FF,
and every ``ahb_`` port within 1.1 ps. What remains is the pin's wire: every
``clk`` group moves as if the model's clock arrived about 7 ps late at SS. The
partition's views are unchanged, since the top was laid out and signed off
with them.

A layout with a ``BUFx12f_ASAP7_75t_L`` beside each clock pin, inserted after
the tree, was tried in a separate build with the first models:

.. list-table:: Clock input buffers, tried and withdrawn
   :header-rows: 1

   * - Figure
     - Row 20
     - With the buffers
   * - ``clk`` pin capacitance in the slow model
     - 19.5 fF
     - 3.2 fF
   * - Top setup at SS, sign-off's ``slack``
     - +76.0 ps
     - +63.9 ps
   * - Top hold at FF, sign-off's ``slack``
     - +7.5 ps
     - +5.65 ps
   * - Largest group difference of the top's first models
     - 16.2 ps
     - 22.6 ps

Both slacks fell, so the buffers were withdrawn. With the first models the
other two causes hid the effect of the buffers, and the layout was not tried
again with the present models.

The release run
---------------

``make release`` ran in a fresh clone of commit 7b611d4 with an empty build
folder, from 00:39 to 02:08. It rebuilt both levels to GDS, and their final
DEFs came out byte for byte equal to those of rows 17 and 20. Every step of
``make signoff`` passed, the whole sign-off runs under the release bars::

  SIGNOFF PASS mussel_core: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mussel_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  xcheck: PASS
  scan-check mussel_core: PASS
  scan-check mussel_top: PASS
  vt-check: PASS (SLVT at most 28% of each level's cells)
  mussel_core  utilization 49.4% (target 48% within 2 points)  pass
  outline-check: PASS
  flat-timing slow: setup WNS 72.90 ps, TNS 0.00 ps
  flat-timing fast: hold WNS 4.36 ps, TNS 0.00 ps
  flat-timing: PASS
  make signoff: every step passed

Both reports carry ``"release": true``, and ``lock``, ``record`` and both
``die_area_um2`` goals passed. Every figure equals that of run 12, so the
figure table of `run 12 <12_clean_signoff_closure.rst>`_ stands for this run
too. ``make handoff`` then built every view of both levels with the activity,
power and drop reports. The activity annotated every pin at both levels
(128,779 in the partition and 50,056 at the top). The top's worst drops:

.. list-table:: Top, worst drop of each rail (estimates: SRAM abstracts)
   :header-rows: 1

   * - Run
     - Rail
     - Drop
     - Place (um)
     - Instance
   * - Limit 8
     - VDD
     - 7.22 mV (1.031%)
     - (131.71, 167.40)
     - ``_13163_``
   * - Limit 8
     - VSS
     - 8.66 mV (1.237%)
     - (133.89, 2.43)
     - ``hold7599``
   * - Limit 4
     - VDD
     - 7.65 mV (1.092%)
     - (251.48, 84.78)
     - ``_12169_``
   * - Limit 4
     - VSS
     - 8.70 mV (1.242%)
     - (133.89, 2.43)
     - ``hold7599``

.. image:: mussel_top_ir_workload_VSS.png
   :alt: drop map of the top's VSS rail in the limit-8 run

The picture is the hand-off's drop map of the top's VSS rail in the limit-8
run, written by ``scripts/handoff_reports.py``.

``make view-check`` gave the same tables as the check of the present models
above. Geometry and identity passed and the partition's timing agreed, while
the top failed on 13 group comparisons, 11 of them at SS::

  view-check: FAIL, timing mussel_top slow ch_ hold: model 13.3 ps, sign-off 19.7 ps

So ``make release`` ended with an error at its last step, which stays listed
in ``doc/release.rst``.

Not done
--------

* The clock input buffers were not tried again with the present models.
* The view check compares the ``func`` mode only.
* CI (``.ci/run``) passed on a fresh clone of 7b611d4 with an empty home
  folder. Only documents and run records changed after that commit.

