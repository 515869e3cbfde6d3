Manitou-PMON netlist and cell checks
====================================

The sign-off command does not shift the scan chains, reset the netlist from
an unknown state, count the SLVT cells or measure the starting utilization.
The project covers these with three checks of its own, run on the layout's
netlist and DEF. Each check prints its figure and exits non-zero on a miss.
Each also has a twin target that damages a copy of the input, and that
target passes only when the check fails on the copy.

.. list-table::
   :header-rows: 1

   * - Target
     - Figure
     - Limit
     - Input (make variable)
   * - ``check-scan``
     - wrong bits at ``scan_out`` and wrong flops, per chain
     - none on any of the 16 chains
     - placed netlist (``SCAN_NETLIST``) and chain record (``SCAN_CHAINS``)
   * - ``check-reset``
     - unknown bits on the outputs after reset, control and data apart
     - none, with the clock gates idle and with them held open
     - placed netlist (``RESET_NETLIST``)
   * - ``check-cells``
     - SLVT share of the standard cells
     - at most 32%
     - placed DEF (``CELLS_PLACED_DEF``)
   * - ``check-cells``
     - starting utilization
     - 46%, within 0.5 points
     - floorplan DEF (``CELLS_FLOORPLAN_DEF``)

The inputs default to the placed design in ``build/pnr``. To check the
routed design, give its netlist and DEF on make's command line, for example
``make check-scan SCAN_NETLIST=PATH``. Outputs and logs go to
``build/checks``. The scan shift takes about a minute and a half with two
threads, the two reset runs about four, and the cell checks a few seconds.

Netlist simulation
------------------

Both simulations run the netlist in four states, without timing, on the
kit's cell models. Those models carry the RVT names only, so the checks
generate a wrapper for every cell type that the netlist uses, in any
threshold voltage, around a renamed copy of the kit's model in
``build/checks``. The SRAMs use the models in ``tb/models``.

Each wrapper delays the output of a flop by 20 ps. The clocks are ideal, so a
flop behind a clock gate or deeper in the tree sees its edge a few
zero-delay steps after its neighbour does. Without the delay it could take
its neighbour's new value in the same edge.

Scan shift
----------

The bench holds ``scan_en`` high and both resets low, and runs ``clk_core``
and ``pclk`` in phase at 10 ns. The clock gates take ``scan_en`` as their
test enable, so the gated flops shift too. Every chain gets a random pattern
of its own, 96 bits longer than the longest chain, and all 16 chains shift
at once.

The chain record written by the stitch step gives, for each chain, its
clock, its flops in order and, in its last row, the chain length L and
whether ``scan_out`` inverts. After L shifts ``scan_out`` shows the first
bit of ``scan_in``, inverted where that row says so. The bench compares
``scan_out`` with the pattern on every shift from then on. After the last
shift it also reads every flop and compares it with the bit that its row of
the record gives it. Because the patterns differ, a chain that has taken
over another chain's tail fails even when its length is right.

``check-scan-fails`` swaps the ``SI`` connections of the flops at position
300 of chains 2 and 5 in a copy of the netlist (``SCAN_BREAK``). Both chains
keep their lengths and their inversion. The target passes when exactly
these two chains fail and the other 14 pass.

Reset
-----

Every flop and every SRAM word starts unknown. ``clk_core`` runs at 909 ps
and ``pclk`` at 10 ns, a third of a period later. Both resets are held low
for 16 ``pclk`` cycles (about 180 ``clk_core`` cycles) and released on a falling
edge of their own clock. The bench runs the speed grade ``pmon_fast`` at
the same 909 ps: the simulation has no timing, so only the ratio of the
clocks could matter, and the reset sequence spans far more than a period
of either. The bench then runs 300 ``pclk`` cycles with every
input idle and ``scan_en`` low. For the next 100 ``pclk`` cycles it samples
the outputs on each rising edge of their own clock.

.. list-table::
   :header-rows: 1

   * - Group
     - Outputs
   * - control
     - ``sum_valid``, ``pready``, ``pslverr``, ``irq``
   * - data
     - ``sum_data``, ``prdata``

The check runs twice. In the idle run the gates follow their own enables.
They open while reset is asserted and the block leaves reset disabled, so
every gate must be shut again at the end. In the open run every gate enable
is forced high from the start, so all gated logic is clocked on every
cycle. Either run fails on any unknown bit in either group, or on an unknown
gate enable.

``check-reset-fails`` feeds the flop of ``u_apb.pready`` its own output on
``D`` in a copy of the netlist (``RESET_CUT``). The resets reach every flop
through its ``D`` logic alone, so the flop never leaves its unknown start
value. The target passes when the idle run fails on unknown control bits.

Cell checks
-----------

The SLVT share is taken over the standard cells of the placed DEF, that is
every instance whose LEF class is ``CORE``, including tie cells, scan flops
and buffers. Tap cells (``CORE WELLTAP``), fill and decap cells
(``CORE SPACER``) and the SRAMs are left out. A cell counts as SLVT when its
master ends in ``_SL``. Note that the clock tree is built from SLVT buffers,
so the share rises after the tree is built.

The starting utilization is the cell and macro area of the floorplan DEF
over its core area. The core is the outline of the rows. Every cell counts
at its LEF size, except that a plain flop counts at the size of its scan
flop, because the flops are swapped after the floorplan. This is the cell
area with scan flops of the synthesis figures.

The core keeps the 540 rows frozen with the RTL, and its width is whole
sites at 2:1. The outline was sized from the first netlist, which gave
45.95%, and the SRAM clock gates' netlist reads 46.01% on it, within the
tolerance of 0.5 points. Counting the flops at
their plain size would move it by about 1.8 points, which the tolerance
catches.

``check-cells-fails`` checks two damaged copies, and each must fail on its
own figure. The first is the placed DEF with every RVT master renamed to
its SLVT twin. The second is the floorplan DEF without the rows in the top
tenth of the core.

What is not checked
-------------------

The simulations are functional. They check neither timing nor the capture
cycle of a scan test, and the reset run covers idle inputs only.
