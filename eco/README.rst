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
   * - ``pmon_eco3``
     - ``bench_cases``, ``eco1``, ``eco2``, ``eco3``
     - ``pmon_eco2`` with ECO 3, the saturation interrupt, made in the metal
       layers alone

ECO 3 is not built on ``pmon_eco2_alone``. The speed grade ``pmon_fast``
(``fast.mk``) synthesizes the patch list ``FAST_PATCHES``, by default
``bench_cases``, ``eco1``, ``eco2`` and ``eco3``, afresh at 833 ps; its build
without ECO 1, ``pmon_fast_no_eco1``, takes ``bench_cases``, ``eco2`` and
``eco3_alone``.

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
   * - ``eco3.patch``
     - ``rtl/pmon_regs.sv`` (``INT_ENABLE.SATURATION``, ``INT_STATUS`` bit 4
       and the core interrupt from the flag), the testbench's run
       ``saturation_irq`` and its entry ``+test=saturation_irq`` in
       ``design.json``. The sign-off bench takes twelve runs at most, so
       the patch runs the snapshot and register map tests together in the
       run ``registers``
   * - ``eco3_alone.patch``
     - ECO 3 on the sources without ECO 1 (after ``bench_cases`` and
       ``eco2``), merged by hand from ``eco3.patch``, whose bench hunks do
       not apply there: the same RTL hunk, the same runs ``registers`` and
       ``saturation_irq``

The RTL hunks are the input of the layout ECO scripts. If you change one,
take it through synthesis, the layout ECO and equivalence again.

Each level's patched sources are synthesized with the base's settings.
``pmon_eco2``'s synthesis is built like ``pmon_eco1``'s, as in release 1.0,
so that its cones and layout stay those of that release. The patched
synthesis is only the source of the changed registers' cones: the layout
script and the reference netlist below take those cones from it, and
nothing else.

Reference netlists
------------------

The sign-off equivalence check compares a level's final netlist with
``files.synth``. A free synthesis of the patched sources rebuilds logic that
no ECO touches in another structure: four syntheses of the ECO 2 sources
each built the fit's closing multiplier otherwise than the layout carries
it, and the check left 39 of its registers undecided (R12 to R14). So each
ECO level's ``files.synth`` is a reference netlist made as a netlist ECO
flow makes it (``scripts/eco_reference.py``):

1. The level's patched synthesis is compared, register by register, with
   the reference of the level that the ECO starts from: the base's
   synthesis for ``pmon_eco1`` and ``pmon_eco2_alone``, ``pmon_eco1``'s
   reference for ``pmon_eco2``, ``pmon_eco2``'s reference for ``pmon_eco3``
   (``scripts/eco_cone.py``). A register counts as changed when it is new,
   or when a random pattern or the bounded proof (one group per unit,
   halved up to four times) tells its next state from the start's. One
   that the proof leaves undecided is not changed: it keeps its start cone,
   and is written to the cone record's ``undecided_registers``. A register
   whose kind synthesis names otherwise (``u_regs.status_saturation`` is a
   ``$_SDFF_PP0_`` in the ECO 3 synthesis and a ``$_SDFFE_PP0P_`` before)
   keeps the start's name, so that it is compared and not taken as removed.
2. The cone record (``cone.json``) holds that one register list. The layout
   script reads it, and so does the reference build.
3. The reference is the start level's reference with the full fan-in cones
   of the changed and new registers copied from the patched synthesis, and
   the gates that then drive nothing swept. Its copied gates are named
   ``eco1_ref_*`` and ``eco2_ref_*``. The script reads the written netlist
   back and stops unless every changed or new register holds the patched
   cone and every other register the start cone, gate for gate, and unless
   the outputs and the inputs of the macros and clock gates keep the start's
   logic, equal to the patched synthesis's. It also stops when a register of
   the cone record is missing from the start netlist, or a cone input has no
   net to attach to (``make eco-reference-fails`` shows both stops).
4. The project's own equivalence check proves each reference equal to its
   patched RTL at 3 threads (``make equivalence-reference-pmon_eco1``,
   ``-pmon_eco2``, ``-pmon_eco2_alone``), and then shows that each register
   of ``listed.txt`` is in the proved netlist. The checker proves the
   netlist with registers free, through the outputs and the macros' pins,
   so a listed register is proved with the whole netlist, not on its own.
   ``make signoff`` runs the proofs of ``pmon_eco1`` and ``pmon_eco2``.
   ``make equivalence-reference-damaged-fails`` shows that the check finds
   a difference when one copied gate of the ECO 2 cone is changed.

The chain of proofs thus runs from the patched RTL to the reference (the
own check) and from the reference to the final netlist (the sign-off's
``equiv``).

ECO 3, metal-only
-----------------

``pmon_eco2`` is taken as taped out, so ECO 3 may change only its wires and
vias. Every cell, filler and tap stays where it is, and the logic is built
from the placed spare cells, tie cells and cells that the change leaves
without a load. The rules are given in *Manitou-PMON specification*, section
"ECO 3, metal-only". If the change cannot be built from the placed cells,
it is not made with new cells under the name ``pmon_eco3``.

The layout is made by ``flow/eco_metal.tcl`` on ``pmon_eco2``'s routed
database, not by ``flow/eco_apply.tcl`` of the other levels, which may add
and move cells. The cone record gives the changed registers as for the other
levels, but the patched synthesis serves the reference netlist only, since
its cones use the whole library. ``scripts/eco_metal.py`` forms just the
difference logic on the existing nets of ``pmon_eco2`` and maps it with a
library of the spares' functions at x1 and ``DFFHQNx1``. Each mapped cell is
then assigned to the nearest free spare of its function, the used spares'
inputs are moved off their tie cells, the changed nets are routed
incrementally and the GDS is written. The ECO stops when a function has no
free spare left, or when a cell would be added, removed, resized or moved.

Because routed databases are not committed, ``make`` rebuilds ``pmon_eco2``
before ECO 3 runs, and a change to the base would move cells under the
metal-only edit without failing the frozen check against that rebuild. The
placement of the taped-out ``pmon_eco2`` is therefore committed as a
fingerprint in ``eco/pmon_eco2.fingerprint``, written by
``scripts/eco_fingerprint.py``. It holds the digest of the sorted list of
every instance's name, master, place and orientation, fillers and taps
included, and the list's counts. The same script checks the rebuilt start
against it before the ECO runs, and the ECO stops on any difference. Write
the file again only when ``pmon_eco2`` itself is laid out anew, as for
release 1.6's RTL repair, and then from that layout's final DEF.

The level's sign-off configuration is ``signoff/pmon_eco3.toml``, with the
same locked limits as the other levels. Its design file names the patched
copy, and its ``files.synth`` is the reference netlist made from
``pmon_eco2``'s as above. Its frozen table, ``signoff/pmon_eco3_frozen.toml``,
starts from ``pmon_eco2``'s final database and keeps ``base_layers``, ports,
pins, pin order, outline and the clock tree with no exception.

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

It stacks the patches on a copy of the current sources, letting
``patch`` absorb moved context, and writes each patch again as the
difference between its two trees. It fails on a rejected hunk, which you
must then merge by hand, and checks that ``eco2.patch`` still applies to the
base alone and ``eco3_alone.patch`` to ECO 2 on the base alone (it is not
rewritten, so merge it again by hand when that check fails). Review the new patches with ``git diff eco/``, and build each
level again to confirm.
