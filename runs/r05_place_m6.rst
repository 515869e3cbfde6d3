R05 Placement at 6 multipliers
==============================

After the sizing rule set MULTIPLIER_COUNT to 6 (R01), synthesis gave 64,489
logic cells (8,937 um^2, 9,704 um^2 with every flop as its scan flop) and
the design was placed again at commit d77e35a.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 295.92 x 147.96 um
   * - core
     - 291.60 x 145.80 um
   * - start utilization
     - 45.95%
   * - placed utilization
     - 46.92%
   * - band density
     - 44.55% (167.0 x 61.8 um)
   * - setup WNS / TNS at SS
     - +36.9 ps / 0
   * - cells after placement
     - 68,818 (LVT 16,793, RVT 42,475, SLVT 9,550, 13.9%)
   * - scan chains
     - 15 of 697-698 flops on clk_core, 71 flops on pclk

The worst paths are CORDIC stages (two iterations of a 40-bit add and
subtract a stage) and one solver product stage::

    +36.8 ps  u_backend.u_cordic.g_stage[7].x_q[16] -> g_stage[8].x_q[34]
    +38.0 ps  u_backend.u_cordic.g_stage[7].y_q[2]  -> g_stage[8].x_q[28]
    +39.2 ps  u_solver.g_multiplier[1] operand_y[3] -> product_low[22]

The crossings from the APB side meet their one-period bound by 234 ps.
Every figure of the floorplan check
passed. Clocks are still ideal, hold is not repaired, and nothing is
routed.
