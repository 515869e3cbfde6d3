Manitou-PMON integration notes
==============================

``pmon`` is a flat hard block that the chip places once per optical carrier,
twice in all. It abuts the equalizer on its west edge, sends its summary
east to the aggregator and is programmed over APB3 from the north. This note
gives what you need to place, clock, connect and time it. The ports and
registers themselves are specified in *Manitou-PMON interface*.

Unless another run is named, the figures below come from ``make views`` and
the sign-off runs of release 1.6 on a clean checkout (R24, and R25 for
``pmon_fast``).

Outline and layers
------------------

The die is 295.92 x 147.96 um, a 2:1 rectangle with its long edges north
and south. The outline was fixed at RTL freeze. Signal pins are on M4 on
the west and east edges and on M5 on the north and south edges. Signals
route on M2 to M7. The power grid has straps on M5, M8 and M9 over the
whole block, joined by via stacks whose landings are its only shapes on M6
and M7. The LEF abstract carries the block's own shapes on M1 to M9 as
obstructions, and you should route no chip signals across the block.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span (um from the south-west corner)
   * - west
     - M4
     - ``train_data[95:0]``, ``train_bin[8:0]``, ``train_sof``,
       ``train_valid``, ``train_eof``
     - y 44.2 to 84.8
   * - east
     - M4
     - ``sum_valid``, ``sum_data[63:0]``
     - y 97.6 to 103.8
   * - north
     - M5
     - ``pclk``, ``presetn``, ``psel``, ``penable``, ``pwrite``,
       ``paddr[11:0]``, ``pwdata[31:0]``, ``prdata[31:0]``, ``pready``,
       ``pslverr``, ``irq``
     - x 232.5 to 292.7
   * - south
     - M5
     - ``clk_core`` (x 128.6), ``rst_core_n`` (x 131.7), ``scan_en``
       (x 63.4), ``scan_in[15:0]``, ``scan_out[15:0]``
     - x 3.2 to 292.3
   * - whole block
     - M9
     - ``VDD`` (21 straps) and ``VSS`` (22 straps), 1.6 um wide, 13.5 um
       pitch, running north to south
     - full height

The exact pin shapes are in the LEF view, which you should use rather than
this table.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Tree inside the block
   * - ``clk_core``
     - 909 ps (1.1 GHz), 833 ps (1.2 GHz) on the speed grade ``pmon_fast``,
       10 ns in scan shift
     - root at the south pin, insertion delay at most 350 ps at SS, skew at
       most 80 ps
   * - ``pclk``
     - 10 ns (100 MHz)
     - small tree in the north-east, next to the APB pins

``pclk`` is asynchronous to ``clk_core``, and each crossing inside the
block passes a synchronizer. You must treat the two clocks as asynchronous
at chip level too.

The port budgets below count from the mean arrival of the port's clock at
the block's registers, not from the clock pin. The equalizer's and the
aggregator's trees must therefore reach their port registers with the
block's mean arrival. Any difference between the trees at chip level comes
straight out of the port budgets.

The mean arrival was measured with an ideal edge at the clock pin, one
corner per session, with the block's derates averaged out:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk_core`` mean arrival at the registers
     - 242.5 ps
     - 186.0 ps
     - 156.6 ps
   * - ``pclk`` mean arrival at the registers
     - 36.7 ps
     - 28.9 ps
     - 24.8 ps

These and the figures below are those of the released levels;
``pmon_fast``'s are in the section "The 1.2 GHz speed grade".

The Liberty views give the same tree as ``min_clock_tree_path`` and
``max_clock_tree_path`` of each clock pin, as a function of the slew at the
pin. At a 20 ps rising slew they read:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS (min, max)
     - TT (min, max)
     - FF (min, max)
   * - ``clk_core``
     - 195.0, 271.0 ps
     - 152.0, 212.4 ps
     - 128.3, 182.4 ps
   * - ``pclk``
     - 39.4, 43.0 ps
     - 31.4, 34.2 ps
     - 26.9, 29.2 ps

The spread of ``clk_core`` includes the 16 SRAM clock pins. Since release
1.3 each SRAM clock pin sits behind its own clock gate and a clock buffer,
and the tree clocks the macros 36 to 54 ps ahead of the mean to help hold at
their inputs. The project's own clock tree check (``make
check-clock-tree``), which drives ``clk_core`` from a BUFx4 and times the
tree at SS without derates, reads an insertion delay of 291.7 ps, a mean of 271.8 ps and a
skew of 76.3 ps over all 10,526 sinks, the gated macro pins
included (release 1.6). You should balance the chip's trees to the Liberty view
at the slew that your tree delivers, because that is what the view is timed
against.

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
Release needs no timing relation to either clock. The path from each reset
pin to its first synchronizer stage is bounded to 5 ns plus one core period
(5.909 ns in ``func``).

