R22 Metal-only ECO 3 and release 1.4
====================================

ECO 3 lets the saturation flag raise the interrupt (``INT_ENABLE`` bit 4,
``INT_STATUS`` bit 4). It was made on the routed ``pmon_eco2`` in the wires
and vias alone, from the spare cells that the placement stage put beside the
register file and the fit, by ``scripts/eco_metal.py`` (the difference
logic) and ``flow/eco_metal.tcl`` (spares, chain, route). The figures below
come from ``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` on a fresh
clone of commit e80cf34 with ``build/`` a link to an empty folder. Its
``pmon_eco3`` final DEF equals, byte for byte, the one of the working build
in which the script was brought up.

The start
---------

The rebuilt ``pmon_eco2`` matched the committed fingerprint of the released
layout (``eco/pmon_eco2.fingerprint``, 778,343 instances: 70,117 logic,
705,069 fillers, 3,141 taps, 16 macros) before the ECO ran, and the final
``pmon_eco3`` DEF matched the same fingerprint after it, so no instance was
added, removed, resized or moved.

Difference logic
----------------

The comparison of ``pmon_eco2``'s reference with the patched synthesis gave
two changed registers (``u_regs.core_interrupt``,
``u_regs.core_read_data[4]``) and one new one
(``u_regs.int_enable_saturation``); 48 registers of the fit's closing
multiplier were left undecided and keep their start cone, as before. The
script found the nets that it builds on by function, over 65,536 patterns
of the register outputs with the register map's addresses drawn four times
in five, among the 1,562 nets of the register file's cones, nearest the
spares first:

.. list-table::
   :header-rows: 1

   * - Role
     - Net of ``pmon_eco2``
   * - core reset
     - ``net2615``
   * - ``INT_ENABLE`` write select
     - ``_045065_``
   * - write data bit 4
     - ``_023790_``
   * - read of ``INT_STATUS``
     - ``~_029924_ & _044199_``
   * - read of ``INT_ENABLE``
     - ``_029950_ & _044199_``
   * - next state of ``core_interrupt``, ``core_read_data[4]`` and the flag
     - the three flops' D nets
   * - the flag
     - ``STATUS.SATURATION``'s ``QN``

Synthesis mapped the difference on the spares' functions with no function
barred (11 gates, 13 with the scan mux). No mapping of the eight tried fits
the register file's free spares alone (AO22 2, AOI21 1, INV 3, NAND2 3,
NOR2 4, OAI21 2, XOR2 2, DFFHQN 4; ECO 1 and ECO 2 had used an AOI21, an INV
and a NAND2 there): the best needs one AOI21 more. The mapped logic equals
the patched synthesis' next state of all three registers on all 65,536
patterns.

Spares used
-----------

The cells were seated on the nearest free spare of their function, those
on the tightest paths first (start slack at the registers they feed: 214.9
ps for the interrupt, 318.6 ps for the read data). The fit's AOI21 went to
the read data: 57.9 um from its pins, budgeted at 197 ps there and back
against 318.6 ps, so it was taken.

.. list-table::
   :header-rows: 1

   * - Function
     - Beside the register file
     - Beside the fit
   * - NAND2 (one as NAND2, two as inverters)
     - 3
     - 0
   * - NOR2 (one as NOR2, two as inverters)
     - 3
     - 0
   * - INV (one of them in the scan mux)
     - 2
     - 0
   * - AOI21
     - 1
     - 1
   * - OAI21
     - 1
     - 0
   * - AO22 (one is the scan mux)
     - 2
     - 0
   * - DFFHQN (the enable flop ``spare_regs_DFF_0``)
     - 1
     - 0
   * - total
     - 13
     - 1

The 14 used spares left their 14 tie nets, all of which now drive no load;
the tie cells stay in place. 40 nets were routed again (the new nets, the
existing nets that gained a load, the scan chain net and the register D
nets), with 0 router markers and 0 antenna violations. After ECO 3 the
register file's cluster has one NOR2, one INV, one OAI21, two XOR2 and three
DFFHQN free, and no NAND2, AOI21 or AO22.

Scan chains
-----------

The enable flop, 4.9 um from the saturation flag, went into chain 12, the
shortest clk_core chain that passes the register file, at position 488
ahead of ``u_regs.waiting``, behind an AO22 scan mux on a scan_en net and
its spare inverter, with ``QN`` straight to the next SI.

.. list-table::
   :header-rows: 1

   * - Chains
     - Before
     - After
   * - 0
     - 698
     - 698
   * - 1 to 11
     - 697 each
     - 697 each
   * - 12
     - 697
     - 698
   * - 13, 14
     - 698 each
     - 698 each
   * - 15 (pclk)
     - 71
     - 71

The floorplan and scan check follows the spare position (1 spare flop
stitched behind a scan mux, 16 chains scan_in to scan_out, spread 1). The
check as it stood before ECO 3 fails on ``pmon_eco3``
(``scan_chain_count`` and ``clk_core_chain_spread`` 210, chain 12 ending
at 488), which is E3-2. The scan_en tree carries inverter pairs from repair,
so the check follows its nets with their polarity.

Worst paths through the new logic
---------------------------------

Router timing on the final layout with the sign-off run's extraction
(``make eco-metal-paths`` after ``make signoff``), through the outputs of
the 14 spares used, five worst of each kind, slack in ps:

.. list-table::
   :header-rows: 1

   * - Check
     - Slack
     - Start point
     - End point
   * - setup, ``func`` SS
     - 56.4, 56.7, 59.5, 59.8
     - ``u_apb.core_address[11]``
     - ``u_regs.core_interrupt`` (crossing bound of one core period)
   * - setup, ``func`` SS
     - 66.6
     - ``u_apb.core_address[10]``
     - ``u_regs.core_interrupt``
   * - hold, ``func`` FF
     - 33.8
     - ``spare_regs_DFF_0``
     - ``u_regs.waiting`` (the next chain position)
   * - hold, ``func`` FF
     - 72.6, 72.8, 73.3, 73.5
     - ``u_regs.events[3]``
     - ``u_regs.core_interrupt``

The interrupt paths run through ``spare_regs_AOI21_0`` and the NAND2 that
stands for its output inverter. The worst setup path through the fit's AOI21
ends at ``u_regs.core_read_data[4]`` with 185.2 ps, against the 121.6 ps that
its budget left. In ``shift`` at FF the worst hold path into the enable
flop's scan mux has 47.8 ps (from ``u_regs.core_acknowledge``). The
level's worst slacks are unchanged: sign-off gives setup +31.4 ps and hold
+8.3 ps on ``pmon_eco3`` as on ``pmon_eco2``, and the start's interrupt path
had 214.9 ps of slack in the router's timing before the ECO.

What failed on the way
----------------------

* Synthesis named the flag ``$_SDFF_PP0_`` in the patched netlist and
  ``$_SDFFE_PP0P_`` before, so the comparison stopped on a removed register.
  A register whose name differs only in that kind now keeps the start's
  name (``keep_start_names`` in ``scripts/eco_cone.py``).
* The first assignment put the fit's AOI21 on the interrupt path: budget
  208 ps against 214.9 ps, and the script stopped (FLW-96). The cells are
  now seated by the slack at the registers they feed. A first rating by the
  slack through the existing input nets was too pessimistic, since the
  reset net also lies on the design's worst path (18.9 ps).
* Cells between two new cells had no target (FLW-97) until seated cells
  lent their places to the nets they share.
* The chain check did not follow the mux (0 spare flops) until it traced the
  scan_en tree through inverters; the chain record first gave the new row
  the last row's clock.
* ``regmap`` expected ``INT_ENABLE`` to read 0xF after a write of ones; ECO
  3's patch expects 0x1F.
* The clean run's first sign-off of ``pmon_eco3`` (at e80cf34) failed only
  ``design``: "bench/runs: 13 runs (at most 12)", since ECO 1 had brought
  the bench to twelve runs. The patch now runs the snapshot and register
  map tests in one run, ``registers`` (snapshot first, since it counts the
  records from the start; the other order failed on its counts), and
  ``saturation_irq`` keeps a run of its own. Every other check of that
  sign-off passed. A first sign-off run of ``pmon_eco3`` in the
  working build ran the old bench and failed ``bench``, ``coverage``,
  ``mutants`` and ``gatesim`` on that check and ``record`` (no row yet);
  every other check passed.

Stops seen to fail
------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Damage
     - Result
   * - ``make eco-fingerprint-fails``
     - ``u_regs.core_acknowledge`` moved by one site in a copy of the start
     - stopped, 2 of 10 items differ
   * - ``make eco-metal-no-spare-fails``
     - nine AO22 more asked for
     - stopped, FLW-95 "no free spare left for extra_3"
   * - ``make eco-metal-check-fails``
     - one mapped AOI21 made an OAI21
     - failed, ``interrupt_d`` differs on 3,281 of 65,536 patterns
   * - ``make eco-bench-start-fails``
     - the ``saturation_irq`` run on ``pmon_eco2``'s netlist
     - failed, 21 errors
   * - ``make check-views-same-pins-fails``
     - one pin shape of ``pmon_eco3``'s LEF moved by 0.144 um
     - failed, 1 of 294 PIN sections differ

Sign-off
--------

``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` on the clean clone
of e80cf34 ran from 17:19 to 20:02. ``build/signoff_levels/summary.txt``::

    pmon       signoff        PASS  SIGNOFF PASS pmon: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    pmon_eco1  signoff        PASS  SIGNOFF PASS pmon_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    pmon_eco2  signoff        PASS  SIGNOFF PASS pmon_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    pmon_eco3  signoff        FAIL  SIGNOFF FAIL pmon_eco3 (not signed off): 28 passed; failed: design; not applicable: antenna, rebuilt, levels, faults, record
    (scan, reset, clock-tree, cells and floorplan PASS on all four levels; base-layers and eco-bench PASS on pmon_eco3)
    pmon_eco1  equivalence-reference PASS  (all 33 listed registers proved, verdict EQUIVALENT, none open)
    pmon_eco2  equivalence-reference PASS  (all 49 listed registers proved, verdict EQUIVALENT, none open)
    pmon_eco3  equivalence-reference PASS  (all 48 listed registers proved, verdict EQUIVALENT, none open)
    pmon_eco2  equivalence    PASS  (the netlist equals the RTL)

