R24 Small-DGD accuracy and CORE_RESET.SEEN, laid out once, and release 1.6
===========================================================================

Two faults of the function lay in RTL that every level is built from: the
per-pair DGD missed its tolerance at small DGD with PDL, and
``CORE_RESET.SEEN`` could not be cleared while a core reset lasted. Both
were mended in one RTL change (commit d380168), the block was laid out
once with it, and every level was signed off again. This record gives the
cause and the measurements before and after, why a new run was taken rather
than an ECO, the layout and sign-off figures, and what failed on the way.

DGD at small DGD
----------------

M was renormalized to 16 bits as one block. At a phase difference of a few
mrad, the half difference d and the terms M12 and M21 are about a thousandth
of M11 and M22 and kept 5 or 6 bits, and with PDL s^2 = d^2 + M12 M21 is the
difference of two terms up to about 30 times larger than itself, so their
truncation was multiplied in s and in the angle.

The half difference is now taken exactly from the 34-bit terms and
renormalized with M12 and M21 as a group of its own, while t keeps the
block's shift. The solver passes the group's scale against the block
(``s_shift``, 5 bits) beside t, and the back end shifts s down by it before
forming t + s and t - s (*Manitou-PMON arithmetic*, sections "Solver, per
slot" and "DGD of a pair"). Two cheaper forms were tried on the model
first and dropped: shifting s^2 down in the solver, or u before the
rotation, left 39 and 45 of 1,533 pairs beyond the tolerance at 2 mrad and
3 dB, from the quantization of u at the trace's scale.

Pairs beyond 2% of the value plus 3 units, with the worst as a multiple of
the tolerance, over the model tests' helpers (``random_channel``,
``sums_of`` at ``FIT_WINDOW``, noise 0.5, sources 900 to 902, 1,533 pairs a
cell), before and after:

.. list-table::
   :header-rows: 1

   * - PDL
     - 2 mrad
     - 5 mrad
     - 20 mrad
   * - 0 dB
     - 6, 1.37 / 0, 0.37
     - 4, 1.40 / 0, 0.30
     - 0, 0.65 / 0, 0.17
   * - 3 dB
     - 59, 1.98 / 0, 0.45
     - 22, 1.82 / 0, 0.42
     - 1, 1.06 / 0, 0.22
   * - 15 dB
     - 52, 2.46 / 0, 0.46
     - 44, 4.37 / 0, 0.50
     - 0, 0.78 / 0, 0.25
   * - 25 dB
     - 29, 1.78 / 0, 0.38
     - 76, 3.70 / 0, 0.41
     - 94, 4.56 / 0, 0.40
   * - 30 dB
     - 8, 2.65 / 0, 0.34
     - 52, 2.32 / 0, 0.38
     - 153, 5.58 / 2, 1.25

The mean bias at 2 and 5 mrad went from -0.15 to -1.60 units to within 0.05
units. The new model test ``test_small_dgd_with_pdl`` (2 and 5 mrad at 0, 3
and 15 dB) fails all six cells on the old model and passes on the new one.
At zero, 0.5 and 1 mrad with up to 25 dB no pair misses (worst 0.47). The
model's 30 dB test (``test_dgd_with_high_pdl``, random DGD of 5 mrad to
1.5 rad) still misses, with 15 of 3,066 pairs (worst 5.0 times) against 56
(11.8 times) before, so it stays a listed miss.

CORE_RESET.SEEN
---------------

The APB side set ``SEEN`` in every ``pclk`` cycle in which the synchronized
reset flag was up, so a write of one could not clear it during a core
reset and ``irq`` stayed high until the reset ended. ``SEEN`` is now set on
the rise of the flag, against a copy of the flag that the APB reset clears
(so a flag still up after an APB reset sets it again), and ``irq`` takes the
register's next value, so it falls in the ``pclk`` cycle after the clearing
write. A core reset that begins before the core side has dropped the
previous flag is merged with it; the interface states when (section
"Resets").

The ``reset_core`` run gained the case of a 60-cycle core reset with frames
arriving, a clearing write 8 cycles in, ``irq`` watched in every ``pclk``
cycle, a reset begun after ``IN_RESET`` reads 0 (sets ``SEEN`` again) and two
resets one ``clk_core`` cycle apart (merged). On the old RTL it gave 12
errors::

    ERROR at 310868.217 ns: long core reset: irq after SEEN was cleared: irq is 1 in pclk cycle 1 of the interval, expected 0
    ERROR at 310918.217 ns: long core reset: 4 pclk cycles after the clear: 0x040 reads 00000103, expected 00000102 under mask ffffffff
    ERROR at 311378.217 ns: end of the long core reset: CORE_RESET reads 00000101 once IN_RESET dropped, expected 00000100

