R15 Reference netlists for the ECO levels, the ECO revision signed off, release 1.1
===================================================================================

Each ECO level's ``files.synth`` was a free synthesis of its patched
sources. For ``pmon_eco2`` it rebuilt the fit's closing multiplier, which
neither ECO touches, in another structure than the layout's, and ``equiv``
left 39 of its registers undecided (R11 to R14). Each ECO level now has a
reference netlist instead, built as a netlist ECO flow builds it (ECO notes,
section "Reference netlists"; ``scripts/eco_reference.py``).

The comparison of each level
----------------------------

``scripts/eco_cone.py`` compares each level's patched synthesis with the
reference of its start level, register by register. Random patterns tell
some registers apart. The rest, whose cones differ in structure, go to the
bounded proof (``yosys-abc cec``, 60 s a group, one group per unit, groups
halved up to three times, four side by side). Until R14 the proof took all
restructured registers as one group, which for ECO 2 left all 8,199
undecided. Only new registers, and registers that a pattern or the proof
tells apart, count as changed. The cone record (``cone.json``) holds the
list, and both the layout script and the reference build read it.

.. list-table::
   :header-rows: 1

   * - Level, start
     - changed by a pattern
     - restructured: proved equal / different / undecided
     - new
     - listed (undecided)
   * - ``pmon_eco1``, the base's synthesis
     - 27
     - 7,039 / 6 / 0
     - 0
     - 0
   * - ``pmon_eco2``, ``pmon_eco1``'s reference
     - 0
     - 8,038 / 1 / 49
     - 2
     - 49
   * - ``pmon_eco2_alone``, the base's synthesis
     - 0
     - 8,195 / 1 / 0
     - 2
     - 0

The 49 listed registers of ``pmon_eco2`` are ``u_fit.u_multiplier.high_q[0]``
to ``[44]`` and ``u_fit.u_multiplier.low_q[0]``, ``[10]``, ``[11]`` and
``[12]``: the closing multiplier, which ECO 2's synthesis (built like ECO
1's) laid out otherwise than the base's. They keep the base's cone in the
reference and in the layout.

The references
--------------

.. list-table::
   :header-rows: 1

   * - Level
     - start instances
     - gates copied
     - gates swept
     - reference instances
   * - ``pmon_eco1``
     - 64,782
     - 224
     - 125
     - 64,881
   * - ``pmon_eco2``
     - 64,881
     - 52
     - 5
     - 64,930
   * - ``pmon_eco2_alone``
     - 64,782
     - 52
     - 5
     - 64,831

Each build read its written netlist back. Every changed or new register
held the patched synthesis's cone and every other register the start's, gate
for gate, and the 1,200 outputs and inputs of macros and clock gates kept
the start's logic, equal to the patched synthesis's. The sign-off counts
(``synth_cells``) became 64,865 and 64,914 for ``pmon_eco1`` and
``pmon_eco2`` (from 64,059 and 68,506), recorded with ``--only size
--record``.

``make eco-reference-fails`` stopped the builder on both damaged inputs, as
it must: a start netlist without ``u_fit.mean_dgd[0]``, the first changed
register of ECO 1 ("register ... of the cone record is missing from the
start netlist"), and one in which ``u_backend.bin_a_shift[0]``'s QN, a cone
input, is open ("cone input ... has no net to attach to").

Own proofs of the references
----------------------------

``make equivalence-reference-LEVEL`` at 3 threads, on the working build
(excerpts in ``tools/logs/equivalence-reference.txt``):

.. list-table::
   :header-rows: 1

   * - Level
     - result
     - time
     - listed registers shown in the proved netlist
   * - ``pmon_eco1``
     - equal to the patched RTL
     - 69 s
     - none listed
   * - ``pmon_eco2``
     - equal to the patched RTL
     - 1,390 s
     - all 49
   * - ``pmon_eco2_alone``
     - equal to the patched RTL
     - 48 s
     - none listed

The checker proves with registers free, through the 100 outputs and the
1,072 macro inputs, so the 49 registers are proved with the whole netlist,
not one by one. A job with registers paired one to one found no partner
for 20,986 registers, whose names differ between the checker's RTL
reference and the netlist, and gave no answer.

``make equivalence-reference-damaged-fails`` made the copied AOI21 that
drives ``u_regs.status_saturation``'s D pin an OAI21. The checker found the
difference at ``prdata[3]`` in 145 s and named that gate, and the listed
registers were then not counted as proved. The target passes.

The equiv item, before and after
--------------------------------

``signoff run --only equiv`` (signoff 1.6d, own ``--out``):

.. list-table::
   :header-rows: 1

   * - Level
     - before: against the free synthesis
     - after: against the reference
   * - ``pmon_eco1``
     - pass, 531 s (R13 release run)
     - pass, 97 s: 10,527 of 10,527 registers, 100 of 100 outputs, 1,072 of
       1,072 macro inputs
   * - ``pmon_eco2``
     - **error**, 1,732 s (R13 release run): 39 of 10,529 registers
       undecided; open under a ``tool:`` row
     - pass, 96 s on the release 1.0 layout and 95 s on the new one:
       10,529 of 10,529 registers, 100 of 100 outputs, 1,072 of 1,072 macro
       inputs
   * - ``pmon_eco2_alone``
     - pass (R12)
     - pass, 114 s

The first ``pmon_eco2`` run printed that nothing failed under the pending
row, and the row was removed. ``signoff/pending`` is gone.

The ECO 2 layout
----------------

With ECO 1's reference as its start, the comparison draws its random
patterns in another order, and the cone walk, which reuses layout nets of
the same simulated function, found one more of them. The ECO 2 cone now
copies 16 cells and reuses 36 layout nets (17 and 35 before). ``make eco``
laid ECO 2 out again from ECO 1's routed database: 17 cells added, 5
removed, 22 changed, 145 in all with ECO 1 (unchanged), setup +16.7 ps and
hold +10.7 ps in the script's own timing. The frozen table was
unchanged. ECO 1's cone and its layout came out byte for byte as before.

Worst paths
-----------

From the release runs' timing reports (``timing/func/SS/setup.rpt`` and
``timing/func/FF/hold.rpt``, group ``clk_core``), by
``scripts/worst_paths.py``. Latencies are the clock's arrival at the start
and end point's clock pins, less the clock edge, as the reports give them:
with the 5% on-chip variation, the launch clock is late and the capture
clock early. For a path from an input, the launch latency is the arrival at
the pin that its input delay refers to. The ``pclk`` and path-delay groups
have more slack.

