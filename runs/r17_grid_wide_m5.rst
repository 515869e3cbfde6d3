R17 Power grid attempt 3: wider M5 straps at twice the pitch, half the stacks
==============================================================================

Attempt 2 (R16) left one or two tracks of M6 overflow at global routing, on
rows of landings, whatever their height, and raised the SRAMs' drop to 2.33%
because only thin M5 straps fed them. This attempt answers both: the M5
straps are 0.216 um wide (the next width in the kit's M5 table) at 10.8 um,
twice the width at twice the pitch. The M5 conductance per micron of width
stays the same (0.216/10.8 against 0.12/5.4), each stack holds three
columns of cuts instead of one, and there are half as many stacks, so half
as many landings cut the M6 tracks along each M8 strap. The rows stay at
five (landings about 0.2 x 0.37 um), and M8 and M9 are as before. The sum
in the plan's "Power grid" gives 3.2 mV at the average density, as for
attempt 2.

Built on branch work from commit c3bfb23 with ``flow/settings.tcl`` changed
from attempt 2's in ``m5_width`` and ``m5_pitch`` only, at 8 threads,
through GDS.

Grid and global routing
-----------------------

The grid stage's check::

    grid: VDD M6 longest shape 0.366 um of 912, limit 0.64 um, pass
    grid: VDD M7 longest shape 0.366 um of 608, limit 0.64 um, pass
    grid: VSS M6 longest shape 0.366 um of 912, limit 0.64 um, pass
    grid: VSS M7 longest shape 0.366 um of 608, limit 0.64 um, pass

Both nets are joined (PSM-0040 on each). The grid generator's 110 warnings
of M4 to M5 vias left out at the SRAMs, which the released grid and
attempt 2 both had, are gone.

.. list-table::
   :header-rows: 1

   * - Grid
     - M5 / M6 / M7 resources
     - Overflow after global routing
   * - released (M6 and M7 straps)
     - 1,066,110 / 762,115 / 801,935
     - 0
   * - attempt 2 (R16)
     - 1,066,350 / 918,686 / 921,198
     - 2 tracks on 2 M6 edges
   * - attempt 3
     - 1,111,410 / 922,190 / 920,093
     - 0 (22 tracks after the first extra iteration, 5 after the second,
       none after the third)

M6 has 21% more resources than on the released grid, M7 15% more, and M5 4%
more. The tightest area, at (96.9, 87.8) um, reads 108% of what detailed
routing can fill, as on the released grid (107%): it is a cell-density
spot, not a grid one.

Through GDS
-----------

Detailed routing ended with 0 violations; the repair stage's setup and hold
slack were +19.0 and +8.4 ps. Signal wire on M5 / M6 / M7: 86,098 / 54,081 /
41,114 um; total 498,651 um.

``signoff run signoff/pmon.toml --only grid,ir,drc,routing,lvs -j 7``::

    PASS  grid         7 of 7 items passed, 148 s
    PASS  lvs          7 of 7 items passed, 222 s
    PASS  routing      6 of 6 items passed, 491 s
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed, 867 s
            note: the deck ran on 90 of the die's 450 windows; --seed draws others
            note: 30404 markers lie in 15 rules that stock blocks break too, and are not judged

.. list-table::
   :header-rows: 1

   * - Figure
     - Released grid
     - Attempt 2
     - Attempt 3
   * - static IR drop, VDD
     - 1.03% (7.2 mV)
     - 2.33% (16.3 mV), SRAM
     - 1.47% (10.3 mV), results SRAM r1_hi; cells 1.07%
   * - static IR drop, VSS
     - 0.95% (6.6 mV)
     - 1.36% (9.5 mV), SRAM
     - 1.27% (8.9 mV), results SRAM r0_hi; cells 0.80%
   * - DRC, rules that stock blocks do not break
     - 0
     - 0
     - 0 (90 windows), and 0 in 90 others (``--seed 2``)
   * - global routing overflow
     - 0
     - 2
     - 0

The cells' worst drop, 7.5 mV, lies within the sum's 9.7 mV for three times
the average density.

The close-up ``runs/r17_grid.png`` (a generated picture) shows the grid
over 27 x 13.5 um of the base's final layout at commit 300b176: two M8
straps (the wide horizontal bands), the vertical M5 and M7 wires, the
horizontal M6 wires, and the stacks' landings where M5 and M8 straps of the
same net cross. It was drawn by ``flow/picture.tcl`` with ``IN=build/pnr/12_final.def
PICTURE_LAYERS="M5 M6 M7 M8" PICTURE_AREA="100 60 127 73.5"
PICTURE_HEIGHT=800`` and scaled to 900 pixels wide with 64 colours by
ImageMagick's ``convert``.

Verdict
-------

Attempt 3 passes the grid checks, global routing without overflow, detailed
routing, and sign-off's grid, ir, drc, routing and lvs, with no power strap
on M6 or M7. It becomes the flow's grid: at commit 300b176 the flow's own
build, from ``flow/settings.tcl`` and ``flow/pdn.tcl`` as committed, gave a
final DEF equal byte for byte to this run's. Release 1.2 (R18) signs off the
base and both ECO levels on it.