A mend that kept ``irq`` one cycle behind ``SEEN`` failed the check of the
cycle after the write. A sweep of the gap between two resets (1 to 48
``clk_core`` cycles at 20 ``pclk`` phases) found merges only for resets that
begin before the core drops its flag, 9 to 30 ``clk_core`` cycles after the
first ends at these clocks.

Tests and mutants
-----------------

Two cases at small DGD with PDL joined the ``cases`` run
(``small_dgd_pdl3``, 2 mrad and 3 dB; ``small_dgd_pdl15``, 5 mrad and
15 dB). On the old arithmetic 47 and 15 of their pairs lay beyond the
tolerance. The sign-off mutant run then caught 25 of 30 (83.3%, at least
85% asked): a new survivor, bit 2 of the block shift's priority chain stuck
at 0 at the stage of bit 4, acts only on a block whose largest term is
below 32 (shifts 28 to 31). ``near_singular`` reaches it with two bins
built on consecutive Fibonacci numbers whose M has no term above 16, and
``pdl_sweep`` raises the PDL from 0 to 60 dB across a frame (shifts 3 to
10). The run then caught 26 of 30 (86.7%, PASS) at commit 937de23. The
expected results of every case and the bench's constants were regenerated
from the mended model, and the ECO patches refreshed onto the new sources.

New run rather than ECO
-----------------------

Synthesis of the repaired RTL (4 threads, ``build/pmon/synth``) gives
66,413 cells and 10,574 flops against release 1.4's 65,146 and 10,527::

    synth: 66167 logic cells, 66413 cells, 10574 flops
    synth: cell area 9102.6 um2, as scan flops 9873.5 um2, macros 9831.4 um2

The repair is about 1,270 cells and 47 flops in the solver, the back end and
the APB side. (The message of commit 5e8180e quotes 66,216 cells, the
synthesis before the last change to the APB side's ``irq``.) An ECO level may change at most 714 cells (1% of the base),
the new flops would join the clock tree and the scan chains, and the
metal-only ``pmon_eco3`` has 34 free spares. The base was therefore laid out
afresh with the released scripts and settings, ECO 1 and ECO 2 redone on it
by their scripts, ECO 3 redone metal-only on the new ``pmon_eco2``, and
``pmon_fast`` synthesized and laid out again from its patches. No script
or patch of the ECOs went out of use.

The first new run (commit 5e8180e, before the pin stage below) routed the
base at setup +15.7 ps and hold +9.3 ps in the router's timing, with ECO 1
changing 134 cells and ECO 3 taking 14 spares. The final layouts, with the
released slot's pins, built by ``make`` on a clean checkout of commit
8222055 (ECO 3 at 3310b6c, after the new fingerprint):

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesis
     - Start
     - Routed setup, hold (router)
     - ECO
   * - ``pmon``
     - 66,413 cells
     - 46.35%
     - +17.8, +11.0 ps
     -
   * - ``pmon_eco1``
     -
     -
     - +17.8, +11.1 ps
     - 105 cells (64 added, 41 removed), 33 registers
   * - ``pmon_eco2``
     -
     -
     - +17.7, +11.1 ps
     - 17 more (12 added, 5 removed), 2 new flops
   * - ``pmon_eco3``
     -
     -
     - +17.7, +11.1 ps
     - 14 of the 23 free spares beside the register file, none of the
       fit; enable flop at position 321 of chain 14
   * - ``pmon_fast``
     - 65,328 cells at 833 ps
     - 46.12%
     - +21.3, +9.2 ps
     -

The first new run of the base placed its pins by the floorplan's own
placement, which follows the netlist's connections, and moved 230 of the
292 signal pins along their edges against the released slot::

    pins: prdata[15] is ('M5', 245376, 147876, 245400, 147960), the record has ('M5', 263232, 147876, 263256, 147960)
    pins: FAIL, 230 of 292 signal pins differ from flow/pins.txt

It would also have failed ``pmon_fast``'s own check of its LEF pins against
``pmon_eco2``'s. Commit 8222055 moves the speed grade's pin stage into the
base flow (``flow/pins.tcl`` after the floorplan, the record in
``flow/pins.txt``), so every level keeps release 1.4's slot, and ``make
check`` holds the placed base to it (``make check-pins``). A clean-checkout
``make signoff`` started at 937de23 was stopped for this. The table above is
of the final layouts; the sign-off figures follow.

Sign-off
--------

The layouts were built by ``make`` on a clean checkout of commit 8222055;
``pmon_eco2``'s fingerprint and the ECO frozen tables were written from
that build (3310b6c), ECO 3 then ran on it, and the digests were written
from the result (ff836cb). ``make signoff SIGNOFF_FLAGS=--record`` then ran
in the same checkout at ff836cb: it rebuilt nothing, checked the frozen
tables, found all eight files equal to ``release/1.6.digests``, and ran the
sign-off command on one level after another. The commits between 8222055
and ff836cb change only those generated records. ``pmon_fast``'s sign-off
run (started at 14:40, about 40 minutes a level on this machine) had not
finished when release 1.6 landed, and the run's own-check phase had not
begun.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup (SS)
     - Hold (FF)
     - Power
     - IR drop VDD, VSS
     - Cell area
   * - ``pmon``
     - PASS, 28 passed
     - +24.8 ps
     - +11.1 ps
     - 38.01 mW
     - 0.66%, 0.99%
     - 10,450 um^2
   * - ``pmon_eco1``
     - PASS, 29 passed
     - +24.8 ps
     - +11.1 ps
     - 38.01 mW
     - 0.66%, 0.99%
     - 10,452 um^2
   * - ``pmon_eco2``
     - PASS, 29 passed
     - +24.8 ps
     - +11.1 ps
     - 38.02 mW
     - 0.66%, 0.99%
     - 10,454 um^2
   * - ``pmon_eco3``
     - PASS, 29 passed
     - +24.8 ps
     - +11.1 ps
     - 38.02 mW
     - 0.66%, 0.99%
     - 10,454 um^2
   * - ``pmon_fast``
     - not finished
     -
     -
     -
     -
     -

``make signoff`` runs the own checks after the last sign-off run. To have
their results before this record was written, the same make targets were
also run by hand in the same checkout on the same files, beside
``pmon_fast``'s sign-off run; the figures below are from those runs. The
own checks on each level's final layout and netlist all passed: the
scan shift through all 16 chains, the four-state reset with the clock gates
idle and open, the floorplan and scan check, the clock tree (insertion
291.7 ps, skew 76.3 ps over 10,526 to 10,528 sinks on the 909 ps levels;
274.3 ps and 65.3 ps on ``pmon_fast``), the cells (SLVT 11.15% and start
46.35%; 24.73% and 46.12% on ``pmon_fast``), on ``pmon_eco3`` the placement
against the fingerprint and the ``saturation_irq`` test on the routed
netlist, and on ``pmon_fast`` the LEF ``PIN`` sections against
``pmon_eco2``'s. The own proofs of the references of ``pmon_eco1`` and
``pmon_eco2`` and of ``pmon_eco2``'s final netlist passed (no register
listed, 1,232 compare points). The own proof of ``pmon_eco3``'s reference
gave no answer within its 3,600 s budget, run beside the sign-off runs and
CI on a loaded machine (22 compare points undecided; R25 gives the cause),
so ``make signoff`` as a whole fails on that item. The sign-off command's
own ``equiv`` (final netlist against the reference) and ``rtl`` (final
netlist against the patched RTL) passed on ``pmon_eco3``. A second run of that proof alone, started beside the last sign-off run, had not finished when release 1.6 landed.

