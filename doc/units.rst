Manitou-PMON units
==================

This document gives the ports between the units of ``pmon``, so that each
unit can be built and tested on its own. All units below the top run on
``clk_core`` (or a gated copy of it) and take ``rst``, the synchronized core
reset, active high and synchronous. Every register is reset synchronously or
not at all, and no unit uses an asynchronous reset.

Hierarchy
---------

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Job
   * - ``u_ingress``
     - ``pmon_ingress``
     - west-edge registers, frame checks, frame alignment, window count
   * - ``u_banks``
     - ``pmon_banks``
     - the 12 bank macros, ping-pong, read-add-write loops (``pmon_accum``),
       sweep sequencer
   * - ``u_norm_a``, ``u_norm_b``
     - ``pmon_norm``
     - normalizers for bin k and bin k+1
   * - ``u_solver``
     - ``pmon_solver``
     - multipliers, operand network, accumulators, slot table
   * - ``u_backend``
     - ``pmon_backend``
     - CORDIC (``pmon_cordic``), square root (``pmon_sqrt``), logarithm
       (``pmon_log``)
   * - ``u_fit``
     - ``pmon_fit``
     - weights, least-squares sums, closing products and divisions
   * - ``u_results``
     - ``pmon_results``
     - the 4 results macros and their buffer select
   * - ``u_summary``
     - ``pmon_summary``
     - the record register at the east edge
   * - ``u_regs``
     - ``pmon_regs``
     - core registers, counters, snapshot, interrupt status
   * - ``u_apb``
     - ``pmon_apb``
     - APB slave on ``pclk``, handshake, ``CORE_RESET``, ``irq``

Macro instances keep these names, which the floorplan finds:
``u_banks/u_sram_{a,b}_{even,odd}_{0,1,2}/u_macro`` (set, bank, slice) and
``u_results/u_sram_r{0,1}_{lo,hi}/u_macro`` (buffer, half). Each macro's
clock gate is named after it: ``u_banks/u_gate_sram_{a,b}_{even,odd}_{0,1,2}``
and ``u_results/u_gate_sram_r{0,1}_{lo,hi}``.

Slot table package
------------------

``pmon_slot_pkg`` is generated for every accepted multiplier count and gives
``slot_cycles(MULTIPLIER_COUNT)``, the cycles of one slot (10, 8, 7, 6 or 5
for 6, 7, 8, 10 or 12 multipliers). The sweep sequencer, the solver and the
``PARAM`` register all take the slot length from it.

Banks to normalizers
--------------------

The sweep sequencer in ``pmon_banks`` starts a sweep when a set is handed
over and issues slots 0 to 511, one every ``slot_cycles`` cycles. For each it
reads bin k and bin k+1 (bins at or above the set's fill count, and bin 512,
read as zero) and presents them:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``pair_valid``
     - 1
     - one cycle a slot
   * - ``pair_slot``
     - 9
     - k
   * - ``pair_first``, ``pair_last``
     - 1 each
     - slot 0, slot 511
   * - ``bin_a_sums``, ``bin_b_sums``
     - 192 each
     - sums of bin k and bin k+1

Each ``pmon_norm`` turns 192 bits of sums into ``mantissa`` (128) and
``shift`` (5), with a fixed latency, and passes the tags along.

Normalizers to solver
---------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``operand_valid``
     - 1
     - one cycle a slot, a whole number of slots after the previous one, or
       while the solver's ``busy`` is low
   * - ``operand_slot``
     - 9
     - k
   * - ``operand_first``, ``operand_last``
     - 1 each
     - slot 0, slot 511
   * - ``a_mantissa``, ``b_mantissa``
     - 128 each
     - bin k, bin k+1
   * - ``a_shift``, ``b_shift``
     - 5 each
     -

The solver holds the operands it needs from ``operand_valid`` on. Its
outputs for slot k come a fixed number of cycles later, in slot order:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``slot_valid``
     - 1
     - one cycle a slot
   * - ``slot_index``, ``slot_first``, ``slot_last``
     - 9, 1, 1
     -
   * - ``t_re``, ``t_im``
     - 16 each
     - t
   * - ``s2_re``, ``s2_im``
     - 34 each
     - s^2
   * - ``s_shift``
     - 5
     - scale of s^2's group against t
   * - ``p``, ``q``, ``r_re``, ``r_im``
     - 34 each
     - H^H H of bin k
   * - ``slot_a_shift``, ``slot_b_shift``
     - 5 each
     - shifts of bin k and bin k+1

Back end
--------

``pmon_backend`` takes the solver's outputs as they come (at most one slot in
five cycles) and gives, in bin order:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``bin_valid``
     - 1
     - one cycle a bin
   * - ``bin_index``, ``bin_first``, ``bin_last``
     - 9, 1, 1
     -
   * - ``bin_dgd``
     - 16
     - DGD of pair k (0 for bin 511)
   * - ``bin_pdl``
     - 16
     - PDL of bin k
   * - ``bin_power``
     - 1
     - bin k has power (h > 0)
   * - ``bin_trace``
     - 16
     - ``(p + q) >> 18`` of bin k
   * - ``bin_a_shift``, ``bin_b_shift``
     - 5 each
     - shifts of bin k and bin k+1

``pmon_results`` writes ``{bin_pdl, bin_dgd}`` at word ``bin_index`` of the
buffer being written. Its window read port takes one read at a time: after
``read_request`` you must wait for ``read_valid`` before the next request,
because the buffer and half of the answer are taken from the request two
cycles before the word. ``pmon_regs`` keeps one read in flight. ``pmon_fit`` takes the same stream and, a fixed time
after ``bin_last``, pulses ``fit_done`` with ``mean_dgd`` (16),
``dgd_slope`` (16), ``mean_pdl`` (12), ``peak_pdl`` (12) and ``no_result``
(1), held until the next ``fit_done``. The weight is formed inside
``pmon_fit`` from ``bin_trace``, the two shifts and ``window_log2`` (4), the
window length of the set being solved, which the top holds stable from
``sweep_start`` to ``fit_done``.

Clock gates
-----------

Four ``pmon_clock_gate`` instances gate the accumulator loops, the solver with the
back end, the fit, and the register file. Each enable comes from a register
on the ungated clock and is ORed with ``rst``, so that the synchronous reset
always reaches the registers behind the gate. ``scan_en`` drives every test
enable. The register file's enable also opens on an APB request and on an
event that sets an interrupt or counter, the accumulator's saturation among
them.

Sixteen more gates, one for each SRAM macro, pass the macro's clock only in
cycles where the macro is enabled. The macros' clock pins draw the same
energy on every edge whether enabled or not, so the gates remove most of the
block's power. The three macros of a bank share the bank's chip enable
(``macro_enable`` of the set and bank) as their gates' enable, and each
results macro's gate takes that macro's own enable, since the two halves of
a buffer are enabled apart. The chip enable stays on each macro, so the
function is the same with a gate held open. These enables are combinational
from the access logic, partly from registers on the accumulator's gated
clock, and they carry no reset term: no register sits behind an SRAM gate,
and the macros hold no reset state. ``scan_en`` opens them as it opens the
others.
