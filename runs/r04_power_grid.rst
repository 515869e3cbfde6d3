R04 Power grid pitch
====================

The first grid had straps on M7 to M9 at a 27 um pitch. The router's own
static analysis, with default activity and each SRAM at 1.2 mW, showed a
worst drop of 9% near the solver, three times the 3% of the specification.
The drop gathered where the M5 and M6 straps were furthest from an M8/M9
crossing above the dense middle band.

The straps now stand at 10.8 um on M7 and 13.5 um on M8 and M9, and the same
analysis reads 0.88%. This is an estimate: sign-off's ir check, with the
workload's activity and the real feed points, has not been run yet.

The grid departs from the plan in one way. The grid generator would not
stack vias from the M5 and M6 straps straight to M8, so the grid has M7
straps (0.544 um wide, about 7% of M7's tracks). Signals still route on M2
to M7 only.