Early checks of every level
---------------------------

``make check`` now also runs ``signoff run --early`` on ``pmon_fast``'s
placed DEF and on the synthesized netlists of the three ECO levels. On the
netlists the early run judges the two scan false paths, which match no
path before the chains are stitched, although ``signoff help early`` says
that it leaves exception matching out for unstitched chains; the item
stands open in ``signoff/pending`` ("tool:" rows), and with the rows taken
out the three runs fail, as they must.

What failed on the way
----------------------

* The first ECO 1 run stopped (``net eco1_net_016298: _085977_ has no
  output CON``): its cone file was taken from the previous base's final
  netlist, which make had not yet remade, since ``12_final.v`` is written as
  a side product of the final stage. A clean checkout builds in order.
* The mutant run at commit d380168 failed at 83.3% (see above).
* ``eco/eco1.patch`` no longer applied after the bench's constants were
  regenerated; the patches were refreshed with each level's constants from
  its own model.
* ``tests/cases/README.rst`` is locked, so the four new cases are described
  in ``scripts/gen_cases.py`` only.

Open
----

* At 30 dB of PDL the per-pair DGD still misses its tolerance in the
  model's test (15 of 3,066 pairs, the worst by 5.0 times), a listed miss.
* The mutant run's survivors (four of the draw "all", three of the control
  draw) have no better test yet; the control draw's ``d_re`` load enable
  held at 1 changes no port at 6 multipliers.
* The early checks of the three ECO levels stand open on the scan false
  paths, a fault of the command ("tool:" rows in ``signoff/pending``).
* ``pmon_fast`` is not signed off in release 1.6, and its rows in
  ``runs/signoff.csv`` are still release 1.5's.
* The own proof of ``pmon_eco3``'s reference gave no answer within its
  budget; its second run had not finished at landing.
* ``pmon_eco2_alone`` was laid out again on the new base and its frozen
  table written (commit df39aac), but it was not signed off.
* ``pmon_fast_no_eco1`` was not laid out with the repair.
* Two core resets that begin within a few ``clk_core`` cycles of each other
  are merged and set ``SEEN`` once; the interface states the window.
