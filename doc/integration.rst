Manitou-PMON integration notes
==============================

``pmon`` is a flat hard block that the chip places once per optical carrier,
twice in all. It abuts the equalizer on its west edge, sends its summary
east to the aggregator and is programmed over APB3 from the north. This note
gives what you need to place, clock, connect and time it. The ports and
registers themselves are specified in *Manitou-PMON interface*.

Outline and layers
------------------

The core is a 2:1 rectangle with its long edges north and south, about
276 x 138 um. The exact outline is set from the first synthesis, kept in the
runs table and fixed at RTL freeze. Pins sit on the edges given in
*Manitou-PMON specification*, section Floorplan, on M4 (horizontal) and M5
(vertical). Signals route on M1 to M7 and the power grid uses M8 and M9 over
the whole block. You should therefore route no chip wires across it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Tree inside the block
   * - ``clk_core``
     - 909 ps (1.1 GHz), 10 ns in scan shift
     - insertion delay at most 350 ps at SS (300 ps planned), skew at most
       80 ps, root at the south pin
   * - ``pclk``
     - 10 ns (100 MHz)
     - small tree in the north-east, insertion delay set from the first
       layout and kept in the runs table

``pclk`` is asynchronous to ``clk_core``, and each crossing inside the
block passes a synchronizer. You must treat the two clocks as asynchronous
at chip level too.

The port delays below count from the mean arrival of the port's clock at the
block's registers, not from the clock pin. The equalizer's and the
aggregator's trees must therefore arrive at their port registers with the
same insertion delay as this block's. Any difference between the trees at
chip level comes straight out of the port budgets.

Resets
------

Both resets are asynchronous and active low. Each enters its own domain
through a two-stage synchronizer and then acts synchronously, so its clock
must run while it is applied.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum width
   * - ``rst_core_n``
     - ``clk_core``
     - 4 cycles of ``clk_core`` (3.6 ns)
   * - ``presetn``
     - ``pclk``
     - 4 cycles of ``pclk`` (40 ns)

Either reset can be applied alone, with the outcome given in
*Manitou-PMON interface*, section Resets. After a core reset the block
refuses core register accesses until the ``pclk`` side has acknowledged the
reset, so ``pclk`` must run for the core to become accessible again.
Release needs no timing relation to either clock.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block (func)
     - Load or driver
   * - ``train_*``
     - ``clk_core``
     - input delay 364 ps, minimum 0 ps
     - driven by BUFx4
   * - ``sum_*``
     - ``clk_core``
     - output delay 500 ps, minimum 0 ps
     - 15 fF
   * - ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``
     - ``pclk``
     - input delay 5 ns
     - driven by BUFx4
   * - ``prdata``, ``pready``, ``pslverr``, ``irq``
     - ``pclk``
     - output delay 5 ns
     - 10 fF
   * - ``rst_core_n``, ``presetn``, ``scan_*``
     - own domain
     - 5 ns
     - BUFx4 in, 10 fF out

The equalizer must deliver ``train_`` within 364 ps of its clock edge, and
the aggregator must capture ``sum_`` with 500 ps of the cycle left for the
wire to it. Each instance needs its own ``psel``. ``irq`` is a level on
``pclk``, so an interrupt controller on another clock must synchronize it.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk_core``
     - ``pclk``
     - ``scan_en``
     - Port delays
   * - ``func``
     - 909 ps
     - 10 ns
     - 0
     - as above
   * - ``shift``
     - 10 ns
     - 10 ns
     - 1
     - 5 ns on every port

The SDC view takes the mode from ``PMON_MODE``. Its timing exceptions each
carry a written reason. The crossings between the clocks are bounded to one
core period with no hold check, the reset inputs are bounded to their first
synchronizer stage, and ``scan_out`` is timed in shift mode only.

Scan
----

The scan ports are on the south edge: ``scan_en`` and chains 0 to 7 at the
west end, chains 8 to 15 at the east end. Chains 0 to 14 shift on
``clk_core`` and chain 15 on ``pclk``, at 100 MHz. ``scan_en`` must be held
low in functional operation. It also drives the test enable of the clock
gates, which lets gated flops shift. The scan flop has only an inverted
output. A chain therefore inverts at some cells, and the tester must take
each chain's order and parity from the hand-off netlist. The chain lengths are set when the
chains are stitched and kept in the runs table.

Power
-----

``VDD`` and ``VSS`` pins are on M9. Static IR drop inside the block is held
to 3% of each rail at TT, from the M9 pins to the cells, with each SRAM
counted at 1.2 mW. The drop of the chip grid up to those pins adds to it,
so the chip's budget must leave room for both shares. The block's power at
the workload's activity is set from the first layout and kept in the runs
table.

Hand-off views
--------------

Two revisions ship: the base ``pmon`` and the ECO revision ``pmon_eco2``,
which carries ECO 1 and ECO 2. Both keep the outline, pins, macros, grid and
clock tree, so the ECO revision drops into the same place on the chip. The
Makefile builds these views for each:

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - layout, merged with the cell and macro layouts
   * - LEF
     - outline, pins and obstructions
   * - Liberty
     - timing model of the ports
   * - netlist
     - Verilog after routing, scan included
   * - SPEF
     - extracted parasitics
   * - SDC
     - constraints of both modes

The SRAM macros have only a typical timing view. Timing through a macro in
these views is therefore an estimate.

What you must provide
---------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Requirement
   * - ``clk_core``
     - at the south pin, running whenever the block is reset or used, with
       the equalizer's and aggregator's trees matched to this block's
       insertion delay
   * - ``pclk``
     - at the north edge, free-running
   * - resets
     - the minimum widths above
   * - ``train_``
     - from the abutting equalizer within the input budget
   * - ``sum_``
     - to the aggregator within the output budget and load
   * - APB3
     - one ``psel`` per instance, within the 5 ns budget
   * - ``scan_``
     - ``scan_en`` low in functional operation, chains connected to the
       tester
   * - supply
     - ``VDD`` and ``VSS`` on the M9 pins, with the chip's share of IR drop
       kept outside the block's 3%
