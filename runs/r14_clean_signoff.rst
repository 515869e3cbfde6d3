R14 Sign-off from a clean checkout at the release commit, the open row again, the own check on bad netlists
============================================================================================================

The sign-off row, tried again
-----------------------------

``pmon_eco2:equiv`` was run again, alone, on the ECO 2 layout of the working
build (``signoff run signoff/pmon_eco2.toml --only equiv -j 4``, signoff
1.6d, the version of R13)::

    OPEN  equiv        5 of 6 items passed, 1294 s
            error registers: 39 of 10529 registers' next states are undecided: u_fit.u_multiplier.high_q[10], ... and 34 more [open: tool: ...]

The same 39 registers as in R12 and R13. The prover's command line in the
check's folder is unchanged (``&fraig -x -C 50000; &sat -a -z -C 50000``),
and the checks of the base and ECO 1 run the same prover with a limit of
1,000. The row stays in ``signoff/pending``.

The own equivalence check on bad netlists
-----------------------------------------

The own equivalence script now keeps its verdicts apart (exit 0 equal,
1 differs, 2 no answer, 3 could not run; any but 0 still fails), and each
target that must fail now passes only on a found difference.

``make equivalence-eco-fails`` (ECO 1's final netlist, which lacks ECO 2,
against the ECO 2 sources, 3 threads, commit 24be0a0) ran for 36 minutes
and **fails**: the checker gave no answer (exit 2). The check does not pass the wrong netlist, but it does not show the
difference either: with a register of the reference (the new flag) that
has no partner, its search pairs no registers at all. This is a listed
miss. The same job with the resets named (``rst_core_n`` and ``presetn``
held low for two ticks at the start), tried once by hand as its own
diagnosis suggests, ended the same way at its budget of 3,600 s. With the
same resets the job proved the good ECO 2 netlist equal in 48 minutes, so
naming them costs the proof nothing, but it changes no verdict on the wrong
netlist; the targets keep the job without them.

A second target, ``make equivalence-eco-damaged-fails``, gives the check a
netlist that differs in one register: a copy of ECO 2's final netlist in
which the D pin of the new flag ``u_regs.status_saturation`` reads the
flag's own output (``scripts/damage_netlist.py``, which stops if the
instance or its pins are not found once). By hand it found the difference
(exit 1) in 6 minutes at 3 threads, and the target then passed in 4 minutes
(commit 26b7d9e). Excerpts of all four runs are in
``tools/logs/equivalence-eco-bad-netlists.txt``.

``make signoff`` from a clean checkout
--------------------------------------

A fresh clone of commit 0777bc9 (the release commit, where the ECO
equivalence targets pin 3 threads), with ``build/`` a link to an empty
folder, ran ``make signoff SIGNOFF_JOBS=8`` in 215 minutes. The equivalence
runs above went on beside it for its first two hours (3 to 7 threads more).
The final DEF and netlists of all three levels equal those of the working
build byte for byte. ``build/signoff_levels/summary.txt``::

    pmon       signoff        PASS  SIGNOFF PASS pmon: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    pmon_eco1  signoff        PASS  SIGNOFF PASS pmon_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    pmon_eco2  signoff        FAIL  SIGNOFF OPEN pmon_eco2 (not signed off): 29 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults
    pmon       scan           PASS  scan: all 16 chains PASS
    pmon       reset          PASS  reset: PASS with clock gates open
    pmon       clock-tree     PASS  skew_ps                  47.8   limit   80.0   pass
    pmon       cells          PASS  cells: start_utilization_pct        45.95      46.0 +- 0.5              pass
    pmon       floorplan      PASS  Floorplan check: all passed
    (the same five lines PASS for pmon_eco1 and pmon_eco2, skew 49.7 ps on pmon_eco2)
    pmon_eco2  equivalence    PASS  (the own check's pass line: the netlist equals the RTL)
    signoff: FAIL, summary in build/signoff_levels/summary.txt

Every own check now passes on every level, the ECO 2 equivalence proof
included (about 24 minutes at 3 threads; excerpt in
``tools/logs/equivalence-eco2-threads.txt``). ``make signoff`` fails on one
line alone: ``pmon_eco2``'s sign-off is OPEN on its pending ``equiv`` row,
and only SIGNOFF PASS counts. The base and ECO 1 give SIGNOFF PASS.

The figures equal R13's on every level: setup slack +28.4 ps at SS and hold
slack +10.5 ps at FF in both modes, 84.3 mW, IR drop 1.03% (7.2 mV), cell
area 10,273, 10,274 and 10,276 um^2, ``eco_changed_cells`` 123 and 145;
insertion delay 268.7 ps and skew 47.8 ps (270.6 and 49.7 ps on ECO 2),
start utilization 45.95%, SLVT 13.3%.

The release runs of R13 (``signoff run --release``) stand, since the
layouts are byte for byte the ones that they judged. ``runs/signoff.csv`` is
unchanged.
