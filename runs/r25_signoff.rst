R25 Sign-off of every level from a clean checkout, and the own proof of pmon_eco3's reference
=============================================================================================

R24 left two items of release 1.6's sign-off open: ``pmon_fast``'s
sign-off run had not finished, and the own proof of ``pmon_eco3``'s
reference netlist gave no answer within its hour. This record gives the
clean-checkout ``make signoff`` of all five levels, the cause of the
undecided proof and its mend, and the runs beside them.

The build
---------

A clean clone of commit 96989be, with ``build/`` a link to an empty folder
and the locked files copied in (no difference to the committed ones),
built every level: ``make final`` (the base), ``make eco eco-metal``
(``pmon_eco1``, ``pmon_eco2``, ``pmon_eco3``), ``make pmon_fast-final``,
the views and the three reference netlists, in about 40 minutes. The
checkout was then moved on to commit 035f82f, which changed only
``tools/tools.mk`` (a two-hour budget for the reference proofs, taken back
at 946967c), and ``make signoff SIGNOFF_FLAGS=--record`` ran there from
16:49 with 8 jobs. Make remade nothing before the sign-off runs, and the
eight final DEF and netlist files equalled ``release/1.6.digests``.

Sign-off
--------

From ``build/signoff_levels/summary.txt``::

    pmon       signoff        PASS  SIGNOFF PASS pmon: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    pmon_eco1  signoff        PASS  SIGNOFF PASS pmon_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    pmon_eco2  signoff        PASS  SIGNOFF PASS pmon_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    pmon_eco3  signoff        PASS  SIGNOFF PASS pmon_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    pmon_fast  signoff        PASS  SIGNOFF PASS pmon_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every level's sign-off run passed, one after another, at 42 to 48 minutes
a level while the proofs shared the cores. The figures that the runs
recorded in ``runs/signoff.csv`` equal R24's for the four released levels
(the layouts are the same files); ``pmon_fast``'s rows are new, and its
final DEF equals the one that R24 built and did not finish signing off.
At 833 ps: setup slack +27.4 ps at SS, hold slack +10.0 ps at FF, 39.53 mW
on the workload (goal at most 44), static IR drop 0.95% (6.64 mV) on VDD
and 0.69% (4.84 mV) on VSS, 65,328 synthesized cells, cell area 10,316
um^2, 509,668 um of wire. Release 1.5's rows, which ``runs/signoff.csv``
held until this run, were of the layout before the repair (setup +23.1 ps,
hold +10.9 ps, 39.39 mW, 67,194 cells).

The own checks on each final layout and netlist, and the proofs beside the
sign-off runs, from the same summary (lines cut at 160 characters)::

    pmon       scan           PASS  scan: all 16 chains PASS
    pmon       reset          PASS  reset: PASS with clock gates open
    pmon       clock-tree     PASS  skew_ps                  76.3   limit   80.0   pass
    pmon       cells          PASS  cells: start_utilization_pct        46.35      46.0 +- 0.5              pass
    pmon       floorplan      PASS  Floorplan check: all passed
    pmon_eco1  scan           PASS  scan: all 16 chains PASS
    pmon_eco1  reset          PASS  reset: PASS with clock gates open
    pmon_eco1  clock-tree     PASS  skew_ps                  76.3   limit   80.0   pass
    pmon_eco1  cells          PASS  cells: start_utilization_pct        46.35      46.0 +- 0.5              pass
    pmon_eco1  floorplan      PASS  Floorplan check: all passed
    pmon_eco2  scan           PASS  scan: all 16 chains PASS
    pmon_eco2  reset          PASS  reset: PASS with clock gates open
    pmon_eco2  clock-tree     PASS  skew_ps                  76.3   limit   80.0   pass
    pmon_eco2  cells          PASS  cells: start_utilization_pct        46.35      46.0 +- 0.5              pass
    pmon_eco2  floorplan      PASS  Floorplan check: all passed
    pmon_eco3  scan           PASS  scan: all 16 chains PASS
    pmon_eco3  reset          PASS  reset: PASS with clock gates open
    pmon_eco3  clock-tree     PASS  skew_ps                  76.3   limit   80.0   pass
    pmon_eco3  cells          PASS  cells: start_utilization_pct        46.35      46.0 +- 0.5              pass
    pmon_eco3  floorplan      PASS  Floorplan check: all passed
    pmon_eco3  base-layers    PASS  fingerprint: PASS, build/eco/pmon_eco3/final.def matches eco/pmon_eco2.fingerprint (771590 instances)
    pmon_eco3  eco-bench      PASS  eco bench: PASS
    pmon_fast  scan           PASS  scan: all 16 chains PASS
    pmon_fast  reset          PASS  reset: PASS with clock gates open
    pmon_fast  clock-tree     PASS  skew_ps                  65.3   limit   80.0   pass
    pmon_fast  cells          PASS  cells: start_utilization_pct        46.12      46.0 +- 0.5              pass
    pmon_fast  floorplan      PASS  Floorplan check: all passed
    pmon_fast  pins           PASS  check_views: PASS, the 294 PIN sections of build/views/pmon_eco2/pmon.lef and build/views/pmon_fast/pmon.lef are equal
    pmon_eco1  equivalence-reference PASS  proved equal to the patched RTL
    pmon_eco2  equivalence-reference PASS  proved equal to the patched RTL
    pmon_eco3  equivalence-reference FAIL  no answer (stopped)
    pmon_eco2  equivalence    PASS  proved equal to the patched RTL

