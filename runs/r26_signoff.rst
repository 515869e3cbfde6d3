R26 Sign-off of every level in one run of make signoff from a clean checkout
===========================================================================

R25 gave SIGNOFF PASS on all five levels, but its ``make signoff`` failed
on the own proof of ``pmon_eco3``'s reference netlist, whose script was
mended at 946967c. This record gives one whole ``make signoff`` run at a
commit that holds the mend.

The build
---------

A clean clone of commit c93595e, with ``build/`` a link to an empty folder,
the locked files equal to the committed ones and an empty ``HOME``, built
every level: ``make final`` (the base), ``make eco eco-metal``
(``pmon_eco1``, ``pmon_eco2``, ``pmon_eco3``), ``make pmon_fast-final``,
then the views and the three reference netlists, from 22:27 to 22:59.
``make signoff SIGNOFF_FLAGS=--record`` then ran in the same checkout with
8 jobs, from 22:59 to 02:54. Make remade nothing before the sign-off runs,
and the eight final DEF and netlist files equalled
``release/1.6.digests``.

Sign-off
--------

From ``build/signoff_levels/summary.txt`` (lines cut at 160 characters; the
proof lines without the checker's name, which ``tools/README.rst`` gives)::

    pmon       signoff        PASS  SIGNOFF PASS pmon: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    pmon_eco1  signoff        PASS  SIGNOFF PASS pmon_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    pmon_eco2  signoff        PASS  SIGNOFF PASS pmon_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    pmon_eco3  signoff        PASS  SIGNOFF PASS pmon_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    pmon_fast  signoff        PASS  SIGNOFF PASS pmon_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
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
    pmon_eco1  equivalence-reference PASS  all 0 listed registers proved, with the whole netlist (verdict EQUIVALENT, 1232 compare points, none open, no instance dr
    pmon_eco2  equivalence-reference PASS  all 0 listed registers proved, with the whole netlist (verdict EQUIVALENT, 1232 compare points, none open, no instance dr
    pmon_eco3  equivalence-reference PASS  all 0 listed registers proved, with the whole netlist (verdict EQUIVALENT, 1232 compare points, none open, no instance dr
    pmon_eco2  equivalence    PASS  PASS, the netlist equals the RTL

Every level's sign-off run passed, one after another, at 39 to 45 minutes
a level, from 22:59 to 02:28, and the own checks ran after them to 02:54.
Each level's run passed its ``bench`` (15 items on the base, 16 on the
others), ``rtl`` (7) and ``gatesim`` (22 on the base, 24 on the others)
groups, which run the top-level testbench's small-DGD case and its
``reset_core`` run with the clearing write on the RTL and on the level's
final netlist. The figures that the runs recorded in ``runs/signoff.csv`` equal
R25's on all five levels, since the layouts are the same files: the
recording left the file unchanged.

The three reference proofs and ``pmon_eco2``'s final-netlist proof ran
beside the first level's run and passed within its first minutes; the log
of ``pmon_eco3``'s reference proof ends with the verdict equivalent, 1,232
compare points compared and none open, and no listed register.

Open
----

* The three "tool:" rows of the early checks stay in ``signoff/pending``
  (sign-off command 1.6d, unchanged since R25).
* ``pmon_fast_no_eco1`` and ``pmon_eco2_alone`` are laid out with the
  repair but not signed off.
* The listed weaknesses of R24 stand: the 30 dB miss, the mutant
  survivors, the base's skew of 76.3 ps against the 80 ps limit.