Ports
-----

Every input is timed as driven by a BUFx4_ASAP7_75t_L, and every port has a
buffer of its own inside the block.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block (func)
     - Load
   * - ``train_*``
     - ``clk_core``
     - input delay 364 ps, minimum 0 ps
     -
   * - ``sum_*``
     - ``clk_core``
     - output delay 500 ps, minimum 0 ps
     - 15 fF
   * - ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``
     - ``pclk``
     - input delay 5 ns, minimum 0 ns
     -
   * - ``prdata``, ``pready``, ``pslverr``, ``irq``
     - ``pclk``
     - output delay 5 ns, minimum 0 ns
     - 10 fF
   * - ``rst_core_n``, ``scan_en``, ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk_core``
     - 5 ns, minimum 0 ns
     - 10 fF on outputs
   * - ``presetn``, ``scan_in[15]``, ``scan_out[15]``
     - ``pclk``
     - 5 ns, minimum 0 ns
     - 10 fF on outputs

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

Every timing exception carries a written reason in the constraints. The
crossings between the clocks are bounded to one core period with no hold
check, the reset inputs are bounded to their first synchronizer stage, and
in ``func`` the setup paths from ``scan_in`` and to ``scan_out`` are false,
since the tester uses them only while shifting.

Scan
----

The block has 16 chains. Chains 0 to 14 shift on ``clk_core`` and chain 15
on ``pclk``, at 100 MHz. ``scan_en`` must be held low in functional
operation. It also drives the test enable of the clock gates, which lets
gated flops shift.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops in ``pmon``
     - ``pmon_eco2``
     - ``pmon_eco3``
     - ``pmon_fast``
     - ``scan_in`` and ``scan_out`` pins
   * - 0, 1
     - ``clk_core``
     - 701 each
     - 701 each
     - 701 each
     - 701 each
     - south-west
   * - 2 to 4
     - ``clk_core``
     - 700 each
     - 700 each
     - 700 each
     - 701 each
     - south-west
   * - 5 to 7
     - ``clk_core``
     - 700 each
     - 700 each
     - 700 each
     - 700 each
     - south-west
   * - 8 to 11
     - ``clk_core``
     - 700 each
     - 700 each
     - 700 each
     - 700 each
     - south-east
   * - 12, 13
     - ``clk_core``
     - 700 each
     - 701 each
     - 701 each
     - 700 each
     - south-east
   * - 14
     - ``clk_core``
     - 700
     - 700
     - 701
     - 700
     - south-east
   * - 15
     - ``pclk``
     - 72
     - 72
     - 72
     - 72
     - south-east

The counts are those of each revision's chain list (``8_cts.chains`` of the
base and of ``pmon_fast``, ``final.chains`` of each ECO level), which the
scan shift simulation follows. ``pmon_fast`` is a new netlist, so its
chains hold other flops in another order than any released level's.

Chains 12 to 14 pass the register file and the fit. The scan flop has only
an inverted output, so every flop inverts the pattern. In ``pmon_eco3``
position 321 of chain 14 is a spare plain flop behind a
scan mux built from spare gates. It also holds its data inverted at ``QN``,
so the chain list's parity rule is unchanged.
The tester must take each chain's order and parity from the chain list of
the revision that it tests, and never from the other revision.

Power
-----

The block draws 38.0 mW on the workload run at 909 ps and TT (release 1.6,
38.01 to 38.02 mW on every level at 909 ps), against 84.4 mW in release 1.2. Since release 1.3 each SRAM's
clock is gated inside the block, so a macro's clock pin switches only in
the cycles where it is enabled (about 2% of them on the workload). The
figure rests on the SRAMs' abstract Liberty, which charges a fixed energy
on every clock edge, and on a fixed 1.2 mW a macro. It is an estimate: a
real macro's draw while disabled is not known. Nothing changed at the ports.

``VDD`` and ``VSS`` are the M9 straps in the table above. Static IR drop
inside the block is held to 3% of each rail at TT, from the M9 pins to the
cells, with each SRAM counted at 1.2 mW. In release 1.6 the clean-checkout
``make signoff`` run of R24 read 0.66% (4.65 mV) on VDD and 0.99% (6.94 mV)
on VSS on the workload's activity, both at clock buffers in the core, on
the base and within 0.01 points on each ECO level; release 1.2 read 1.47% and 1.27% at a results
SRAM's supply pins (R18). That figure is an estimate, because the
SRAM views are typical only. The drop of
the chip grid up to the M9 pins adds to the block's share, so the chip's
budget must leave room for both.

Hand-off views
--------------

