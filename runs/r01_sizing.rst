R01 Sizing the solver
=====================

The first synthesis of the whole design, with every unit and macro at full
size, was made at each accepted multiplier count (``make synth-sweep``,
MULTIPLIER_COUNT 6, 7, 8, 10 and 12, ASAP7 LVT/RVT/SLVT at SS, 909 ps). The
sizing rule of the specification takes the count whose logic-cell count
comes nearest 48,000, and only counts that shorten the slot are candidates.

.. list-table::
   :header-rows: 1

   * - Multipliers
     - Cycles a slot
     - Logic cells
     - Flops
     - Cell area (um^2)
     - As scan flops (um^2)
   * - 6
     - 10
     - 64,714
     - 10,527
     - 8,938
     - 9,705
   * - 7
     - 8
     - 65,563
     - 10,869
     - 9,126
     - 9,918
   * - 8
     - 7
     - 66,111
     - 10,854
     - 9,154
     - 9,945
   * - 10
     - 6
     - 70,342
     - 11,336
     - 9,738
     - 10,564
   * - 12
     - 5
     - 73,122
     - 11,641
     - 10,090
     - 10,939

Every count lies above 48,000, so the rule picks 6, and the design now uses
MULTIPLIER_COUNT = 6. A slot then takes 10 cycles and a sweep 5,120, well
inside the 16,384-cycle frame period.

The whole block is about 35% larger than the plan's 46,500 cells. The solver
came in under its estimate (13,200 cells at 6 multipliers against 22,000),
but the back end is about 26,900 cells against 8,000: one CORDIC lane with
40-bit coordinates, 18 iterations and one operation a cycle is 13,100 cells
by itself, and the fixed-latency slot holds, square root and logarithms add
the rest. The multipliers are so small a share that the count moves the
total by only 13% from 6 to 12. The locked ceiling of 96,000 cells holds at
every count.

Not checked at this step: placed timing at any count other than 8 and 6.
