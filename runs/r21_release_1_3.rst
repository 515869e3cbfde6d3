R21 Release 1.3: SRAM clock gates, 37.6 mW on every level
=========================================================

The base with the 16 SRAM clock gates (RTL at 9fba411), the tree schedule
of R20 and the repair of the scan_en tree's slew (c4a5462) was rebuilt with
``pmon_eco1``, ``pmon_eco2`` and ``pmon_eco2_alone``, their reference
netlists, their frozen tables (``scripts/eco_frozen.py``: 43, 48 and 5 cells
removed) and the views.

``make signoff`` from a clean checkout
--------------------------------------

A fresh clone of commit a5dcfb5, with ``build/`` a link to an empty folder,
ran ``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` from 10:25 and
passed. Its final DEF and netlist of the base equal the working build's
byte for byte. ``build/signoff_levels/summary.txt``::

    pmon       signoff        PASS  SIGNOFF PASS pmon: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    pmon_eco1  signoff        PASS  SIGNOFF PASS pmon_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    pmon_eco2  signoff        PASS  SIGNOFF PASS pmon_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    pmon       clock-tree     PASS  skew_ps                  68.0   limit   80.0   pass
    pmon       cells          PASS  cells: start_utilization_pct        46.01      46.0 +- 0.5              pass
    (scan, reset, clock-tree, cells and floorplan PASS on all three levels)
    pmon_eco1  equivalence-reference PASS  (all 33 listed registers proved, with the whole netlist: verdict EQUIVALENT, 1232 compare points, none open, no instance dropped)
    pmon_eco2  equivalence-reference PASS  (all 33 listed registers proved, with the whole netlist: verdict EQUIVALENT, 1232 compare points, none open, no instance dropped)
    pmon_eco2  equivalence    PASS  (the netlist equals the RTL)
    signoff: every level and every own check passed

The brackets give the equivalence tool's words, where the file names the
tool. The recorded figures are in ``runs/signoff.csv`` (158d248 for the
base, 79e3a45 for the ECO levels).

The views of ``pmon`` and ``pmon_eco2`` from this run: the ``PIN`` sections
of the two LEF files, compared with ``diff``, are equal (294 pins). The mean
clock arrival at the registers is 227.3 / 174.3 / 146.9 ps (``clk_core``) and
38.6 / 30.6 / 26.5 ps (``pclk``) at SS / TT / FF on both levels, each
corner's model written in a session of its own.

The ECO revision's cone proof left 33 registers of the fit's closing
multiplier undecided in this run. The working build, from the same inputs
earlier the same day, left 49 (the same 33 and 16 more bits of
``u_fit.u_multiplier.high_q``): each proof has a time limit, so the count
can differ from run to run with the machine's load. The two reference
netlists differ only in the header line that gives the count, since an
undecided register keeps its start cone as a proved one does.

Release runs
------------

``signoff run signoff/pmon.toml --release`` on the working build at
158d248 passed: ``SIGNOFF PASS pmon: 29 passed``, ``record`` 18 of 18.

The ECO levels' release runs ran on the clean checkout's build above, its
clone brought to commit 1671b9f (which changes no input of synthesis or
layout, and adds the recorded figures): ``pmon_eco1`` with ``-j 7``,
``pmon_eco2`` afterwards alone with ``-j 8``::

    SIGNOFF PASS pmon_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  record       19 of 19 items passed
    figures: power_mw=37.588 setup_slack_ns=0.031364 hold_slack_ns=0.008214 eco_changed_cells=104
    SIGNOFF PASS pmon_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  record       19 of 19 items passed
    figures: power_mw=37.592 setup_slack_ns=0.031419 hold_slack_ns=0.008259 eco_changed_cells=123

A first ``pmon_eco2`` run, beside ``pmon_eco1`` with ``-j 7`` each, was
killed by the kernel when the machine (47 GB) ran out of memory, after its
``bench`` check. It gave no verdict and is not counted; ``pmon_eco1`` ran
on to the end.

``pmon_eco2_alone`` ran its sign-off subset with power on the working
build (``--only lock,equiv,frozen,routing,rtl,power``): all six PASS,
``power_mw`` 37.59 (SIGNOFF PARTIAL, as such a run is).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (R18, R19)
     - Release 1.3 base
   * - ``power_mw``
     - 84.37
     - 37.59 (``pmon_eco1`` 37.59, ``pmon_eco2`` 37.59)
   * - internal / switching / leakage (mW)
     - 57.37 / 5.60 / 2.19
     - 10.88 / 5.31 / 2.19
   * - clock / sequential / combinational / macro (mW)
     - 3.36 / 7.47 / 4.88 / 68.66
     - 3.13 / 7.47 / 4.79 / 22.20
   * - setup at SS / hold at FF
     - +24.8 / +7.3 ps
     - +31.4 / +8.2 ps (ECO 2: +31.4 / +8.3 ps)
   * - insertion delay / skew (own check)
     - 263.4 / 55.6 ps
     - 269.2 / 68.0 ps
   * - IR drop VDD / VSS
     - 1.47% / 1.27%
     - 0.74% / 0.88%, in the core
   * - hold buffers (SRAM inputs)
     - 1,535 (599)
     - 792 (23)
   * - ECO changed cells, ECO 1 / both
     - 142 / 164
     - 104 / 123

Power by unit, summed by ``scripts/power_units.py`` as in R19:

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.2 (mW)
     - Release 1.3 (mW)
   * - SRAM macros (internal and leakage)
     - 49.46
     - 3.00
   * - ``u_backend``
     - 5.20
     - 5.18
   * - clock tree
     - 3.35
     - 3.12
   * - ``u_solver``
     - 2.07
     - 2.09
   * - ``u_banks`` (logic)
     - 1.75
     - 1.75
   * - ``u_ingress``, ``u_norm_a``, ``u_norm_b``
     - 1.51
     - 1.51
   * - other units, repair and hold buffers, gates
     - 1.83
     - 1.74
   * - fixed SRAM figure
     - 19.20
     - 19.20

The gated macro clock pins switch in 3.1% (set A), 1.5% (set B), 0.5% and
1.0% (results buffers) of the cycles, their enable shares. The SRAM clock
path (gates, their buffers, branch, root and delay buffers) draws 0.16 mW.

Other power
-----------

No other change was made. The goal is met with 4.4 mW to spare, and the
RTL takes no change beyond the gates. The back end (5.2 mW) and the solver
already stop their clock outside a sweep. The ingress and the two
normalizers (1.5 mW, mostly register clock power) run on the ungated clock
although the workload feeds them in about 3% of cycles; gating them is an
RTL change, left for a later job. Leakage is 2.2 mW, 2.1 of it the macros'.

Worst paths
-----------

Base, clean run (``scripts/worst_paths.py``)::

    setup at SS, mode func, group clk_core
      slack ps launch ps capture ps  start point -> end point
          31.4     265.5      225.1  u_backend.u_cordic.g_stage[7].x_q[16]$_DFF_P_ -> u_backend.u_cordic.g_stage[8].x_q[25]$_DFF_P_
          31.6     259.4      222.9  u_backend.u_sqrt.g_stage[8].partial_q[6]$_DFF_P_ -> u_backend.u_q[10]$_DFF_P_
          32.8     269.0      228.0  u_backend.u_cordic.g_stage[5].x_q[12]$_DFF_P_ -> u_backend.u_cordic.g_stage[6].y_q[9]$_DFF_P_
          33.1     268.7      227.8  u_backend.u_cordic.g_stage[4].x_q[10]$_DFF_P_ -> u_backend.u_cordic.g_stage[5].y_q[37]$_DFF_P_
          33.3     265.5      225.5  u_backend.u_cordic.g_stage[7].x_q[16]$_DFF_P_ -> u_backend.u_cordic.g_stage[8].x_q[10]$_DFF_P_
    hold at FF, mode func, group clk_core
      slack ps launch ps capture ps  start point -> end point
           8.2     153.1      180.8  u_fit.u_multiplier.high_q[3]$_DFF_P_ -> u_backend.u_hold_tag.entry[6][19]$_DFFE_PP_
           8.5     151.5      176.6  train_data[64] (input) -> u_ingress.in_data[64]$_DFF_P_
           8.7     151.5      167.2  train_data[71] (input) -> u_ingress.in_data[71]$_DFF_P_
           9.6     151.5      175.8  train_data[42] (input) -> u_ingress.in_data[42]$_DFF_P_
           9.8     151.5      175.7  train_data[65] (input) -> u_ingress.in_data[65]$_DFF_P_

ECO revision (``pmon_eco2``), same clean run::

    setup at SS, mode func, group clk_core
      slack ps launch ps capture ps  start point -> end point
          31.4     265.5      225.1  u_backend.u_cordic.g_stage[7].x_q[16]$_DFF_P_ -> u_backend.u_cordic.g_stage[8].x_q[25]$_DFF_P_
          31.6     259.4      222.9  u_backend.u_sqrt.g_stage[8].partial_q[6]$_DFF_P_ -> u_backend.u_q[10]$_DFF_P_
          32.8     269.1      228.0  u_backend.u_cordic.g_stage[5].x_q[12]$_DFF_P_ -> u_backend.u_cordic.g_stage[6].y_q[9]$_DFF_P_
          33.1     268.7      227.8  u_backend.u_cordic.g_stage[4].x_q[10]$_DFF_P_ -> u_backend.u_cordic.g_stage[5].y_q[37]$_DFF_P_
          33.3     265.5      225.5  u_backend.u_cordic.g_stage[7].x_q[16]$_DFF_P_ -> u_backend.u_cordic.g_stage[8].x_q[10]$_DFF_P_
    hold at FF, mode func, group clk_core
      slack ps launch ps capture ps  start point -> end point
           8.3     153.1      180.8  u_fit.u_multiplier.high_q[3]$_DFF_P_ -> u_backend.u_hold_tag.entry[6][19]$_DFFE_PP_
          10.7     153.7      176.6  train_data[64] (input) -> u_ingress.in_data[64]$_DFF_P_
          10.9     153.7      167.2  train_data[71] (input) -> u_ingress.in_data[71]$_DFF_P_
          11.1     149.9      181.4  u_ingress.window_set$_DFFE_PP_ -> u_banks.sweep_frame_error$_DFFE_PP_
          11.5     148.0      173.4  u_backend.l2_re_q[9]$_DFF_P_ -> u_backend.l2_re_q[15]$_DFF_P_

The setup list is the base's within 0.1 ps. The hold list's first path is
the base's; below it, the input paths' reference clock arrives 2.2 ps later
than in the base, and the paths from ``train_data`` gain about 2 ps. Which
cells of the ECO's rerouted nets move that clock arrival was not traced.

Not done or open
----------------

- The mutant draw is that of R07 and its survivors are the same eight;
  none lies in the SRAM gates, which the unit benches cover.
- 241 of the 246 SRAM input pins with hold buffers in R20's count would
  meet the margin without them on the extracted layout (R20).