The brackets give the equivalence tool's words, where the file names the
tool. The figures of the first three levels equal R21's (power 37.587,
37.588 and 37.592 mW; setup +31.4 ps, hold +8.2 to +8.3 ps). The same clone,
brought to 14eb018 (the bench runs of the ECO 3 patch), then ran ``make
signoff SIGNOFF_LEVELS=pmon_eco3 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``
from 20:25 to 21:04, which rebuilt nothing but the patched copies::

    pmon_eco3  signoff        PASS  SIGNOFF PASS pmon_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    pmon_eco3  scan           PASS  scan: all 16 chains PASS
    pmon_eco3  reset          PASS  reset: PASS with clock gates open
    pmon_eco3  clock-tree     PASS  skew_ps                  68.0   limit   80.0   pass
    pmon_eco3  cells          PASS  cells: start_utilization_pct        46.01      46.0 +- 0.5              pass
    pmon_eco3  floorplan      PASS  Floorplan check: all passed
    pmon_eco3  base-layers    PASS  fingerprint: PASS, build/eco/pmon_eco3/final.def matches eco/pmon_eco2.fingerprint (778343 instances)
    pmon_eco3  eco-bench      PASS  eco bench: PASS
    pmon_eco3  equivalence-reference PASS  (all 48 listed registers proved, verdict EQUIVALENT, none open)