Base (``pmon``, release run at 144c787)::

    setup at SS, mode func, group clk_core (build/signoff/pmon_release15/timing/func/SS/setup.rpt)
      slack ps launch ps capture ps  start point -> end point
          28.4     265.1      226.1  u_solver.g_multiplier[2].u_multiplier.operand_x[0]$_DFF_P_ -> u_solver.g_multiplier[2].u_multiplier.product_low[17]$_DFF_P_
          28.5     265.1      224.3  u_backend.l2_re_q[11]$_DFF_P_ -> u_backend.real_real_q[35]$_DFF_P_
          28.6     265.1      224.4  u_backend.l2_re_q[11]$_DFF_P_ -> u_backend.real_real_q[34]$_DFF_P_
          29.1     264.6      220.5  u_backend.l1_re_q[2]$_DFF_P_ -> u_backend.real_imag_q[28]$_DFF_P_
          31.3     262.0      223.2  u_fit.finish_cycle[2]$_SDFFE_PP0P_ -> u_fit.u_multiplier.low_q[26]$_DFF_P_
    hold at FF, mode func, group clk_core (build/signoff/pmon_release15/timing/func/FF/hold.rpt)
      slack ps launch ps capture ps  start point -> end point
          10.5     149.3      173.7  u_backend.u_cordic.g_stage[8].x_q[3]$_DFF_P_ -> u_backend.u_cordic.g_stage[8].x_q[7]$_DFF_P_
          11.3     151.5      185.1  u_regs.u_sync_reset_acknowledge.stage1$_DFF_P_ -> u_regs.u_sync_reset_acknowledge.stage2$_DFF_P_
          11.6     152.0      172.1  scan_in[11] (input) -> u_backend.u_cordic.g_stage[7].y_q[2]$_DFF_P_
          12.4     140.9      163.5  u_banks.u_accum_even.add_data[59]$_DFF_P_ -> u_banks.u_accum_even.write_data[110]$_DFFE_PP_
          12.4     152.1      178.3  u_backend.real_imag_q[0]$_DFF_P_ -> u_backend.imag_real_q[3]$_DFF_P_

ECO revision (``pmon_eco2``, release run at 79314aa)::

    setup at SS, mode func, group clk_core (build/signoff/pmon_eco2_release15/timing/func/SS/setup.rpt)
      slack ps launch ps capture ps  start point -> end point
          28.4     265.1      226.1  u_solver.g_multiplier[2].u_multiplier.operand_x[0]$_DFF_P_ -> u_solver.g_multiplier[2].u_multiplier.product_low[17]$_DFF_P_
          28.5     265.1      224.3  u_backend.l2_re_q[11]$_DFF_P_ -> u_backend.real_real_q[35]$_DFF_P_
          28.6     265.1      224.4  u_backend.l2_re_q[11]$_DFF_P_ -> u_backend.real_real_q[34]$_DFF_P_
          29.1     264.6      220.5  u_backend.l1_re_q[2]$_DFF_P_ -> u_backend.real_imag_q[28]$_DFF_P_
          31.4     262.0      223.2  u_fit.finish_cycle[2]$_SDFFE_PP0P_ -> u_fit.u_multiplier.low_q[26]$_DFF_P_
    hold at FF, mode func, group clk_core (build/signoff/pmon_eco2_release15/timing/func/FF/hold.rpt)
      slack ps launch ps capture ps  start point -> end point
          10.5     149.3      173.7  u_backend.u_cordic.g_stage[8].x_q[3]$_DFF_P_ -> u_backend.u_cordic.g_stage[8].x_q[7]$_DFF_P_
          10.6     151.1      172.1  scan_in[11] (input) -> u_backend.u_cordic.g_stage[7].y_q[2]$_DFF_P_
          12.4     140.9      163.5  u_banks.u_accum_even.add_data[59]$_DFF_P_ -> u_banks.u_accum_even.write_data[110]$_DFFE_PP_
          12.4     152.1      178.3  u_backend.real_imag_q[0]$_DFF_P_ -> u_backend.imag_real_q[3]$_DFF_P_
          12.5     151.4      175.9  u_summary.sum_data[16]$_SDFFE_PP0P_ -> u_fit.mean_dgd[5]$_SDFFE_PP0P_

