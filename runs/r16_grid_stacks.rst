R16 Power grid attempt 2: no M6 straps, limited stacks from M5 to M8
======================================================================

The grid of release 1.1 joins its M6 straps to the M8 straps through
full-length M7 straps, against the specification's "signal on M1 to M7,
power on M8 and M9". R09 was the first attempt without them and failed the
kit's deck on its 1.59 um landings (M6.W.2, V7.M7.EN.1) and left M6
overflow. This attempt follows the plan's changed grid: no M6 straps at all,
and the M5 straps (0.12 um at 5.4 um, as released) reach the M8 straps
(1.6 um at 13.5 um, as released) by via stacks at every crossing of the same
net, with the rows of cuts limited so that each M6 and M7 landing stays
within the 0.64 um wrong-way width of M6. The pitches were chosen by the sum
in the plan's "Power grid"; this form's M5 term is 1.34 mV and its stack
term 1.16 mV, 3.2 mV in all at the average density.

Built on branch work from commit c3bfb23 with ``flow/pdn.tcl`` and
``flow/settings.tcl`` changed as described, at 8 threads, through GDS. The
grid script's own check (``flow/check_grid.tcl``) ran in the grid stage.

The grid check on the released grid
-----------------------------------

``scripts/check_grid.tcl`` on the released grid's ``3_grid.def`` (commit
c3bfb23) fails, as it must::

    grid: VDD M6 longest shape 286.320 um of 2214, limit 0.64 um, FAIL
    grid: VDD M7 longest shape 142.481 um of 1053, limit 0.64 um, FAIL
    grid: VSS M6 longest shape 286.320 um of 2214, limit 0.64 um, FAIL
    grid: VSS M7 longest shape 140.688 um of 1053, limit 0.64 um, FAIL
    grid check: 4 faults, FAIL

and the floorplan check's new rules on the released grid's placed layout::

    power_on_m6                        286.320 um             longest shape <= 0.64 um   FAIL
    power_on_m7                        142.481 um             longest shape <= 0.64 um   FAIL
    Floorplan check: 2 FAILED

Landing height and global routing
---------------------------------

Three stack heights were taken to global routing, each in a grid that
passed the grid checks (both nets joined, every M6 and M7 shape within the
limit). The form with seven rows was the first; five rows followed because
the overflow sat on landing rows, and three rows only tested that cause.

.. list-table::
   :header-rows: 1

   * - Grid
     - Landing (um)
     - M5 / M6 / M7 resources
     - Overflow after global routing
   * - released (M6 and M7 straps)
     - (straps)
     - 1,066,110 / 762,115 / 801,935
     - 0
   * - 7 rows
     - 0.12 x 0.52
     - 1,066,350 / 916,001 / 920,358
     - 2 tracks on 2 M6 edges, y 51.3 to 51.9 um
   * - 5 rows (attempt 2)
     - 0.12 x 0.37
     - 1,066,350 / 918,686 / 921,198
     - 2 tracks on 2 M6 edges, y 44.5 to 45.0 um
   * - 3 rows (test only)
     - 0.12 x 0.21
     - 1,066,350 / 921,306 / 921,828
     - 1 track on 1 M6 edge, y 78.1 to 78.7 um

Each overflowed edge lies on a row of landings: the VDD M8 strap at
y = 51.33 um, the VSS straps at 44.58 and 78.33 um. The router's words for
each were "exceed the adjusted capacity; all have free tracks". Without
the M6 straps M6 gains about a fifth of its resources and M7 about an
eighth, but the landings, 1,782 of each net every 5.4 um along each M8
strap, still cut the M6 tracks under each strap at every M5 crossing.
Shorter landings reduced the overflow only from two tracks to one.

Through GDS (five rows)
-----------------------

Detailed routing ended with 0 violations; the repair stage's setup and hold
slack were +20.9 and +7.8 ps. Signal wire on M5 / M6 / M7: 83,099 / 54,464 /
40,620 um, against 86,873 / 54,442 / 40,324 um on the released grid (both
from the routing stage's log).

``signoff run signoff/pmon.toml --only grid,ir,drc,routing,lvs -j 6`` on
this layout, and the same on the released grid's layout beside it::

    attempt 2:  PASS grid, lvs, routing, ir, drc   SIGNOFF PARTIAL
    released:   PASS grid, lvs, routing, ir, drc   SIGNOFF PARTIAL

.. list-table::
   :header-rows: 1

   * - Figure
     - Released grid
     - Attempt 2
   * - static IR drop, VDD
     - 1.03% (7.2 mV), at a cell
     - 2.33% (16.3 mV), at the results SRAM r1_lo; cells 1.16%
   * - static IR drop, VSS
     - 0.95% (6.6 mV), at a cell
     - 1.36% (9.5 mV), at the results SRAM r0_hi; cells 0.96%
   * - DRC, rules that stock blocks do not break
     - 0
     - 0 (90 windows), and 0 in 90 others (``--seed 2``)
   * - DRC markers in rules that stock blocks break
     - 60,522 in 14 rules
     - 34,309 in 13 rules (V7.M8.AUX.2 fell from 18,859 to 1,251)

The IR figures are sign-off's static analysis with each SRAM at 1.2 mW, fed
over the M9 pins; the worst points and their places were read from
``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``. Without M6 straps an
SRAM's current reaches M8 only through the few thin M5 straps over it,
which more than doubles the drop at the four results SRAMs.

Verdict
-------

Attempt 2 meets the deck, the IR limit and routing, and removes the M7
straps, but global routing does not end without overflow, so it is not
taken in. What it showed: the overflow comes from how many landings cut
the M6 tracks along each M8 strap more than from their height; and the
SRAMs' drop rose where only thin M5 straps feed them.