The clock tree reads insertion 291.7 ps and skew 76.3 ps on the 909 ps
levels and 274.3 ps and 65.3 ps on ``pmon_fast``; the cells SLVT 11.15% and
start 46.35%, and 24.73% and 46.12% on ``pmon_fast``.

The reference proof of pmon_eco3
--------------------------------

The proof's job reads the stages of the level's own synthesis as hints.
Their ladder lists each register's instance, and for
``u_regs.status_saturation`` it named the patched synthesis's
``u_regs.status_saturation$_SDFF_PP0_``, while the reference keeps the
start netlist's name, ``u_regs.status_saturation$_SDFFE_PP0P_``, because
the final netlist, which ECO 3 builds in metal alone, keeps that flop. The
checker then could not use the ladder (its report says so), and its search
without it left 22 points of the back end's logarithm
(``u_backend.u_log_mu1.logarithm``) undecided. ``pmon_eco2``'s proof, whose
ladder names every instance of its reference, passes in under a minute
with the same logarithm cones on both sides.

Runs by hand on this build, before the cause was found: with the base's
ladder, 22 points undecided after 3,600 s (3 threads); with
``pmon_eco2``'s ladder, 30 after 900 s; with the level's own ladder at 4
threads, 22 after 3,600 s; at 3 threads, still running after 2,800 s when
it was stopped. The copy of the ladder with that one name rewritten by hand
served, and the proof passed in 43 s.

The mend (commit 946967c) is in the proof's script: before the checker
runs, a script beside it in ``tools/`` gives each register row of the copied
ladder whose instance the netlist lacks the name of the one netlist
instance of the same source register, and prints it. The checker believes
nothing in its hints, so the rewrite cannot make a proof pass. The
two-hour budget of 035f82f was taken back in the same commit, since the
proof needs no more than its hour.

In the ``make signoff`` run, which ran at 035f82f, ``pmon_eco3``'s proof
was stopped at 5,580 s of its 7,200 once the cause was known, and the run
counts it as a failure. At 946967c, in the same checkout after the run,
``make equivalence-reference-pmon_eco3`` passed:

the log of ``make equivalence-reference-pmon_eco3`` at 46aaf53 (which
holds 946967c; 38 s at 3 threads, nothing remade before it) shows one
ladder row renamed, of 10,577, the verdict equivalent with all 1,232
compare points compared and none open, and no listed register
(``tools/logs/equivalence-reference-eco3.txt``).

The must-fail check of the reference proofs (``pmon_eco2``'s reference with
the AOI21 that drives the STATUS flag's D pin made an OAI21) still found
the difference with the new script, renaming no row, and the placed base
netlist's proof (``make equivalence-placed``, which ``make check`` runs)
passed with no row renamed (``tools/logs/equivalence-reference-eco3.txt``).

Beside the sign-off
-------------------

* ``pmon_fast_no_eco1`` (the speed grade without ECO 1) was laid out with
  the repair, in the working build at 946967c with ``FLOW_THREADS=4``
  (the released levels use 8, so its figures do not repeat at the default):
  65,748 synthesized cells; in the router's timing after the ECO stage,
  setup +21.2 ps and hold +9.8 ps at 833 ps, with no DRC or antenna entry
  in the router's reports. It was not signed off.
* The early checks of the ECO levels were tried again with the sign-off
  command 1.6d: ``pmon_eco1``'s run on its synthesized netlist still judges
  the two scan false paths and finds no path for them, so the three
  "tool:" rows stay in ``signoff/pending``.

Open
----

* ``make signoff`` has not passed as a whole in one run: this run failed
  on ``pmon_eco3``'s reference proof alone, which passed after the mend by
  itself. A whole run at 946967c or later has not been made.
* The three "tool:" rows of the early checks stay.
* ``pmon_fast_no_eco1`` and ``pmon_eco2_alone`` are laid out with the
  repair but not signed off.
* The listed weaknesses of R24 stand: the 30 dB miss, the mutant
  survivors, the base's skew of 76.3 ps against the 80 ps limit.
