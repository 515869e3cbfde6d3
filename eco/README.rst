ECO patches
===========

The base RTL, tests and flow stay frozen, so ``make`` keeps rebuilding the
base. Each ECO level is built from a copy of the sources with the patches in
this folder applied on top, in the order below.

.. list-table::
   :header-rows: 1

   * - Level
     - Patches
     - Contents
   * - ``pmon_eco1``
     - ``bench_cases``, ``eco1``
     - the base with ECO 1, the filter-edge notch
   * - ``pmon_eco2``
     - ``bench_cases``, ``eco1``, ``eco2``
     - ECO 1 and ECO 2, the saturation flag (the ECO revision that ships)
   * - ``pmon_eco2_alone``
     - ``bench_cases``, ``eco2``
     - the base with ECO 2 only, in case ECO 1 is not approved

.. list-table::
   :header-rows: 1

   * - Patch
     - Files
   * - ``bench_cases.patch``
     - testbench: reads its cases from the folder that ``+cases`` names
       (default ``tests/cases``), so that a level runs its own vectors
   * - ``eco1.patch``
     - ``rtl/pmon_fit.sv`` (notch on the weight, no result on a zero slope
       denominator), the reference model and its tests, the case generator
       with four notch cases, the fit unit bench's generator, the
       testbench's run ``notch`` and its expected record of the faint case
   * - ``eco2.patch``
     - ``rtl/pmon_regs.sv`` (``STATUS.SATURATION``), and testbench tasks for
       the flag, which run in the run ``saturation``

The RTL hunks are the input of the layout ECO scripts. If you change one,
take it through synthesis, the layout ECO and equivalence again.

``pmon_eco2`` is synthesized like ``pmon_eco1``'s synthesis, so that the
operators the two share are planned alike. A free synthesis of its sources
restructured the fit's closing multiplier against the base's multiplier,
which ``pmon_eco1``'s layout carries, and the sign-off equivalence check
could not decide 39 of its registers. The synthesis built like
``pmon_eco1``'s leaves the same 39 registers undecided, and so do two more
syntheses and a retry, so the item is still open (R12, R13, R14). ``pmon_eco1`` and ``pmon_eco2_alone`` are synthesized freely from
their sources, and their equivalence checks pass.

Building a level
----------------

Build the patched copy of a level with::

    python3 scripts/eco_sources.py --level pmon_eco2 --out build/eco/pmon_eco2/src

The script copies ``rtl/``, ``tb/``, ``model/``, ``scripts/``, ``tests/`` and
``design.json``, applies the patches without fuzz and stops if one does not
apply cleanly. It then runs the case generator in the copy, because the
generated vectors are not part of the patches, and checks the bench's
built-in expected values against the patched model. Last, it writes
``build/eco/pmon_eco2/design.json``, whose sources, bench, cases and model
point into the copy, relative to the project root. Every bench run gets
``+cases=`` with the copy's cases folder.

Run the model tests in the copy with ``cd build/eco/pmon_eco2/src/model &&
python3 -m pytest -q``. The level's sign-off configuration names the
written design file.

Refreshing the patches
----------------------

The patches are made against the base testbench. When the base testbench
changes, the patches may no longer apply without fuzz, and
``scripts/eco_sources.py`` will stop. Refresh them with::

    eco/refresh_patches.sh

It stacks the three patches on a copy of the current sources, letting
``patch`` absorb moved context, and writes each patch again as the
difference between its two trees. It fails on a rejected hunk, which you
must then merge by hand, and checks that ``eco2.patch`` still applies to the
base alone. Review the new patches with ``git diff eco/``, and build each
level again to confirm.
