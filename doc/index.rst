Manitou-PMON documents
======================

Manitou-PMON is the polarization monitor of a coherent DSP, a flat ASAP7
block (``pmon``) that reports DGD and PDL from the equalizer's training
estimates. Its documents are these:

.. list-table::
   :header-rows: 1

   * - Title
     - Contents
   * - *Manitou-PMON specification*
     - the design, its units, latency, clocks, floorplan, power grid, timing
       budget, size, verification and ECO provisions
   * - *Manitou-PMON interface*
     - ports, training input, summary record, per-bin results, registers,
       resets and colliding requests
   * - *Manitou-PMON arithmetic*
     - every result defined on integers, with the model's tolerances
   * - *Manitou-PMON units*
     - the ports between the units
   * - *Manitou-PMON integration notes*
     - outline, clocks, resets, port budgets, modes, scan, power and the
       hand-off views for chip integration
   * - *Manitou-PMON design review*
     - the faults found in the plan, their fixes and the tests written for
       them