The views cover the base ``pmon``, the ECO revision ``pmon_eco2``, which
carries ECO 1 and ECO 2 and whose base layers are taken as taped out, and
its metal-only revision ``pmon_eco3``, which adds ECO 3, and the speed
grade ``pmon_fast``, timed at 833 ps. ``make views`` builds all four, and
``make views LEVEL=pmon`` builds one. Each lands in
``build/views/LEVEL/``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``pmon.gds``
     - the final GDS, with the cell layouts merged in (the SRAMs are empty
       cells, as in the PDK)
   * - ``pmon.lef``
     - abstract with outline, pins and obstructions
   * - ``pmon_ss.lib``, ``pmon_tt.lib``, ``pmon_ff.lib``
     - timing model of the ports in ``func``, one corner each
   * - ``pmon.v``
     - Verilog after routing, scan included, without taps and fillers
   * - ``pmon_ss.spef``, ``pmon_tt.spef``, ``pmon_ff.spef``
     - extracted parasitics of every routed net
   * - ``pmon_func.sdc``, ``pmon_shift.sdc``
     - the block's constraints of each mode, written out as read

Each timing model is written in a session that loads only its own corner.
With a second corner loaded, the fast model would take the slow corner's
clock-to-output and hide hold misses at chip level. The models are written
from the constraints without the input drivers, because the model would
otherwise count the BUFx4 into every arc. They carry the block's own 5%
derates (10% on the SRAMs), so you should not derate the block's arcs
again. Exceptions with ``-to`` or ``-through`` are left out of the models,
so the ``scan_out`` arcs are timed in ``func`` too. Apply the false paths of
``pmon_func.sdc`` to them at chip level.

The PDK has one set of extraction rules, so the three SPEF files are the
same extraction, and the slow corner's maximum RC and the fast corner's
minimum RC are not told apart. The router's extraction reads a total of
82.9 pF, against 76.2 pF in the sign-off's own extraction of the same
layout. The median net is 9% higher, and the largest nets agree within 5%,
so timing from these files is slightly pessimistic.

The SDC files name the register clock pin nearest the mean arrival as the
reference of each port delay (chosen at SS). You can use them with
``pmon.v`` and the SPEF for flat timing. With the abstract, use the port
delays and exceptions alone.

``make views`` ends by checking that the LEF, each Liberty corner and the
netlist agree on every pin, bus bit and direction, and that the LEF and
Liberty agree on the supply pins. ``make check-views-fails`` runs the same
check on a LEF without ``irq`` and on a slow model with ``sum_valid`` turned
into an input, and passes only if both fail for that reason.

The SRAM macros have only a typical timing view. Timing through a macro in
every view is therefore an estimate.

The ECO revision
----------------

``pmon_eco2`` is built by a script on the routed base. Its outline, pins,
macros, grid and clock tree are those of ``pmon``, so it drops into the
same place on the chip, and the same LEF pins, budgets and clock balance
apply. What differs:

.. list-table::
   :header-rows: 1

   * - Item
     - ``pmon``
     - ``pmon_eco2``
   * - fit
     - a window has no result only when no bin pair has weight
     - a bin pair whose two bins differ in block exponent by more than two
       gets no weight (the filter-edge notch), and a window with fewer than
       two weighted pairs has no result
   * - ``STATUS`` bit 3
     - reserved, reads 0
     - ``SATURATION``, sticky, cleared by writing 1
   * - flops
     - as listed under Scan
     - two more, ``u_regs.events[5]`` and ``u_regs.status_saturation``,
       stitched into the chains that pass the register file
   * - views
     - ``build/views/pmon/``
     - ``build/views/pmon_eco2/``

Because the chains that take the new flops are longer, the tester's patterns for ``pmon`` do not
fit ``pmon_eco2``. The netlist, GDS, SPEF and timing models differ too, so
you must never mix the views of the two revisions.

The views of ``pmon_eco2`` pass the same pin check as the base's. The
``PIN`` sections of the two LEF files were compared with ``diff`` and are
equal, so only the obstructions differ (R12, and again on the views of
R15, R18, R21 and R24). The mean clock arrival at the registers, which the
port delays refer to, is the same to 0.1 ps (views of the clean-checkout
``make signoff`` of R24, release 1.6):

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - ``pmon``
     - ``pmon_eco2``
   * - ``clk_core``, SS / TT / FF
     - 242.5 / 186.0 / 156.6 ps
     - 242.6 / 186.1 / 156.6 ps
   * - ``pclk``, SS / TT / FF
     - 36.7 / 28.9 / 24.8 ps
     - 36.7 / 28.9 / 24.8 ps

The five worst setup paths at SS and hold paths at FF in ``func``, for
``pmon`` and ``pmon_eco2`` of release 1.3's layouts, each with its start and
end point, slack and launch and capture clock latency, are in run record
R21 (section "Worst paths"), taken by ``scripts/worst_paths.py``; they were
not taken again for release 1.6.

