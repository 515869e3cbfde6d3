R23 Speed grade 1.2 GHz and release 1.5
=======================================

``pmon_fast`` is the shipping function (the base with ECO 1, ECO 2 and ECO
3) synthesized afresh from the patched RTL and laid out in the released slot
with ``clk_core`` at 833 ps (specification, section "Speed grade 1.2 GHz").
This record gives the plan's starting point, the runs of the level with
each change and its gain, the build without ECO 1, the sign-off paths and
power, and what failed on the way. Layout figures come from the router's
own logs and from ``make fast-classes`` (``flow/fast/path_classes.tcl``,
setup at SS in ``func`` and the clock arrival at the registers of each
unit, each corner in a session of its own); sign-off figures come from the
sign-off runs named in each section.

The starting point: release 1.4 at 833 ps
-----------------------------------------

``make released-classes`` times release 1.4's routed ``pmon_eco3`` (its
extracted parasitics, the constraints with ``PMON_CORE_PERIOD=833``) without
changing it. Endpoints below 0 ps and below 76 ps at SS, worst slack by
class:

.. list-table::
   :header-rows: 1

   * - Class
     - Worst (ps)
     - Below 0
     - Below 76
     - Worst path
   * - CORDIC
     - -52.3
     - 491
     - 765
     - ``g_stage[1].y_q[0]`` to ``g_stage[2].x_q[20]``
   * - square root
     - -51.9
     - 91
     - 160
     - ``g_stage[8].partial_q[6]`` to ``u_backend.u_q[10]``
   * - multiplier products
     - -42.4
     - 96
     - 212
     - ``operand_y[8]`` to ``product_high[15]`` (multiplier 1)
   * - accumulate-and-select loop
     - -4.0
     - 2
     - 59
     - ``accumulator[0]`` to ``accumulator[33]`` (multiplier 2)
   * - bank read-add-write loop
     - -7.4
     - 2
     - 284
     - ``u_accum_odd.bypass`` to ``write_data[35]``
   * - operand select, SRAM reads, ``train_`` port, crossings
     - none below 76 ps
     - 0
     - 0
     -
   * - ``sum_`` port
     - +60.7
     - 0
     - 25
     - ``sum_valid``
   * - other (fit 315, back end 296, logarithms 45, hold queues 46, solver
       188, registers 5 endpoints below 76 ps)
     - -57.1
     - 388
     - 954
     - ``u_backend.bin_a_shift[1]`` to ``u_fit.weight_q[3]``

The plan's estimate (the CORDIC and square root near -45 ps) holds within
7 ps, but the fit, the multipliers' product registers and the logarithms
fail too. The plan's reading of the clock does not hold. The clock arrives
at the back end's registers at 267.9 ps at SS (CORDIC 266.5, square root
264.1) against a mean of 266.1 ps over all 10,466 ``clk_core`` registers
(247.5 to 280.0), and at 176.9 ps against 175.4 ps at FF. The worst CORDIC
path launches at 262.8 ps and captures at 226.7 ps in the timer's report,
but that is the 5% late derate on the launch against the 5% early derate on
the capture: the two share the tree down to the solver's gated branch, and
31.4 ps of the 36 ps come back as clock reconvergence pessimism. The 265 ps
against 227 ps of the plan compares such a late-derated launch with the
views' mean arrival, not two branches of the tree.

Run 1: synthesis at 833 ps, released settings
---------------------------------------------

``make pmon_fast-final`` at commit b55cd1f: the patched sources synthesized
at 833 ps, then the released layout scripts with ``flow/fast/settings.tcl``
holding no change. Synthesis gave 67,194 cells (65,146 for the base at
909 ps), 9,923.3 um² with every flop counted as its scan flop (9,728.7 for
the base), 11.5% SLVT and +1.2 ps on its own layout estimate. The starting
utilization is 46.46%, 0.04 points inside the specification's 46.5%, so the
synthesis at the tighter clock used the room that a speed patch would have
had (SG-1). The placed, tree and routed figures are in the table below.

