R13 Sign-off from a clean checkout, a fourth synthesis of ECO 2, release 1.0
============================================================================

ECO 2 equivalence, fourth synthesis
-----------------------------------

R12 left ``pmon_eco2:equiv`` open on 39 registers of the fit's closing
multiplier, ``u_fit.u_multiplier.high_q[6]`` to ``[44]``, after three
syntheses of the ECO 2 sources. The build that stood does not explain it:
the base's and ECO 1's synthesis kept their high-effort build, and so did
the free synthesis of the ECO 2 sources (R11, the medium build rating 1.2%
worse), while the syntheses like ECO 1's and like the base's kept the
medium build (the high one rating 8.0% and 9.3% worse).

The fourth synthesis followed the base's own choices, since the layout
carries the base's multiplier, as one high-effort build (a dump of the map
stage leaves out the medium build; run with a copy of ``tools/synth.tcl``
that adds the dump, not kept): 215 of 223 operators followed the
file, 64,288 logic cells, and the layout estimate missed the clock by
51 ps. Built normally like the base's choices, the netlist is the same,
byte for byte, as the kept synthesis like ECO 1's.

``signoff run`` with this netlist as ``files.synth`` and the ECO 2 layout
(``--only equiv``, 4 jobs, 1,305 s) gave::

    ERROR equiv        5 of 6 items passed, 1305 s
            error registers: 39 of 10529 registers' next states are undecided: u_fit.u_multiplier.high_q[10], ...

the same 39 registers as before.

``scripts/cone_cells.py`` counts the cells of the fan-in cone of these 45
registers back to registers and ports (190 leaves in every netlist). It
proves nothing, but shows which builds share a structure:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - FAx1
     - AO32x1
     - AO222x2
     - AO22x1
     - ``equiv`` against its layout
   * - base synthesis
     - 1,143
     - 105
     - 82
     - 74
     - 30
     - decided (base)
   * - base, ECO 1 and ECO 2 final netlists
     - 1,187
     - 105
     - 82
     - 74
     - 30
     - (the layouts)
   * - ECO 1 synthesis
     - 1,187
     - 90
     - 95
     - 79
     - 39
     - decided (``pmon_eco1``)
   * - ECO 2 free synthesis (R11)
     - 1,234
     - 93
     - 200
     - 39
     - 60
     - 39 undecided
   * - ECO 2 like ECO 1, kept
     - 1,286
     - 102
     - 109
     - 37
     - 131
     - 39 undecided
   * - ECO 2 like ECO 1, one high build
     - 1,203
     - 95
     - 239
     - 31
     - 22
     - 39 undecided
   * - ECO 2 like the base, one high build
     - 1,194
     - 112
     - 225
     - 26
     - 44
     - 39 undecided
   * - ECO 2 on the base
     - 1,365
     - 57
     - 90
     - 37
     - 65
     - decided (``pmon_eco2_alone``)

All three layouts carry the base's multiplier, with 44 buffers and
inverters more than its synthesis. No synthesis of changed sources built
it as the base's did, whichever build stood and even when told to follow
the base's choices: a change of the sources elsewhere maps the cells anew.
The check's prover decided two of the other structures and not the four
ECO 2 builds.

Four different syntheses have now missed the target, so the item stays
open. Its row in ``signoff/pending`` now begins with ``tool:``. The netlists
are equal: the own equivalence check proves the ECO 2 final netlist equal
to the patched RTL (R12). The sign-off check's prover stops at 50,000
conflicts a point (the command line in its folder), so it cannot decide
this restructured multiplier. The own check stands in, and ``make signoff``
runs it.

The own check's failure on a wrong netlist (ECO 1's final netlist against
the ECO 2 sources, R12) is now a target, ``make equivalence-eco-fails``.

``make signoff`` from a clean checkout
--------------------------------------