The worst setup path lies inside a solver multiplier: from an operand
register with a fan-out of 14, through the partial products and a chain of
six full adders, to bit 17 of the low product, 812 ps of data path
against the 909 ps period. The 39 ps between launch and capture latency is
almost all the variation on the clock path that both share; the report
gives 30.7 ps of it back as clock reconvergence pessimism, so the two
leaves differ by about 8 ps. The path is limited by its logic. The next to
try is a shorter carry chain in the multiplier's final adder, or SLVT cells
on that chain, before any clock change. The worst hold path is a scan link
between two neighbouring CORDIC flops, timed in ``func`` because the scan
mux stays in the path: 28.4 ps from clock to the next flop's SI, against
the hold time and 8 ps of uncertainty. Hold repair stops at its margin, so
+10.5 ps is where it left this path. ECO 2 leaves both worst paths as they
were.

``make signoff`` from a clean checkout
--------------------------------------

A fresh clone of commit 79314aa, with ``build/`` a link to an empty folder,
ran ``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` and passed in
185 minutes. Its final DEF, netlists, cone records and reference netlists
equal the working build's byte for byte. ``build/signoff_levels/summary.txt``::

    pmon       signoff        PASS  SIGNOFF PASS pmon: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    pmon_eco1  signoff        PASS  SIGNOFF PASS pmon_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    pmon_eco2  signoff        PASS  SIGNOFF PASS pmon_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    pmon       scan           PASS  scan: all 16 chains PASS
    pmon       reset          PASS  reset: PASS with clock gates open
    pmon       clock-tree     PASS  skew_ps                  47.8   limit   80.0   pass
    pmon       cells          PASS  cells: start_utilization_pct        45.95      46.0 +- 0.5              pass
    pmon       floorplan      PASS  Floorplan check: all passed
    (the same five lines PASS for pmon_eco1, and for pmon_eco2 with skew 49.7 ps)
    pmon_eco1  equivalence-reference PASS  (all 0 listed registers proved, with the whole netlist: verdict EQUIVALENT, 1184 compare points, none open, no instance dropped)
    pmon_eco2  equivalence-reference PASS  (all 49 listed registers proved, with the whole netlist: verdict EQUIVALENT, 1184 compare points, none open, no instance dropped)
    pmon_eco2  equivalence    PASS  (the netlist equals the RTL)
    signoff: every level and every own check passed

The last three lines name the equivalence tool in the file; here they give
its words in brackets (``tools/logs`` holds the excerpts). ``record`` is not
applicable in a recording run. The proofs took 48 s
(``pmon_eco1`` reference), 1,456 s (``pmon_eco2`` reference) and 1,274 s
(``pmon_eco2`` final netlist) at 3 threads, beside the sign-off runs. The
run wrote two figures of ``pmon_eco2`` anew: setup slack 0.028392 ns (from
0.028393) and wire length 502,846 um (from 502,865), from the rebuilt ECO 2
layout. The own checks give an insertion delay of 268.7 ps and a skew of
47.8 ps on the base and ECO 1, 270.5 and 49.7 ps on ECO 2, a start
utilization of 45.95% and an SLVT share of 13.3% on each.

Release runs
------------

``signoff run --release -j 4`` on each level in the working build, which
holds the same layouts. The base's run was made at commit 144c787, since
when no input of the base changed; ECO 1's and ECO 2's at 79314aa::

    SIGNOFF PASS pmon: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults        (88 minutes)
    SIGNOFF PASS pmon_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults           (78 minutes)
    PASS  equiv        6 of 6 items passed, 421 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pmon_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults           (91 minutes)

Each record check passed against ``runs/signoff.csv`` as committed at
79314aa; the clean run's two new ``pmon_eco2`` figures lie well within its
2%.

Still open
----------

* REL-2, the hold buffers at the SRAM inputs: left for a later power and
  area job; its figures stand in R08.
* REL-4: ``make equivalence-eco-fails`` stays a listed miss (R14). The
  reference method does not touch that target, and it was not run again.
* REL-5 and REL-6, the power grid's M7 straps: the two further grid
  attempts have not been made.