``pmon_eco3``'s figures: power 37.592 mW, setup +31.4 ps, hold +8.3 ps,
``eco_changed_cells`` 0, synthesized cells 65,352. The ``frozen`` check
(``base_layers``, ports, pins, pin order, outline, clock tree, no exception)
passed with 6 items. ``make views`` found the 294 ``PIN`` sections of its
LEF equal to ``pmon_eco2``'s; the mean clock arrival at the registers is
227.3 / 174.3 / 146.9 ps (``clk_core``) and 38.6 / 30.6 / 26.5 ps (``pclk``)
at SS / TT / FF, as on ``pmon_eco2``. CI (``.ci/run`` with an empty
``HOME`` on a clean clone of 2a5b1cc) passed in 20 minutes.

Release run
-----------

``signoff run signoff/pmon_eco3.toml --release -j 8`` on that build, its
clone brought to 6e57ef9 (which adds the recorded figures and changes no
input of synthesis or layout), alone on the machine, from 21:04 to 21:40::

    SIGNOFF PASS pmon_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  record       19 of 19 items passed
    figures: power_mw=37.592 setup_slack_ns=0.031419 hold_slack_ns=0.008255 eco_changed_cells=0

Not done
--------

* No hold miss arose, so the fix by a spare inverter pair or a longer route
  was never needed. The script stops on any setup, hold, router or antenna
  miss and runs no repair.
* The fit spare's budget of 1.7 ps a micron is the plan's estimate. The
  routed path through it has 185.2 ps of slack against the 121.6 ps that the
  budget left, so the estimate was pessimistic here.
* ECO 3 was not built on ``pmon_eco2_alone``.
