R09 Power grid without M7 straps
================================

The grid of R04 joins the M6 straps to the M8 straps through full-length M7
straps (0.544 um at 10.8 um), although the specification keeps M7 for
signals. This run builds the grid with M7 only as via landings under the M8
straps (``flow/pdn_m8.tcl`` as of commit c3bfb23, removed when R17's grid became the flow's) and takes it through routing and sign-off.

Why the grid generator refuses the stack
----------------------------------------

M6 and M8 both run horizontally. With the R04 pitches (M6 at 5.4 um, M8 at
13.5 um, offset 3.0 um), the two ways of joining them fail as follows.

A connection from M6 to M8 makes no via at all, because the two layers are
parallel, and the grid generator stops::

    [WARNING PDN-0178] Remaining channel (2.1600, 1.0710) - (293.7600, 146.8890) on M6 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

A stack from M5 to M8 is built where an M5 strap crosses an M8 strap of
its net, but only where no M6 strap of either net lies under the M8 strap.
Every VSS strap of M8 covers an M6 strap at the 13.5 um pitch (the first,
at y = 3.28 to 4.88 um, covers the VDD strap at 4.15 to 4.44 um), so all
594 VSS stacks are refused and the VSS mesh on M8 and M9 is cut off. The
failed-via report reads::

    violation type: Obstructed - core - M5 -> M8
        srcs: net:VSS
        bbox = (2.4000, 3.2800) - (2.5200, 4.8800) on Layer -

    [ERROR PSM-0069] Check connectivity failed on VSS.

With the M8 straps over the M6 straps of their own net (M8 at 10.8 um on
the M6 grid), every stack is obstructed in the same way on both nets. A
connection from M6 to M8 with a cut pitch then builds, but each via runs
the whole 291.6 um length of the strap pair, so its M7 enclosure is an M7
bar 0.288 um wide across the core. With ``-max_rows`` and ``-max_columns``
of 4, the bar shrinks to a single array of 16 cuts, so each 291.6 um strap
pair is joined at one spot. Neither form was kept.

The grid that was built
-----------------------

The M8 straps are placed in the gaps between M6 straps instead: a pitch of
10.8 um (twice the M6 pitch) and an offset of 1.863 um (a quarter of the
M6 pitch from the first M6 strap), so every M8 strap of both nets lies
0.4 um clear of the M6 straps beside it. A stack from M5 to M8 is then
built at each of the 1,404 crossings, with a cut pitch of 0.078 um for the
V6 spacing of the kit's deck. M6 and M7 appear there only as landings of
0.12 x 1.59 um. The grid script stops if any M7 shape of the grid, in a via
or outside one, is longer than an M8 strap is wide (1.6 um). That check
failed as it must on the R04 grid (an M7 strap of 142.5 um) and on the bar
variant above (291.5 um).

The layout was built from commit 638124c with the grid script replaced,
through GDS, at 4 threads (``make LAYOUT_DIR=build/fp3/pnr
3_grid_script=pdn_m8 final``, 6 min 28 s). Sign-off ran ``ir``, ``grid``,
``routing``, ``drc`` and ``lvs`` on it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R04 grid (last whole run)
     - Without M7 straps
   * - M7 in the grid
     - straps 0.544 um at 10.8 um, full height
     - landings 0.12 x 1.59 um, 1,404
   * - M8 straps
     - 1.6 um at 13.5 um
     - 1.6 um at 10.8 um
   * - static IR drop, VDD
     - 0.94% (6.6 mV)
     - 1.09% (7.6 mV)
   * - static IR drop, VSS
     - 0.91% (6.4 mV)
     - 0.69% (4.8 mV)
   * - global routing resources, M6 / M7
     - 762,115 / 801,935
     - 725,286 / 914,154
   * - signal wire on M6 / M7 (um)
     - 54,930 / 37,714
     - 49,008 / 39,999
   * - global routing overflow
     - 0
     - 6 tracks on 6 M6 edges
   * - detailed routing violations
     - 0
     - 0
   * - sign-off routing
     - pass
     - pass, 0 markers
   * - sign-off grid, lvs
     - pass
     - pass
   * - sign-off drc, rules that stock blocks do not break
     - 0
     - 341 M6.W.2, 55 V7.M7.EN.1 (90 of 450 windows)
   * - setup / hold WNS after the repair stage (flow)
     - +22.7 / +10.6 ps
     - +25.2 / +6.7 ps
   * - cell area with macros
     - 20,270 um^2
     - 20,293 um^2

The IR figures are sign-off's static analysis with each SRAM at 1.2 mW and
the supply fed over the M9 block pins. They rest on the typical-only SRAM
views, so they are estimates.

The landings cost M6 what the straps cost M7. Each landing is 1.59 um tall,
so it cuts the 25 M6 tracks under an M8 strap every 5.4 um, and global
routing ended with 6 tracks of overflow on M6 where R04 had none. Detailed
routing cleared them.

Sign-off's DRC fails on two rules that no stock block breaks::

    fail rule/M6.W.2: 341 of 'Max. vertical width of M6 : 640nm' at (88.86, 89.34) ...
    fail rule/V7.M7.EN.1: 55 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (105.06, 88.56) ...

The M6 markers are the landings themselves: an M6 shape 1.59 um tall is a
wrong-way wire that the deck allows up to 0.64 um. The V7 markers lie at
the lower ends of VSS landings (y = 88.56 um is the lower edge of the M8
strap at 89.34 um), where the outer cut of the 21-cut column sits at the
very end of the landing. Why only some landings break that rule was not
found. The deck ran on 90 of the 450 windows, so both counts are samples.

With ``-max_rows 5`` on the stack the landings shrink to 0.37 um (5 cuts a
via level instead of 20), under the 0.64 um of M6.W.2. That form passes the
grid checks. A trial to global routing, at one thread and so with another
placement, still ended with 8 tracks of overflow on M6 (M6 resources
749,798). Its detailed routing, IR drop and DRC were not measured.

Verdict
-------

The grid without M7 straps meets the IR drop limit with room to spare
(1.09% against 3%) and routes without violations, but it fails sign-off's
DRC on the M6 landings and leaves overflow at global routing. It is not
taken into the flow, and the grid keeps the M7 straps of R04.

Not checked here: timing at sign-off, power and the other sign-off groups.
The hold slack after the repair stage is 3.9 ps less than in R06, still
above the 5 ps margin of that stage, so it did not repair further.
