Metal-only ECO at the top
=========================

Release 1.2 makes one functional change after the base layers: a write to a
read-only register (offsets 0x14 to 0x24) gets the two-cycle ERROR response
and has no effect. The RTL and bench changes stand in ``eco/rtl.patch`` and
``eco/tb.patch``; ``make top-eco`` makes the change on the routed base top of
row 30 with 12 of its spares (:doc:`../doc/plan`, Metal-only changes). The
result is row 31, signed off whole with ``signoff run --record`` in the
working tree and again under the release bars in the release run (row 32).

Bench
-----

``make eco-bench-base`` runs the patched bench on the base RTL: ``ro_write``
and ``config`` both fail, each first at its ERROR check (``AHB write of 014:
expected the first ERROR cycle``). ``make eco-bench`` passes the twelve
sign-off runs and ``ro_write`` on the patched RTL, and sign-off's ``bench``
check on ``mussel_top_eco`` passed its twelve runs. The base bench still
passes on the base RTL (sign-off ``bench`` on ``mussel_top``).

Spares used
-----------

The stage takes the spares nearest the centroid of the three flops, from
group 01 in the north-west corner and group 38, 34 um east of it. Places are
the cells' origins; the leg is the longest Manhattan distance from the spare
to another pin on one of its nets.

.. list-table::
   :header-rows: 1

   * - Net
     - Spare
     - Place (um)
     - Inputs
     - Longest leg
   * - ``ro_low``
     - ``spare_01_OAI21x1_1``
     - (3.35, 323.19)
     - haddr[2], haddr[3]; haddr[4]
     - 21.5 um
   * - ``a5_n``
     - ``spare_01_INVx2_2``
     - (0.76, 323.19)
     - haddr[5]
     - 24.0 um
   * - ``ro``
     - ``spare_01_NAND2x1_2``
     - (1.30, 323.19)
     - ro_low, a5_n
     - 40.6 um
   * - ``pair_1_n``
     - ``spare_01_NAND2x1_1``
     - (0.97, 323.19)
     - hresetn, hsel
     - 19.2 um
   * - ``pair_2_n``
     - ``spare_38_NAND2x1_1``
     - (35.10, 316.71)
     - hready, htrans[1]
     - 39.0 um
   * - ``pair_3_n``
     - ``spare_38_NAND2x1_2``
     - (35.42, 316.71)
     - hwrite, ro
     - 40.6 um
   * - ``pairs_n``
     - ``spare_01_OR2x2_1``
     - (2.59, 323.19)
     - pair_1_n, pair_2_n
     - 39.0 um
   * - ``e``
     - ``spare_01_NOR2x1_2``
     - (1.94, 323.19)
     - pairs_n, pair_3_n
     - 41.3 um
   * - ``e_n``
     - ``spare_01_INVx2_1``
     - (0.54, 323.19)
     - e
     - 42.7 um
   * - ``write_pending_new``
     - ``spare_01_AND2x2_1``
     - (2.27, 323.19)
     - old D (net8238), e_n
     - 40.6 um
   * - ``hreadyout_new``
     - ``spare_38_AND2x2_1``
     - (36.40, 316.71)
     - old D (_08764_), e_n
     - 42.3 um
   * - ``hresp_new``
     - ``spare_38_OR2x2_1``
     - (36.72, 316.71)
     - old D (_08766_), e
     - 42.7 um

The AND2 and OR2 gates that feed the D inputs stand 14 um (``write_pending``,
through its last hold buffer), 30.2 um (``hreadyout``) and 29.9 um (``hresp``)
from the pins they drive, about the plan's reach of 30 um, which the plan
derives for one leg out and one back. The two groups are 40 um apart, so *e*
and its inverse cross between them: the longest new leg is 42.7 um, on an
hclk path with 600 ps or more of setup slack.

Nets and layers
---------------

``write_pending``'s D net (``net8925``, from hold buffer ``hold8949``) ran on
M5 in the base layout. The first ECO routed it again on M2 to M4, and
sign-off's ``frozen`` check failed on V4 and M5 (one via and one segment
gone). The stage now takes a flop's old D signal at the first net back along
its hold buffers that lies within M1 to M4, here ``net8238`` into
``hold8949``, and stops if any net it must reroute runs higher (design review
rows 77 to 82). The same first run had also listed the ECO's own layers under
``[frozen]``, which holds the listed layers to the base; the table now lists
V0 and V4 to the pad layer.

The 26 rerouted nets: the nine port signals as the register block reads them
(``net209``, ``net29`` to ``net32``, ``net37``, ``net38``, ``net42``,
``net75``), the three old D signals (``net8238``, ``_08764_``, ``_08766_``),
the three new D nets, the nine nets between spares and the tie nets of groups
01 and 38. All lie on M1 to M4. ``make eco-endpoints`` compared the base and
ECO'd DEFs: exactly these 26 nets differ, and the components and special nets
are equal. The router left no violation (``eco_2_route.log``).

Sign-off's ``frozen`` check on ``mussel_top_eco``::

  PASS  frozen       19 of 19 items passed
  base_layers 0 changes, placement 0, clock_tree 0, ports 0, pins 0, pin_order 0, outline 0
  layer/V4 to layer/Pad, eleven layers: 0 changes each
  figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=26
  PASS  goals        cells_added 0 (at most 0), cells_removed 0, cells_resized 0, cells_moved 0,
                     nets_rerouted 26 (at most 26)

That run listed V4 to the pad layer; V0 was added to the table after it.

Slack at the changed endpoints
------------------------------

``make eco-endpoints``, on the sign-off runs of the base and the ECO'd top
(setup at SS, hold at FF):

.. list-table::
   :header-rows: 1

   * - D input
     - Setup, base
     - Setup, ECO'd
     - Hold, base
     - Hold, ECO'd
   * - ``write_pending``
     - +869.7 ps
     - +822.3 ps
     - +25.7 ps
     - +35.4 ps
   * - ``hreadyout``
     - +700.9 ps
     - +635.4 ps
     - +32.0 ps
     - +32.3 ps
   * - ``hresp``
     - +692.2 ps
     - +626.0 ps
     - +30.0 ps
     - +23.7 ps

The new paths cost 47 to 66 ps of setup on ``hclk``'s 2.5 ns, against 600 ps
and more of slack. Hold at ``write_pending`` rises by 9.7 ps, since
``hold8949`` now stands after the gate; at ``hresp`` it falls by 6.3 ps.
``hresetn``'s hold buffer hangs on a side branch of its net, so the new paths
from ``hresetn`` have none.

Sign-off
--------

The ECO'd top of row 31 was signed off whole with ``--record`` in the working
tree (``signoff run signoff/mussel_top_eco.toml``): 29 checks passed, among
them ``frozen``, ``goals``, ``equiv`` (3,624 of 3,624 registers' next states
proved equal to the patched RTL resynthesized), ``rtl`` (the same against the
patched RTL), ``bench`` (twelve runs of the patched bench), ``drc``, ``lvs``,
``slack`` and ``ir``. ``levels`` failed, because that working tree had no whole
run of the partition on its GDS; the release run judges it. Its figures equal
the base top's: setup +27.2 ps at SS, hold +9.4 ps at FF, drop 1.126% (VDD)
and 0.956% (VSS), 26.23 mW; the limit-4 run gives 1.169% and 0.964%. Flat
timing on the ECO'd top (``make signoff-flat-eco``) gives setup +20.6 ps at
SS, hold +3.2 ps at FF and 81.3, 84.6 and 84.9 ps of skew, the base's figures.
