Runs
====

One row per run that decided something. Area is the standard-cell area
after the stage (macros are 9,831 um^2 more). Hold, overflow and DRC stay
empty until the clock tree, global routing and detailed routing exist.
Each run has a short record beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um^2)
   * - R01 sizing sweep (6 to 12 multipliers)
     - 564a2a6
     - synthesis
     - +0.4 to +0.7 (estimate)
     -
     -
     -
     -
     - 8,938 to 10,090
   * - R02 first placement, 8 multipliers
     - before 564a2a6
     - placement
     - -4,239
     - about -63,000
     -
     -
     -
     -
   * - R03 placement, 8 multipliers
     - 564a2a6
     - placement
     - +33.3
     - 0
     -
     - 0 (trial global route, 16% used)
     -
     -
   * - R04 power grid pitch
     - 564a2a6
     - grid
     -
     -
     -
     -
     -
     -
   * - R05 placement, 6 multipliers
     - d77e35a
     - placement
     - +36.9
     - 0
     -
     -
     -
     - 10,026
   * - R06 clock tree, routing, GDS
     - 580ddb9
     - GDS
     - +22.7
     - 0
     - +10.6 (FF)
     - 0
     - 0
     - 10,347
   * - R07 surviving mutants
     - 90980b3
     - RTL (mutant check)
     -
     -
     -
     -
     -
     -
   * - R08 spares and scan order by clock leaf
     - e0739db
     - GDS
     - +16.7 (flow), +28.4 (sign-off)
     - 0
     - +10.7 (flow), +10.5 (sign-off, FF)
     - 0
     - 0
     - 10,273
   * - R09 grid without M7 straps (not kept)
     - af9dec1
     - GDS
     -
     -
     - +6.7 (FF, flow)
     - 6 tracks on M6
     - 396 (kit deck, sampled)
     -
   * - R10 ECO 1 on the base
     - f7c0c44
     - GDS
     - +16.7 (flow)
     - 0
     - +10.7 (FF, flow)
     - 0
     - 0
     -
   * - R10 ECO 2 on ECO 1
     - f7c0c44
     - GDS
     - +16.7 (flow)
     - 0
     - +10.7 (FF, flow)
     - 0
     - 0
     -
   * - R11 whole sign-off of the base
     - 30f249b
     - sign-off
     - +28.4
     - 0
     - +10.5 (FF)
     - 0
     - 0
     - 10,273
   * - R12 whole sign-off of the base (SIGNOFF PASS)
     - e44822e
     - sign-off
     - +28.4
     - 0
     - +10.5 (FF)
     - 0
     - 0
     - 10,273
   * - R12 whole sign-off of ECO 1 (SIGNOFF PASS)
     - 5970ffb
     - sign-off
     - +28.4
     - 0
     - +10.5 (FF)
     - 0
     - 0
     - 10,274
   * - R12 ECO 2 synthesized like ECO 1, layout remade
     - 4dc78e7
     - GDS
     - +16.7 (flow)
     - 0
     - +10.7 (FF, flow)
     - 0
     - 0
     -
   * - R12 whole sign-off of ECO 2 (SIGNOFF OPEN, 29 pass, equiv open)
     - 4dc78e7 (layout)
     - sign-off
     - +28.4
     - 0
     - +10.5 (FF)
     - 0
     - 0
     - 10,276
   * - R13 ECO 2 like the base, one high-effort build (equiv only)
     - 289e64b
     - synthesis
     -
     -
     -
     -
     -
     -
   * - R13 ``make signoff`` from a clean checkout (base and ECO 1 PASS,
       ECO 2 OPEN, own ECO 2 equivalence failed at 4 threads)
     - 289e64b
     - sign-off
     - +28.4
     - 0
     - +10.5 (FF)
     - 0
     - 0
     - 10,273 / 10,274 / 10,276
   * - R13 ``signoff run --release`` (base and ECO 1 PASS, ECO 2 FAIL on
       equiv)
     - 289e64b, 7a9b924
     - sign-off
     - +28.4
     - 0
     - +10.5 (FF)
     - 0
     - 0
     - 10,273 / 10,274 / 10,276
   * - R14 ``signoff run --only equiv`` on ``pmon_eco2``, the open row
       tried again (the same 39 registers undecided)
     - 0777bc9
     - sign-off
     -
     -
     -
     -
     -
     -
   * - R14 own equivalence on bad netlists (damaged flag: difference
       found; ECO 1's netlist: no answer, a listed miss)
     - 26b7d9e
     - equivalence
     -
     -
     -
     -
     -
     -
   * - R14 ``make signoff`` from a clean checkout (base and ECO 1 PASS,
       ECO 2 OPEN, every own check PASS)
     - 0777bc9
     - sign-off
     - +28.4
     - 0
     - +10.5 (FF)
     - 0
     - 0
     - 10,273 / 10,274 / 10,276
   * - R15 reference netlists for the ECO levels; ``equiv`` of
       ``pmon_eco1``, ``pmon_eco2`` and ``pmon_eco2_alone`` PASS, own proofs
       of the references PASS (49 listed registers on ECO 2)
     - 60bc182
     - equivalence
     -
     -
     -
     -
     -
     -
   * - R15 ``make signoff`` from a clean checkout (base, ECO 1 and ECO 2
       PASS, every own check PASS) and ``signoff run --release`` (all PASS)
     - 79314aa
     - sign-off
     - +28.4
     - 0
     - +10.5 (FF)
     - 0
     - 0
     - 10,273 / 10,274 / 10,276
   * - R16 grid attempt 2: no M6 straps, M5 (0.12 um at 5.4 um) to M8 by
       stacks of five rows (not kept: M6 overflow)
     - c3bfb23 with the grid changed (branch work)
     - GDS; sign-off grid, ir, drc, routing, lvs
     - +20.9 (repair stage)
     - 0
     - +7.8 (repair stage)
     - 2 tracks on 2 M6 edges
     - 0
     -
   * - R17 grid attempt 3: M5 (0.216 um at 10.8 um) to M8 by stacks of five
       rows and three columns, no strap on M6 or M7 (kept)
     - 300b176
     - GDS; sign-off grid, ir, drc, routing, lvs
     - +19.0 (repair stage)
     - 0
     - +8.4 (repair stage)
     - 0
     - 0
     -
   * - R18 release 1.2: ``make signoff`` from a clean checkout on the new
       grid (base, ECO 1 and ECO 2 PASS, every own check PASS) and
       ``signoff run --release`` on each level
     - 299e04b
     - sign-off
     - +24.8
     - 0
     - +7.3 (FF)
     - 0
     - 0
     - 10,199 / 10,202 / 10,204
   * - R19 power breakdown of release 1.2 (sign-off's power item alone)
     - 299e04b
     - sign-off
     -
     -
     -
     -
     -
     - 10,199
   * - R20 SRAM clock schedule: hold buffers at SRAM inputs traced and cut
     - 9b1a7ff
     - routing
     - +24.0
     - 0
     - +8.6 (router)
     - 0
     - 0
     -
   * - R21 release 1.3: ``make signoff`` from a clean checkout with the
       SRAM gates (base, ECO 1 and ECO 2 PASS, every own check PASS, 37.6 mW)
       and the release runs of all three levels
     - a5dcfb5
     - sign-off
     - +31.4
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 10,157 / 10,159 / 10,160
   * - R22 metal-only ECO 3 and release 1.4: ``make signoff`` from a clean
       checkout (``pmon``, ``pmon_eco1``, ``pmon_eco2`` PASS at e80cf34,
       ``pmon_eco3`` PASS at 14eb018, every own check PASS, 14 spares, no
       cell changed) and the release run of ``pmon_eco3``
     - e80cf34, 14eb018
     - sign-off
     - +31.4
     - 0
     - +8.3 (FF)
     - 0
     - 0
     - 10,160 (``pmon_eco3``)
   * - R23 speed grade: release 1.4's ``pmon_eco3`` timed at 833 ps,
       unchanged (the plan's starting point)
     - b55cd1f
     - routing (extracted)
     - -57.1
     - not taken
     - 
     -
     -
     - 10,160
   * - R23 speed grade ``pmon_fast`` run 1: synthesis at 833 ps, released
       settings (sign-off in the working build: all but ``record`` pass,
       but 231 of 294 LEF pins moved)
     - b55cd1f
     - sign-off
     - +24.7
     - 0
     - +10.1 (FF)
     - 4
     - 0
     - 10,485
   * - R23 speed grade ``pmon_fast`` run 2: pins of the released slot;
       ``make signoff`` from a clean checkout (all five levels PASS, every
       own check PASS, 39.39 mW) and the release run of ``pmon_fast``
     - b55cd1f, 9d4a9a3
     - sign-off
     - +23.1
     - 0
     - +10.9 (FF)
     - 3
     - 0
     - 10,338
   * - R23 ``pmon_fast_no_eco1`` (without ECO 1) on the final settings
     - 9d4a9a3
     - routing (router)
     - +22.0
     - 0
     - +9.8 (router)
     - 1
     - 0
     - 10,327
   * - R24 repaired RTL (small-DGD accuracy, ``CORE_RESET.SEEN``): first
       new run of the base, pins placed by the floorplan
     - 5e8180e
     - routing (router)
     - +15.7
     - 0
     - +9.3 (router)
     - 3
     - 0
     -
   * - R24 with the released slot's pins; ``make signoff`` from a clean
       checkout, base
     - ff836cb
     - sign-off
     - +24.8
     - 0
     - +11.1 (FF)
     - 4
     - 0
     - 10,450
   * - R24 ``make signoff`` from the same clean checkout, ``pmon_fast``
     - ff836cb
     - sign-off
     - +21.3 (router)
     - 0
     - +9.2 (router)
     - 1
     - 0
     - 
   * - R25 ``make signoff`` from a clean checkout, ``pmon_fast``
     - 035f82f
     - sign-off
     - +27.4
     - 0
     - +10.0 (FF)
     - 1
     - 0
     - 10,316
   * - R26 ``make signoff`` from a clean checkout, every level and own
       check in one run (base figures)
     - c93595e
     - sign-off
     - +24.8
     - 0
     - +11.1 (FF)
     - 4
     - 0
     - 10,450
