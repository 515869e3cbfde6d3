R19 Power breakdown of release 1.2
==================================

Sign-off's power item was run alone on the release 1.2 base (the layout of
commit 299e04b, as signed off in R18)::

    signoff run signoff/pmon.toml --only power --out <scratch folder>

It simulates the final netlist on the workload run (three windows of one
frame, 45.1 us at 909 ps), annotates every pin with its activity (100% of
297,752 pins) and computes power at TT with the TT parasitics::

    PASS  power        4 of 4 items passed, 347 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeram_256x64, fakeram7_256x32 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    figures: power_mw=84.369

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - mW
   * - ``power_mw``
     - 84.37
   * - internal
     - 57.37
   * - switching
     - 5.60
   * - leakage
     - 2.19
   * - clock (tree and clock gates)
     - 3.36
   * - sequential
     - 7.47
   * - combinational
     - 4.88
   * - macro (Liberty internal and leakage, and the fixed 1.2 mW a macro)
     - 68.66

The per-instance table (``power/instances.tsv``) sums to 65.17 mW, and the
fixed figure of 1.2 mW a macro adds 19.2 mW. ``scripts/power_units.py``
sums the table by unit. Cells that synthesis left without a hierarchical
name (52,823 of them) are given the unit of the nearest named cells they
drive, or else of those that drive them, in the final netlist::

    python3 scripts/power_units.py power/instances.tsv --netlist build/pnr/12_final.v --fixed-mw 19.2

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
   * - SRAM macros (16)
     - 16
     - 47.361
     - 0.035
     - 2.062
     - 49.458
   * - ``u_backend``
     - 28,028
     - 3.248
     - 1.878
     - 0.070
     - 5.196
   * - clock tree (buffers)
     - 340
     - 1.136
     - 2.202
     - 0.015
     - 3.353
   * - ``u_solver``
     - 12,947
     - 1.389
     - 0.672
     - 0.010
     - 2.071
   * - ``u_banks`` (logic)
     - 8,916
     - 1.712
     - 0.038
     - 0.003
     - 1.754
   * - repair buffers at the top level
     - 5,035
     - 0.140
     - 0.650
     - 0.016
     - 0.805
   * - ``u_ingress``
     - 1,068
     - 0.605
     - 0.006
     - 0.000
     - 0.611
   * - ``u_fit``
     - 6,549
     - 0.468
     - 0.098
     - 0.015
     - 0.581
   * - ``u_norm_a`` and ``u_norm_b``
     - 3,542
     - 0.883
     - 0.013
     - 0.000
     - 0.896
   * - ``u_results`` (logic)
     - 754
     - 0.299
     - 0.003
     - 0.000
     - 0.302
   * - ``u_summary``, ``u_regs``, ``u_apb``, reset synchronizer
     - 1,838
     - 0.121
     - 0.000
     - 0.000
     - 0.122
   * - hold buffers
     - 1,535
     - 0.008
     - 0.005
     - 0.001
     - 0.014
   * - clock gates (4), spare cells, ties
     - 118
     - 0.005
     - 0.001
     - 0.000
     - 0.006
   * - table sum
     -
     - 57.374
     - 5.601
     - 2.193
     - 65.169
   * - fixed SRAM figure
     -
     -
     -
     -
     - 19.200

SRAM enable shares
------------------

The share of time each macro's chip enable is high, from the activity that
the power item used (``ce_in`` of each macro), equals its share of enabled
cycles:

.. list-table::
   :header-rows: 1

   * - Macros
     - Enabled
     - Of which writes
   * - set A, six macros
     - 3.09% to 3.10%
     - 1.03%
   * - set B, six macros
     - 1.55%
     - 0.52%
   * - results buffer 0, lo and hi
     - 0.52%
     - 0.52%
   * - results buffer 1, lo and hi
     - 1.03%
     - 1.03%
   * - mean of the 16
     - 1.94%
     -

Set A takes the first and third windows of the run and set B the second,
so set A's share is twice set B's. The mean agrees with the plan's 1.95%.

What it shows
-------------

The macros' Liberty charges 1.345 pJ on each edge of the clock pin,
enabled or not, 2.96 mW a macro at 1.1 GHz. That is 47.36 mW of the
macros' 47.36 mW of internal power: the data and enable pins add under
0.01 mW. Gating each macro's clock leaves 2.96 mW times its enable share,
0.92 mW for the 16. The logic (clock, sequential and combinational) draws
15.7 mW, the macros' leakage 2.06 mW, and the fixed figure 19.2 mW.

With the gates the estimate is 84.37 - 47.36 + 0.92 = 37.9 mW, plus the
gates and their buffers, which switch on each enabled cycle only, less the
25 fF of each macro clock pin that the tree no longer drives every cycle
(about 0.2 mW). The measurement confirms the plan's estimate of about 38 mW.
The largest other consumers are the back end (5.2 mW) and the clock tree
(3.4 mW). Neither is needed for the goal, and no other change is justified
by this table alone.

Not checked here: glitch power (the activity has no cell delays) and any
clock energy that a real macro draws while disabled, which the abstract
Liberty does not model.