``signoff run signoff/pmon_fast.toml`` on this layout (working build)
passed every check but ``record`` (no row yet): setup +24.7 ps, hold
+10.1 ps, 39.29 mW. The LEF ``PIN`` sections, however, differed from
``pmon_eco2``'s in 231 of 294 pins: the floorplan places the pins by the
netlist's connections, so a new netlist moved them along their edges.

Run 2: the released slot's pins
-------------------------------

Commit 2a7622f adds a stage of the speed grade's own after the floorplan
(``flow/fast/pins.tcl``) that gives each of the 292 signal pins the layer and
rectangle of release 1.4's ``pmon_eco2`` (``flow/fast/pins.txt``, written by
``scripts/pin_record.py`` from that DEF). All 294 ``PIN`` sections are then
equal (``check-views-same-pins-pmon_fast``), and placement follows the
released pins. No other setting changed.

Before and after, setup at SS by class (worst slack in ps; endpoints below
0 ps in brackets, none in any run of the speed grade):

.. list-table::
   :header-rows: 1

   * - Run, stage
     - CORDIC
     - square root
     - multiplier
     - accumulate
     - bank loop
     - ``sum_``
     - other
     - SLVT
     - start
     - insertion, skew
   * - release 1.4 at 833 ps, routed
     - -52.3 (491)
     - -51.9 (91)
     - -42.4 (96)
     - -4.0 (2)
     - -7.4 (2)
     - +60.7
     - -57.1 (388)
     - 13.36%
     - 46.01%
     - 269.2, 68.0 ps
   * - run 1, placed (ideal clocks)
     - +40.4
     - +44.9
     - +53.5
     - none below 76
     - none below 76
     - +67.9
     - +34.3
     - 19.2%
     - 46.46%
     -
   * - run 1, tree and repair (placement estimate)
     - +21.3
     - +24.7
     - +19.8
     - +44.8
     - +39.4
     - +51.4
     - +20.0
     -
     -
     -
   * - run 1, routed (router's extraction)
     - +20.8
     - +20.7
     - +22.3
     - +43.7
     - +21.3
     - +70.6
     - +20.9
     - 16.67%
     - 46.46%
     - 274.3, 62.0 ps
   * - run 2, placed (ideal clocks)
     - +35.6
     - +42.5
     - +30.0
     - none below 76
     - +75.9
     - +60.7
     - +33.5
     -
     - 46.46%
     -
   * - run 2, tree and repair (placement estimate)
     - +19.5
     - +24.9
     - +19.7
     - +40.9
     - +63.2
     - +34.6
     - +21.8
     -
     -
     -
   * - run 2, routed (router's extraction)
     - +20.9
     - +17.9
     - +20.7
     - +34.4
     - +52.5
     - +57.5
     - +23.6
     - 18.31%
     - 46.46%
     - 277.8, 66.6 ps

Operand select, SRAM reads, the ``train_`` port and the crossings have no
endpoint below 76 ps in any run of the speed grade. Before repair, the tree
stage read -52.5 ps in run 1 (at ``u_banks.u_accum_odd.saturation``); its
setup repair resized 30,823 cells, added 879 buffers and
removed 1,015, and ended at +19.4 ps. Global routing read +13.2 ps before
its repair and +8.4 ps after (run 1; +9.5 and +14.9 in run 2), and left 4
tracks of overflow on 4 gcell edges (3 in run 2; the released base left 2),
which detailed routing resolved. Hold at FF after routing: +9.7 ps (run 1),
+11.1 ps (run 2); no router marker in either.

Clock arrival at the registers, run 2 routed (router's extraction), mean
and range in ps:

.. list-table::
   :header-rows: 1

   * - Unit
     - SS
     - FF
   * - all ``clk_core`` registers (10,467)
     - 273.1 (253.9 to 289.5)
     - 180.7 (167.8 to 194.9)
   * - back end: CORDIC, square root
     - 273.4, 269.5
     - 182.8, 178.0
   * - solver, banks
     - 272.0, 271.0
     - 181.2, 176.3
   * - fit
     - 286.7
     - 192.2
   * - normalizer A, ingress, results
     - 276.4, 271.9, 261.0
     - 178.4, 178.4, 181.1

The back end sits within 7 ps of the mean in every run; only the fit is
late (about 14 ps at SS in run 2), and its worst endpoint keeps +20 ps or
more.

The levers
----------

No class failed after run 1, and none after run 2, so none of the plan's
levers was applied, and no speed patch was written: the RTL of
``pmon_fast`` is that of ``pmon_eco3``. What each lever had to offer, as
measured:

* Clock schedule (SG-3): the back end's launch clocks are not late (above),
  so pulling them toward the mean has nothing to gain; the worst CORDIC
  path's launch and capture differ by their derates, most of which
  reconvergence pessimism returns.
* Vt: 18.3% SLVT after routing, against the 32% ceiling.
* Sizing and placement: the flow's own repair after the tree closed every
  class; nothing was moved by hand.
* Synthesis at the tighter clock: run 1 already synthesizes at 833 ps, and
  its starting utilization (46.46%) leaves 0.04 points, so no further
  growth of the netlist fits.

Had 833 ps been missed after three well-founded attempts, the level's
timing would have stayed open; it was met by the first run.

Without ECO 1
-------------

``pmon_fast_no_eco1`` (patches ``bench_cases``, ``eco2`` and
``eco3_alone``) on the final settings, released pins included: synthesis
64,888 cells, starting utilization 45.97%; global routing setup +17.8 ps and
hold +10.2 ps after repair; routed (router's extraction) setup +22.0 ps and
hold +9.8 ps, no router marker, SLVT 24.86%, insertion 265.1 ps and skew
58.9 ps; worst classes CORDIC +22.0, square root +24.8, multiplier +25.7,
accumulate +46.0, bank loop +55.4, other +24.7 ps. It was not signed off.

The clean run
-------------

``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record SIGNOFF_LEVELS="pmon
pmon_eco1 pmon_eco2 pmon_eco3"`` ran on a fresh clone of commit b55cd1f
with ``build/`` a link to an empty folder: every released level's final DEF
and netlist equalled ``release/1.4.digests``, and ``pmon``, ``pmon_eco1``,
``pmon_eco2`` and ``pmon_eco3`` gave SIGNOFF PASS with every own check,
with the figures of R22 (``runs/signoff.csv``). Commits after b55cd1f change
no input of the released levels. ``make signoff SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record SIGNOFF_LEVELS=pmon_fast`` ran on a second fresh
clone at commit 9d4a9a3, which rebuilt every level, passed the digest check
again and signed off ``pmon_fast``: SIGNOFF PASS, 28 checks passed (``frozen`` and ``record`` not applicable), and every own check of the level passed (scan shift through 16 chains, four-state reset, clock tree, cells, floorplan and scan, LEF pins). Its final DEF, netlist
and synthesis equal those of run 2 in the working build byte for byte, so
the paths below are those of both. ``signoff run --release`` on
``pmon_fast`` then ran on that build: SIGNOFF PASS, 29 checks passed, ``record`` 18 of 18, at commit e63a393 (the commit that adds the recorded figures).

The worst setup paths at SS and hold paths at FF in ``func`` at sign-off
(``scripts/worst_paths.py`` on the run's reports; launch and capture are
the clock's arrival at each end's clock pin, derated):

.. list-table::
   :header-rows: 1

   * - Check
     - Slack
     - Launch, capture
     - Path
   * - setup
     - +23.1 ps
     - 274.4, 232.1 ps
     - square root ``g_stage[3].remainder_q[9]`` to ``g_stage[4].remainder_q[18]``
   * - setup
     - +25.5 ps
     - 270.9, 224.7 ps
     - square root ``g_stage[5].remainder_q[6]`` to ``g_stage[6].remainder_q[18]``
   * - setup
     - +26.5 ps
     - 275.7, 233.0 ps
     - multiplier 5 ``operand_y[8]`` to ``product_high[16]``
   * - setup
     - +27.6 ps
     - 274.7, 235.1 ps
     - CORDIC ``g_stage[3].x_q[22]`` to ``g_stage[4].x_q[35]``
   * - setup
     - +28.2 ps
     - 274.4, 235.5 ps
     - CORDIC ``g_stage[3].x_q[0]`` to ``g_stage[4].y_q[15]``
   * - hold
     - +10.9 ps
     - 151.0, 176.0 ps
     - ``u_backend.l1_re_q[7]`` to ``u_backend.imag_real_q[12]``
   * - hold
     - +11.2 ps
     - 157.5, 183.7 ps
     - CORDIC ``g_stage[6].x_q[0]`` to ``g_stage[6].y_q[14]``
   * - hold
     - +11.4 ps
     - 166.8, 193.2 ps
     - ``u_fit.pair_step[2]`` to ``u_fit.pair_step[1]``
   * - hold
     - +11.9 ps
     - 157.6, 183.5 ps
     - CORDIC ``g_stage[6].y_q[15]`` to ``g_stage[6].x_q[14]``
   * - hold
     - +12.1 ps
     - 153.7, 180.1 ps
     - CORDIC ``g_stage[2].x_q[8]`` to ``g_stage[2].x_q[7]``

Other figures of the run: clock skew 30.0 ps and latency 254.4 ps in the
sign-off's terms, clock slew 41.2 ps, IR drop 0.81% (5.7 mV), no DRC
violation in the sampled windows, no router violation, 67,194 synthesized
cells, wires 512 mm, mutants 86.7% killed.

Power by unit
-------------

``scripts/power_units.py`` on each run's per-instance table, the fixed
1.2 mW a macro added (19.2 mW), in mW at TT on the workload. Release 1.4 is
``pmon_eco3`` of R22's clean run at 909 ps; ``pmon_fast`` is the run above
at 833 ps.

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.4 (909 ps)
     - ``pmon_fast`` (833 ps)
     - Change
   * - back end
     - 5.178
     - 5.951
     - +0.773
   * - clock tree
     - 3.120
     - 3.378
     - +0.258
   * - SRAM macros (table)
     - 2.995
     - 3.079
     - +0.084
   * - solver
     - 2.086
     - 2.314
     - +0.228
   * - banks
     - 1.751
     - 1.920
     - +0.169
   * - repair buffers at the top
     - 0.718
     - 0.742
     - +0.024
   * - fit
     - 0.590
     - 0.673
     - +0.083
   * - ingress, normalizers, results, summary
     - 1.902
     - 2.070
     - +0.168
   * - registers, APB, gates, hold buffers, spares, synchronizer
     - 0.053
     - 0.059
     - +0.006
   * - table sum (leakage 2.191 and 2.237)
     - 18.392
     - 20.189
     - +1.797
   * - fixed SRAM figure
     - 19.200
     - 19.200
     -
   * - ``power_mw``
     - 37.592
     - 39.389
     - +1.797

The dynamic part rose by about the ratio of the clocks (909/833, 9%), the
back end a little more (its cells grew from 28,346 to 29,811 with the
synthesis at the tighter clock), and leakage by 2% for 18.3% SLVT against
13.4%. 39.39 mW lies 4.6 mW inside the 44 mW goal. It is an estimate, like
every power figure of the block: the SRAMs' views are abstract and typical
only, and glitch power is left out.

What failed on the way
----------------------

* Run 1's LEF ``PIN`` sections differed from ``pmon_eco2``'s in 231 of 294
  pins, since the floorplan places pins by the netlist's connections; fixed
  by the pin record (run 2).
* Run 1's and run 2's sign-off runs in the working build failed ``record``
  alone, as a level without a row in ``runs/signoff.csv`` does.
* ECO 3's patch does not apply to the sources without ECO 1 (the bench's
  run list differs), so ``eco/eco3_alone.patch`` was merged by hand.
* ``check_views.py --same-pins`` on run 1 and the digest check on a copy
  with one cell of ``pmon_eco1`` moved (``make release-digests-fails``)
  failed as they must; so did ``make check-fast-pins-fails``.

Open
----

* The starting utilization of ``pmon_fast`` is 46.46%, 0.04 points inside
  the limit: a later RTL change of the speed grade has almost no room.
* ``pmon_fast_no_eco1`` was carried through routing but not signed off.
* The speed grade's sign-off margins are thinner than the released levels':
  setup +23.1 ps against +31.4 ps, hold +10.9 ps.
