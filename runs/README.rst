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