A fresh clone of commit 289e64b, with ``build/`` a link to an empty folder,
ran ``make signoff SIGNOFF_JOBS=8`` (258 minutes in all). It synthesized the
base, laid it out to GDS, applied both ECOs to the routed base, built the
hand-off views and then ran the levels one after another. The base's and
both ECO levels' final DEF and netlists equal those of the working build
byte for byte, and their GDS files differ only in the 256 date records.
``build/signoff_levels/summary.txt``::

    pmon       signoff        PASS  SIGNOFF PASS pmon: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    pmon_eco1  signoff        PASS  SIGNOFF PASS pmon_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    pmon_eco2  signoff        FAIL  SIGNOFF OPEN pmon_eco2 (not signed off): 29 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults
    pmon       scan           PASS  scan: all 16 chains PASS
    pmon       reset          PASS  reset: PASS with clock gates open
    pmon       clock-tree     PASS  skew_ps                  47.8   limit   80.0   pass
    pmon       cells          PASS  cells: start_utilization_pct        45.95      46.0 +- 0.5              pass
    pmon       floorplan      PASS  Floorplan check: all passed
    (the same five lines PASS for pmon_eco1 and pmon_eco2)
    pmon_eco2  equivalence    FAIL  log in build/signoff_levels/pmon_eco2/equivalence.log
    signoff: FAIL, summary in build/signoff_levels/summary.txt

The sign-off figures equal R12's on every level: setup slack +28.4 ps at
SS, hold slack +10.5 ps at FF, 84.3 mW, IR drop 1.03% (7.2 mV) on VDD,
cell area 10,273, 10,274 and 10,276 um^2, and ``eco_changed_cells`` 123
and 145. The own checks give an insertion delay of 268.7 ps and a skew of
47.8 ps on the base and ECO 1, 270.6 and 49.7 ps on ECO 2, a start
utilization of 45.95% and an SLVT share of 13.3% on each.

The run fails on two lines. ``pmon_eco2``'s sign-off is OPEN, as expected
from its pending row. The own equivalence check on ``pmon_eco2`` did not
prove the netlist this time. It ran at 4 threads, the count that the
target then took by default, and stopped at its budget of 3,600 s with
no answer (excerpt in ``tools/logs/equivalence-eco2-threads.txt``).

The proof of R12 had run at 3 threads; its job file differs from this one
only in that line. The check's result depends on the thread count, so the
passing run of R12 held only at 3 threads. At 4 threads the stand-in failed.

Release runs
------------

``signoff run --release`` was run on each level in the working build, which
holds the same layouts. The base's run was made at commit 289e64b, and
ECO 1's and ECO 2's at commit 7a9b924, which changes no build input::

    SIGNOFF PASS pmon: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults        (4 jobs, 89 minutes)
    SIGNOFF PASS pmon_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults           (4 jobs, 90 minutes)
    ERROR equiv        5 of 6 items passed, 1732 s
            error registers: 39 of 10529 registers' next states are undecided: ... [open: tool: ...]
    SIGNOFF FAIL pmon_eco2 (not signed off): 29 passed; failed: equiv; not applicable: antenna, rebuilt, levels, faults   (8 jobs, 55 minutes)

Under ``--release`` no item may be open, so ``pmon_eco2``'s pending row
turns the open item into a failure. Each run's record check passed against
``runs/signoff.csv`` (18, 19 and 19 figures), which therefore stays as
committed.

Own equivalence at 3 threads
----------------------------

``make equivalence-eco-pmon_eco2`` then ran at 3 threads on the same
netlist (the working build, commit 7a9b924), with the job file of R12, and
proved it equal to the patched RTL in 19 minutes (excerpt in
``tools/logs/equivalence-eco2-threads.txt``).

The ECO equivalence targets now pin 3 threads. ``make signoff`` has not been
run again from a clean checkout since that change, so the release's
``make signoff`` run stands as FAIL, on ``pmon_eco2``'s open item and on
this check at 4 threads. ``make equivalence-eco-fails`` was not run here (see R14).
