R12 Sign-off of the base and ECO 1, and ECO 2's equivalence
============================================================

Base
----

A third whole run of the base (``signoff run signoff/pmon.toml``, 4 jobs,
commit e44822e, the layout of R08) gave::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pmon: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of R11: setup slack +28.4 ps at SS, hold slack
+10.5 ps at FF, 84.3 mW, cell area 10,273 um^2, DRC on 90 of 450 windows
with no marker outside the 14 rules that stock blocks break.

ECO 1
-----

The ``pmon_eco1`` layout of R10 was given a whole run with ``--record``
(4 jobs, 76 minutes). Every check passed, and the run failed only on the
record, which is not compared on a first recording, and on the stale
pending row ``pmon_eco1:slack`` ("nothing fails under the pending row
pmon_eco1:slack: remove the row"). Setup and hold slack equal the base's
(+28.4 and +10.5 ps), because no path through the new cones is the worst
one. The rows were removed and a second whole run was made to compare the
recorded figures (4 jobs, 80 minutes)::

    SIGNOFF PASS pmon_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

ECO 2 equivalence
-----------------

In R11 the ``equiv`` check of ``pmon_eco2`` left 39 registers undecided,
``u_fit.u_multiplier.high_q[6]`` to ``high_q[44]``. The ECO 2 layout starts
from ECO 1's, whose fit multiplier is the base's, untouched by either ECO.
The free synthesis of the ECO 2 sources built that multiplier otherwise.
The check's prover decides every other register, and the low half of the
same multiplier, but not these.

Three syntheses were tried:

.. list-table::
   :header-rows: 1

   * - Synthesis of the ECO 2 sources
     - Build that stood
     - Logic cells
     - Undecided in ``equiv``
   * - free, as for the other levels (R11)
     - high effort
     - 64,986
     - 39
   * - like ECO 1's synthesis, 220 of 223 operators
       following it
     - medium effort
     - 68,250
     - 39
   * - like the base's synthesis
     - medium effort
     - the same netlist as the line above, byte for byte
     - not run again
   * - like ECO 1's synthesis as one build of high effort (a dump of the
       map stage leaves out the second build), 220 of 223 operators
       following it
     - high effort
     - 64,145
     - 39

The synthesis built like ECO 1's is kept, and the ECO 2 layout was made
from it again: 1 changed register and 2 new ones, 17 cells added and 5
removed, 64 nets rerouted, slack unchanged (+16.7 ps setup at SS and
+10.7 ps hold at FF by the router's extraction). With ECO 1's 123, the
changed cells over both ECOs are 145, against the goal of at most 714.
A trial ``equiv`` run of this synthesis against ECO 1's layout failed, as
expected, on the register that ECO 2 changes, and left the same 39
registers undecided.

The undecided part of the check's miter is small (7,185 AND nodes). Given
to the prover by hand with the check's own command and conflict limit of
50,000, it had not ended after 53 minutes and was stopped.

The own equivalence check (from the ECO 2
sources to ``build/eco/pmon_eco2/final.v``, now ``make equivalence-eco-pmon_eco2``)
proved them equal in 30 minutes at 3 threads (log excerpt in
``tools/logs``). It compares in functional mode with ``scan_en`` held low, like the
sign-off check. With the base's synthesis stages as hints in place of
ECO 2's, the same check ended without an answer.
That is a failed run, not a pass. This check stands in for the open item,
and ``make signoff`` runs it on ``pmon_eco2``. Given ECO 1's final netlist,
which lacks ECO 2, against the ECO 2 sources, the same check failed after
30 minutes, though without a counterexample (it reported no answer,
which counts as a failure). It has not been
seen to name the differing register.

The ``rtl`` check, which compares the same netlist with the patched RTL,
passes in every run, with these registers among the points that rest on
20,000 random cycles. ``pmon_eco2:equiv`` stays open in ``signoff/pending``.

Whole run of ECO 2
------------------

The first whole run on the remade layout (4 jobs) was killed by the kernel
for lack of memory after 33 minutes, when it ran beside ECO 1's run, a
partial run of ECO 2 alone, two syntheses and the own checks. It had passed
15 checks by then. The run was made again alone, with ``--record`` and 8
jobs (66 minutes)::

    OPEN  equiv        5 of 6 items passed, ...
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row pmon_eco2:record: remove the row
            note: 17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL pmon_eco2 (not signed off): 28 passed; failed: record; open: equiv; not applicable: antenna, rebuilt, levels, faults

Setup and hold slack equal the base's (+28.4 ps at SS, +10.5 ps at FF),
power is 84.3 mW, cell area 10,276 um^2 and ``eco_changed_cells`` 145.
The mutant check passed with the base's survivors (R07), at the lines that
the patches moved. The record row was removed, and a second whole run was
started to compare the figures (8 jobs, 65 minutes, commit ac51bee)::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN pmon_eco2 (not signed off): 29 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults

Its IR drop is 1.03% (7.2 mV) on VDD, as the base's.

ECO 2 alone
-----------

``pmon_eco2_alone`` (ECO 2 on the base) was given ``--only
lock,frozen,goals,equiv,rtl,routing``. Lock, equiv, frozen, routing and rtl
passed, and ``eco_changed_cells`` was 22. The goals check failed on the
figures that only the left-out checks measure ("this run measured no
figure bench_pair_cycles"), which is what the selection left out, not a
miss. This is the recorded run through routing and equivalence that the
ECO 2 alone case needs.

Own checks
----------

The own checks passed on the new ECO 2 layout (``SIGNOFF_OWN_ONLY=1
scripts/signoff_levels.sh pmon_eco2``): all 16 chains shift, the four-state
reset leaves no control output unknown with the clock gates open, the clock
tree's insertion delay is 270.6 ps and its skew 49.7 ps, the start
utilization is 45.95% and the SLVT share 13.3%, and the floorplan and scan
check passes.

Views
-----

``make views-pmon_eco2`` built the ECO revision's views, and their pin check
passed on 292 signal pins and 2 supply pins at every corner. The ``PIN``
sections of the base's and the ECO revision's LEF are equal (``diff``).

Not run
-------

``make signoff`` from a clean checkout has not been run, and neither has
``signoff run --release`` on any level.