The metal-only revision
-----------------------

``pmon_eco3`` is ``pmon_eco2`` with ECO 3 made in the wires and vias of M1
to M7 alone, from the spare cells that the placement put beside the
register file and the fit. Every cell, filler and tap, the macros, the grid,
the pins and the clock tree are those of ``pmon_eco2``, and the placement
equals the committed fingerprint of the taped-out layout. What differs:

.. list-table::
   :header-rows: 1

   * - Item
     - ``pmon_eco2``
     - ``pmon_eco3``
   * - ``INT_ENABLE`` bit 4
     - reserved, reads 0
     - ``SATURATION``, lets the saturation flag raise ``irq``
   * - ``INT_STATUS`` bit 4
     - reserved, reads 0
     - reads ``STATUS.SATURATION``, writes ignored
   * - flops
     - as listed under Scan
     - one spare flop more in use, ``spare_regs_DFF_0``, at a position of
       chain 12
   * - views
     - ``build/views/pmon_eco2/``
     - ``build/views/pmon_eco3/``

``make views`` checks that the ``PIN`` sections of the two LEF files are
equal (``check-views-same-pins-pmon_eco3``). The tester's patterns of ``pmon_eco2``
do not fit ``pmon_eco3``, since chain 12 is one flop longer, and the
netlist, GDS, SPEF and timing models differ, so you must never mix the
views of the two revisions.

The 1.2 GHz speed grade
-----------------------

``pmon_fast`` is the monitor for the DSP's 1.2 GHz bin: the function of
``pmon_eco3`` (the base with ECO 1, ECO 2 and ECO 3) built from RTL as a new
full-layer tape-out, with ``clk_core`` at 833 ps. It drops into the same
slot: the outline, the 294 pins (name, layer, shape and order), the layers,
the power grid and the clock and reset entry points are those of
``pmon_eco2``, and ``make views`` checks that its LEF ``PIN`` sections equal
``pmon_eco2``'s (``check-views-same-pins-pmon_fast``). Its views land in
``build/views/pmon_fast/``, with the Liberty models timed at 833 ps. What
changes for the chip:

.. list-table::
   :header-rows: 1

   * - Item
     - ``pmon_eco3``
     - ``pmon_fast``
   * - ``clk_core`` in ``func``
     - 909 ps
     - 833 ps; ``pclk`` and scan shift stay at 10 ns
   * - port budgets
     - 364 ps on ``train_``, 500 ps on ``sum_``, 5 ns on APB
     - the same picosecond budgets, from the mean arrival
   * - crossing bound
     - 909 ps
     - 833 ps
   * - ``clk_core`` mean arrival at the registers (views), SS, TT, FF
     - 242.6, 186.1, 156.6 ps
     - 234.0, 180.6, 152.7 ps
   * - ``clk_core`` tree in the Liberty views at a 20 ps slew, min and max
     - SS 195.0, 271.1; TT 152.0, 212.4; FF 128.3, 182.5 ps
     - SS 189.9, 255.3; TT 147.9, 199.5; FF 124.8, 170.5 ps
   * - ``pclk`` mean arrival, SS, TT, FF
     - 36.7, 28.9, 24.8 ps
     - 36.7, 28.9, 24.7 ps
   * - power on the workload at TT
     - 38.0 mW at 909 ps
     - 39.5 mW at 833 ps (R25), within the 44 mW goal; an estimate, as
       every power figure of the block
   * - scan
     - 16 chains as listed under Scan, ``spare_regs_DFF_0`` in chain 14
     - 16 chains of a new netlist (lengths under Scan); the spare flops are
       spares again, in no chain
   * - netlist, GDS, SPEF, timing models
     - ``build/views/pmon_eco3/``
     - ``build/views/pmon_fast/``; a new layout, so never mix them with
       another level's

The function, registers and record are those of ``pmon_eco3``, so firmware
written for it runs unchanged. The chip's trees for the equalizer and the
aggregator must reach their port registers with the new mean arrival, and
the tester needs the speed grade's own chain list. ``pmon_fast`` carries
ECO 1, which still waits for the line-system customer's approval; a build
without it (``pmon_fast_no_eco1``) is built on the same settings and
was laid out through routing with the repaired RTL, but not signed off
(R25).

What you must provide
---------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Requirement
   * - ``clk_core``
     - at the south pin, running whenever the block is reset or used, with
       the equalizer's and aggregator's port registers balanced to the
       block's mean arrival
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
       tester with the chain list of the revision in use
   * - supply
     - ``VDD`` and ``VSS`` on the M9 straps, with the chip's share of IR
       drop kept outside the block's 3%
