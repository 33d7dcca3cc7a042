First synthesis
===============

Both levels were synthesized at full size from the RTL of commit e614fe4 with
``make synth-core synth-top``, LVT first (so every flop is LVT) and SLVT
allowed, registers kept, instantiated clock gates kept, the SRAMs and, at the
top, ``mussel_core`` as black boxes.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mussel_core``
     - ``mussel_top`` (own cells)
   * - Cells
     - 23,370 (plan 26,000)
     - 8,745 (plan 10,000)
   * - Registers
     - 4,160 (plan about 3,500)
     - 3,586
   * - Clock gates
     - 34
     - 26
   * - Area
     - 6,791 um² (3,351 cells, 3,440 SRAM)
     - 4,912 um² (1,472 cells, 3,440 SRAM)
   * - SLVT share
     - 0.3%
     - 1.8%
   * - Slack by the synthesis layout estimate
     - +48 ps
     - +3 ps

The report lines::

  Note: [FLOW-040] 23374 cells, 4160 of them registers, area 6791.1; the clock of 941 ps is met with 48 ps to spare, by an estimate of the layout
  Note: [FLOW-040] 8753 cells, 3586 of them registers, area 4911.6; the clock of 941 ps is met with 3 ps to spare, by an estimate of the layout

Both counts lie within 13% of the plan, so the lane count stays at 64 as the
architecture plans it. The partition has 660 more registers than planned: the
loop pipeline holds about 1,300 flops, and the lane-group copies of the read
selects (four groups) take about 330. The partition's outline was sized from
this netlist (see the plan's Floorplan section). The partition's netlist was
proved equal to its RTL by the equivalence checker in 10 s
(``make equiv-core``).

The top's estimate left little margin on four paths, which placement then
showed (run 4): ``dec_valid`` and ``fb_valid`` gated by the synchronized reset
from the west band, ``fb_ready`` driving 133 loads, the grant path from the
reorder's oldest frame (22 gates), and the 32-bit counters.
