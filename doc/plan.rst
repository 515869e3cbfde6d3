Manitou-PMON specification
==========================

Manitou-PMON is the polarization monitor of a coherent DSP. The chip places
one instance per optical carrier. The block takes the equalizer's per-bin
Jones estimates from its training stage, sums them over a window of frames,
and solves each pair of adjacent bins for the differential group delay (DGD)
and each bin for the polarization-dependent loss (PDL). It then fits the DGD
across frequency and sends one 64-bit summary record per window. Firmware
reads the per-bin results and the counters over APB3.

The block is ``pmon``, implemented flat in ASAP7 at 1.1 GHz with 16 SRAM
macros and about 48,000 standard cells. What you see at the ports and
registers is specified in *Manitou-PMON interface*. The results are defined on
integers in *Manitou-PMON arithmetic*, and the ports between units are given
in *Manitou-PMON units*. Where this document differs from those three, they
take precedence.

Data flow
---------

A frame is 512 bins on consecutive cycles, one bin per cycle, and in the
system a new frame starts every 16,384 cycles. A window is
2^``WINDOW_LOG2`` frames. The units below handle a window in this order.

.. list-table::
   :header-rows: 1

   * - Instance
     - Job
   * - ``u_ingress``
     - registers each beat at the west edge, checks the frame, aligns it to
       the bank parity and counts frames and windows
   * - ``u_banks``
     - holds the two bank sets, runs the read-add-write loops beside the bank
       slices and sequences the sweep
   * - ``u_norm_a``, ``u_norm_b``
     - give each bin a block exponent (its shift) and 16-bit mantissas
   * - ``u_solver``
     - forms the 56 products of each slot on ``MULTIPLIER_COUNT`` shared
       multipliers
   * - ``u_backend``
     - turns the products into DGD and PDL with the CORDIC, square root and
       logarithm
   * - ``u_fit``
     - forms the weights, the least-squares sums, the mean and slope of the
       DGD and the mean and peak PDL
   * - ``u_results``
     - double-buffers the per-bin results for APB
   * - ``u_summary``
     - registers the record at the east edge
   * - ``u_regs``, ``u_apb``
     - hold the configuration, status, counters and snapshot, and serve APB
       on ``pclk``

Accumulation
------------

Each bin holds eight 24-bit sums (192 bits). Bin k lives at address k/2 of
the even bank or (k-1)/2 of the odd bank. A bin pair can then be read in one
cycle during the sweep. While a frame arrives, each bank sees a bin every
second cycle. It reads on one parity of the cycle and writes on the other.
The write follows its read by an odd number of cycles (3, or 5 where a
register is needed each way), which keeps the parity. The read-add-write
loops sit beside the bank slices, and the beat reaches them from the ingress
through feed-forward registers.

The ingress aligns bin 0 of each frame to a free-running toggle, delaying
the frame by zero or one cycle. Because a frame has an even number of bins,
all bins then reach their banks on the same parity for any gap between
frames. Without it, a gap of one cycle, or of three with a 5-cycle write,
would make a bank read and write in the same cycle.

One case escapes the alignment. When ``train_sof`` aborts a frame that is
being delayed, and the new first beat arrives on the aligned parity, the
held last beat of the aborted frame and the new bin 0 need the same cycle.
The ingress drops the beat just before every ``train_sof`` that cuts a frame,
delayed or not, so a cut frame loses the same beats either way. Delaying the
new frame by two cycles instead would let the delay grow without bound under
repeated aborts.

Each set keeps a fill count, one more than the highest bin written in the
current window. A beat for a bin at or above the fill count is written
without adding, and a bin at or above it reads as zero in the solver. No
clear pass is needed, and an aborted first frame never mixes with sums that
an older window left in the bank. The count is reset when the set is handed
back to the accumulator.

A 24-bit sum of 12-bit beats stays in range for up to 4,096 frames, so
saturation can occur only in windows of 8,192 frames or more. A saturating
add raises the window's saturation flag.

Ping-pong and overrun
---------------------

Sets A and B each hold 512 bins in six 256x64 macros: three for the even
bank and three for the odd bank, macro j holding bits 64j+63 to 64j of the
bin. At the end of a window, once the write pipeline has drained, the set
that was accumulating is handed to the solver and the accumulator takes the
other set. If the solver still holds that set, the accumulator has none
free. Frames that start before one is free are discarded whole and
counted, and the next record carries the overrun flag.

At the system frame period a sweep always ends before the next window, since
even the longest sweep (5,120 cycles at 6 multipliers) is shorter than
16,384 cycles. Overruns occur only with back-to-back frames.

Solver
------

The solver visits 512 slots per sweep. Slot k reads bin k from one bank and
bin k+1 from the other in the same cycle. Slot 511 has no pair and yields
PDL only. For each slot it forms M = H(k+1)·adj H(k) and Hᴴ·H of bin k. The
eigenvalues of M are t ± s, with t half its trace. s² is formed as
((M11 - M22)/2)² + M12·M21 rather than as t² - det M, because those two
terms nearly cancel when the phase difference is small. For the same reason
the half difference and the off-diagonal terms are renormalized as a group
of their own, apart from the trace, and s is shifted back to the trace's
scale before the eigenvalues are formed (*Manitou-PMON arithmetic*, section
"Solver, per slot").

.. list-table::
   :header-rows: 1

   * - Term
     - Real products
   * - M, 8 sums of four
     - 32
   * - Hᴴ·H of bin k (p, q and complex r), 4 sums of four
     - 16
   * - s² from the renormalized group, 2 sums of four
     - 8
   * - Total
     - 56

Each multiplier has a registered operand select over about twelve 16-bit
sources, a pipelined 16x16 product and an accumulator that loads, adds or
subtracts in one cycle. The partial sums of one term may sit in different
multipliers, and a combining adder after the accumulators joins them.
This lets any count close. The s² products of a slot are formed one or two
slots later, once M has been renormalized. A slot therefore takes
ceil(56 / ``MULTIPLIER_COUNT``) cycles.

.. list-table::
   :header-rows: 1

   * - ``MULTIPLIER_COUNT``
     - Cycles per slot
     - Sweep (cycles)
   * - 6
     - 10
     - 5,120
   * - 7
     - 8
     - 4,096
   * - 8
     - 7
     - 3,584
   * - 10
     - 6
     - 3,072
   * - 12
     - 5
     - 2,560

Counts of 9 and 11 shorten no slot and are not used. The slot table is
generated by a script into ``pmon_slot_pkg``. The script checks each count
from 6 to 12: each of the 14 sums gets its four products once, no
multiplier takes two products in one cycle, and no s² product is issued
before its renormalized operands exist. The sweep sequencer, the solver and
the ``PARAM`` register take the slot length from the package.

Back end
--------

Each slot needs five CORDIC operations, one square root and two logarithms.
The CORDIC is a single pipelined lane that accepts one operation per cycle,
so it keeps pace with the shortest slot of 5 cycles. It runs two iterations
per stage, plus one stage for the pre-rotation, which gives 10 cycles per
operation.

.. list-table::
   :header-rows: 1

   * - Step
     - Operation
     - Result
   * - 1
     - vectoring of s²
     - magnitude R1 and angle phi
   * - 2
     - square root of R1 with the gain correction
     - magnitude of s
   * - 3
     - rotation by phi/2
     - s
   * - 4
     - complex product l1·conj(l2), with l1,2 = t ± s
     - P
   * - 5
     - vectoring of P
     - DGD as the absolute value of its angle
   * - 6
     - vectoring of r
     - magnitude of r
   * - 7
     - vectoring of ((p - q)/2, \|r\|)
     - half the eigenvalue spread of Hᴴ·H
   * - 8
     - two base-2 logarithms and their difference
     - PDL in 1/256 dB

The DGD is taken from one vectoring of l1·conj(l2), so a small phase
difference is never formed as the difference of two large angles. Its
absolute value is used because the sign flips with the common phase of the
two bins, which would let a constant DGD average near zero.

A bin without power (zero sums) gives PDL 0 and is left out of the mean and
peak PDL. Where the smaller eigenvalue is zero, PDL is 65535. Each step has
a defined output for a zero input. A dark carrier therefore gives a record
with the no-result flag and no undefined field.

Fit
---

The fit takes the back end's stream in bin order. Each pair gets a weight
from the Hᴴ·H trace of bin k and the shifts of both bins, taken relative to
the shift of a full-scale bin at the window's length, so that weights keep
their resolution from one frame to 2^15 frames. The shifts travel
with the pair to the weight logic, where ECO 1 will act. The fit keeps
S0, S1, S2, Sy and Sxy over the centred index x = 2k - 511 at full width,
with its own multiplier (26 by 17 bits) forming four products per slot. It
also counts the bins with power and sums and tracks the maximum of their
PDL.

.. list-table::
   :header-rows: 1

   * - Sum
     - Width (bits)
   * - S0 = sum w
     - 24, unsigned
   * - S1 = sum w·x
     - 33, signed
   * - S2 = sum w·x²
     - 41, unsigned
   * - Sy = sum w·y
     - 39, unsigned
   * - Sxy = sum w·x·y
     - 48, signed

After the last pair the same multiplier forms the closing products S0·S2,
S1², S0·Sxy and S1·Sy in 16 passes, which give the slope's denominator
(up to 65 bits) and numerator (up to 72 bits). Rounding the sums before
these products would lose the slope to cancellation. One radix-2 divider
then gives the mean DGD, the slope (clamped to 16 bits) and the mean PDL,
at one quotient bit per cycle. When S0 is zero, the record carries the
no-result flag with mean DGD and slope zero.

Latency
-------

From the last beat of a window to ``sum_valid`` the block must take at most
the sweep plus 200 cycles, provided the solver is free when the window ends.
The budget below counts cycles of ``clk_core``, with L the cycles per slot.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - port register, alignment, feed-forward, last write and hand-over
     - 11
   * - slots 0 to 510 and the read of slot 511
     - 511 L
   * - read and normalize
     - 6
   * - solver pipeline, with the s² products two slots later
     - 3 L + 6
   * - CORDIC vectoring of s²
     - 10
   * - waits for a CORDIC issue cycle, three operations
     - 4
   * - square root and gain
     - 8
   * - rotation
     - 10
   * - complex product
     - 3
   * - vectoring of P and rounding
     - 11
   * - fit of the last pair
     - 6
   * - closing products
     - 20
   * - three divisions
     - 54
   * - record
     - 3
   * - Total
     - 514 L + 152

The total exceeds the sweep (512 L) by 2 L + 152 cycles: 162 at 12
multipliers, 166 at 8 and 172 at 6. That leaves at least 28 cycles of
margin. A further 20 cycles can be won if needed, because the mean DGD and
mean PDL divisions can run while the closing products are formed. The PDL
chain of the last bin (about 30 cycles) ends before the DGD chain.

Registers
---------

The register map, its reset values and the outcome of colliding requests
are in *Manitou-PMON interface*. ``pmon_apb`` on ``pclk`` passes each access
to a core register to ``pmon_regs`` on ``clk_core`` over a four-phase
request and acknowledge handshake. Address, write data and direction are
held stable while the request is up, and read data is held stable while the
acknowledge is up. Only the request and acknowledge pass synchronizers.
``CORE_RESET`` lives on the APB side and answers at once.

A write to ``SNAPSHOT`` copies the latest record and the counters into
holding registers in one cycle. The snapshot reads then return one
consistent set, even when a record arrives between them.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Kit macro
     - Count
     - Size (um)
     - Wrapper
   * - accumulator banks, sets A and B, even and odd
     - ``fakeram_256x64``
     - 12
     - 16.72 x 42.0
     - ``pmon_sram_256x64``
   * - results, two buffers of bins 0 to 255 and 256 to 511
     - ``fakeram7_256x32``
     - 4
     - 8.36 x 42.0
     - ``pmon_sram_256x32``

The macro area is 9,831 um². The macros' Liberty is a single typical view,
so their timing carries a 10% derate each way. Figures that depend on it
are estimates. Their pins are all on one vertical edge on M4, and their
obstructions cover M1 to M4 only, so signal and power wires can cross them
on M5 and above. Each input needs about 50 ps of hold at all corners.

Clocks and resets
-----------------

``clk_core`` has one tree with an insertion delay of at most 350 ps at SS
(300 ps planned) and a skew of at most 80 ps over all sinks, macro clock
pins included. The root buffer sits at the south pin in the channel of the
B1 pair and drives a trunk up the channel to the middle of the band, with
branches along the band and up and down the macro pin channels. The trunk
and branches route on M5 to M7 at double spacing (the kit's width table
allows no width between the minimum and five times it). Each SRAM clock
pin sits behind its own clock gate and a clock buffer (see Power). The two
gates of a channel share one branch buffer, and the eight branches hang on a
root buffer of their own beside the band buffer, so that their long arms do
not slow the band. Each branch is tuned by delay buffers to reach its macros
about 45 ps ahead of the mean register arrival at SS. The write data
registers sit on early leaves, and the macros need 50 ps of hold, so a
smaller lead left them clocked after the registers that feed them at FF and
cost 599 hold buffers (R20). The lead costs nothing on the reads, which had
over 550 ps of setup slack. Insertion delay and
skew count every sink, the gated macro pins included.
``pclk`` has a small tree in the north-east.

Four ``pmon_clock_gate`` instances gate the logic that is idle for most of a
frame period, and 16 more gate the SRAMs (see Power).

.. list-table::
   :header-rows: 1

   * - Gate
     - Opens for
   * - accumulator loops
     - a frame in progress and the drain after it
   * - solver and back end
     - a sweep and its pipeline
   * - fit
     - the back end's stream and the closing steps
   * - register file
     - an APB request, and any event that sets an interrupt, a counter or
       the saturation flag

Each gate's enable comes from a register on the ungated clock and is ORed
with the synchronized reset of its domain. Without this the gate would close
during reset and the registers behind it would keep their power-up values.
``scan_en`` drives the test enables.

Registers use a synchronous reset, because ASAP7's scan flops have no
asynchronous reset. Each signal that enters a domain passes a two-stage
``pmon_sync``.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
   * - ``rst_core_n``
     - pin
     - ``clk_core``
   * - ``presetn``
     - pin
     - ``pclk``
   * - handshake request
     - ``pclk``
     - ``clk_core``
   * - handshake acknowledge
     - ``clk_core``
     - ``pclk``
   * - core reset flag
     - ``clk_core``
     - ``pclk``
   * - core reset acknowledge
     - ``pclk``
     - ``clk_core``
   * - core interrupt
     - ``clk_core``
     - ``pclk``

Each domain can be reset alone, with the outcome given in
*Manitou-PMON interface*. A core reset leaves the APB side running, and an
APB reset leaves the core running with its configuration. The core reset sets a flag in the ``clk_core``
domain that stays set until the reset has ended and the ``pclk`` side has
acknowledged it. A reset shorter than a ``pclk`` period therefore still sets
``CORE_RESET.SEEN``, and core accesses are refused until the flag drops. The
acknowledge must belong to the current reset. A stale acknowledge left from
an earlier reset must not clear the flag, or a second short reset during the
handshake would go unseen. Such a second reset keeps the flag up and is
merged with the first (*Manitou-PMON interface*, section "Resets").

Scan
----

All flops become mux-D scan flops (SDFH). The SDFH has only an inverted
output, and a chain therefore inverts at some cells. There are 16 chains:
chains 0 to 14 on ``clk_core``, balanced within one flop, and chain 15 on
``pclk``. At the estimated 9,000 flops a ``clk_core`` chain is about 600
flops long. The flops
are swapped after the floorplan and stitched by location after global
placement. ``scan_en`` gets a buffer tree of its own, and no chain ends on
the first stage of a synchronizer. Shift runs at 100 MHz on both clocks.
In ``pmon_eco3`` one chain position is a spare flop with a scan mux built
from spare gates (see ECO 3, metal-only).

Floorplan
---------

The core is a 2:1 rectangle with its long edges north and south. Its area is
the cell area of the synthesized netlist plus the macro area, over the
starting utilization of 0.46. Each flop is counted at the area of its scan
flop, because the swap comes after the floorplan (SDFHx1 is 0.0729 um²
larger than DFFHQNx1).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - cell area, scan flops counted
     - about 7,500 um²
   * - macro area
     - 9,831 um²
   * - core area, (7,500 + 9,831) / 0.46
     - 37,676 um²
   * - 2:1 core
     - about 276 x 138 um

The cell area is set from the first synthesis and kept in the runs table,
and the outline is fixed at RTL freeze.

.. code-block:: text

                                           north: pclk, APB, irq
   +------------+-------------------------------------------+------------+
   |            | A0e:A0o   A1e:A1o   A2e:A2o   R0l:R0h     |            |
   |            +-------------------------------------------+            |
   | train_ ->  |                                           |  -> sum_   |
   | ingress,   |  normalizers, solver, read-add-write      | back end,  |
   | accumulator|  loops beside the bank slices             | fit,       |
   | control    |                                           | summary,   |
   |            +-------------------------------------------+ registers, |
   |            | B0e:B0o   B1e:B1o   B2e:B2o   R1l:R1h     | APB        |
   +------------+-------------------------------------------+------------+
     south: scan_      clk_core, rst_core_n (B1 channel)        scan_

Set A and results buffer 0 form the north row, and set B and buffer 1 the
south row. In the drawing A0e is the even bank of slice 0 of set A, R0l
holds bins 0 to 255 of buffer 0, and a colon marks a pair's shared channel.
The macros stand upright and flush with the core edge, in pairs whose pins
face the channel.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - channel, bank pair
     - 10 um
   * - channel, results pair
     - 8 um
   * - space between pairs
     - 4 um
   * - halo round each macro
     - 1 um
   * - row length, 3 x (16.72 + 10 + 16.72) + (8.36 + 8 + 8.36) + 3 x 4
     - 167.04 um
   * - west and east ends, (276 - 167) / 2
     - about 55 um each
   * - band between the rows, less halos
     - about 52 x 167 um

In the north row the left macro of a pair is placed MY and the right one R0.
The south row is the mirror image of the north row about the x axis (left
R180, right MX). In both rows the read-data pins then lie near the band and
the clock pins at the outer edge. Macros are never placed at R90 or R270.

The channel rows hold the interface registers and hold buffers, and the
channel wires run on M3, M5 and M7 to the band. The band holds only the
normalizers, the solver and the read-add-write loops, about 25,000 cells,
which starts it near 47%. Its density must stay under 55% at placement.
Even and odd macros of one slice sit side by side. Both bins of a pair thus
arrive together at the normalizers, and both sets are equally far from the
solver.

Pins are placed by script from the data flow:

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
   * - ``train_``
     - west, within the height of the band
   * - ``sum_``
     - east, within the height of the band
   * - ``pclk``, ``presetn``, APB and ``irq``
     - north, east of the macro row
   * - ``clk_core``, ``rst_core_n``
     - south, in the channel of the B1 pair
   * - ``scan_en``, chains 0 to 7
     - south, west end
   * - chains 8 to 15
     - south, east end

Horizontal pins are on M4 and vertical pins on M5. There are 292 signal
pins, of which 108 are on the west edge. The floorplan's own placement
follows the netlist's connections, so a new synthesis would move pins along
their edges. Every level therefore takes each signal pin's layer and
rectangle from the record of the released slot (release 1.4's
``pmon_eco2``, ``flow/pins.txt``) in a stage right after the floorplan, and
keeps the slot's pins through any RTL change.

Power grid
----------

Cell rails run on M1 and M2. Vertical straps on M5 (0.216 um at a 10.8 um
pitch for each net) cover the core and the macros and join the macros' M4
supply stripes. The main grid is on M8 (horizontal) and M9 (vertical), 1.6 um
wide at a 13.5 um pitch, with the block's supply pins on M9. Signals route on
M1 to M7, and no strap runs on M6 or M7: M6 and M8 both run horizontally, so
the M5 straps reach the M8 straps by via stacks where straps of the same net
cross, and M6 and M7 carry only the stacks' landings. Each stack has five
rows and three columns of cuts at a 0.078 um pitch (the V6 spacing of the
kit's deck), so its M6 and M7 landings are about 0.2 x 0.37 um, within the
0.64 um wrong-way width of M6 (M6.W.2). The grid script stops if a supply
shape on M6 or M7 is longer than 0.64 um, and the floorplan check judges the
same on the placed layout.

Static IR drop must stay within 3% of each rail at TT (21 mV of 0.7 V), with
each SRAM counted at 1.2 mW (19.2 mW for the 16). The logic's power comes
from the activity of the workload run, and the drop is set from the first
layout and kept in the runs table.

The widths and pitches come from this sum for one rail, at the block's
average current density: 84.3 mW at 0.7 V over the 42,515 um2 core is
120 mA, or 2.8 uA/um2. Resistances are the kit's extraction values at the
layers' minimum widths (M1 70, M2 46, M5 19.3, M8 8.4 ohm/um; V2 and V3 17.2,
V4 and V5 11.8, V6 and V7 8.2 ohm a cut), scaled to the strap widths. A
strap fed from both ends, loaded evenly with i per um over a length L,
drops r i L^2 / 8.

.. list-table::
   :header-rows: 1

   * - Path
     - Current
     - Resistance
     - Drop
   * - M9 straps (the block pins, the feed)
     -
     -
     - 0
   * - M8 strap, 13.5 um between M9 straps
     - 38 uA/um (a 13.5 um band)
     - 0.21 ohm/um (1.6 um wide)
     - 0.18 mV
   * - M5 to M8 stack, 15 cuts each on V5, V6 and V7
     - 411 uA (10.8 x 13.5 um)
     - 1.9 ohm
     - 0.77 mV
   * - M5 strap, 13.5 um between stacks
     - 30 uA/um (a 10.8 um band)
     - 2.1 ohm/um (0.216 um wide)
     - 1.49 mV
   * - M2 to M5 stack (6 cuts on V2, 4 on V3, one bar on V4)
     - 16 uA (10.8 x 0.54 um)
     - about 10 ohm
     - 0.16 mV
   * - M1 and M2 rails, 10.8 um between stacks
     - 1.5 uA/um (0.54 um of rows)
     - 28 ohm/um (both in parallel)
     - 0.62 mV
   * - Sum
     -
     -
     - 3.2 mV, 0.46%

Where the placement is three times as dense as the average, as over the
solver, the sum is 9.7 mV (1.4%), within the 21 mV. Doubling the M8 pitch to
27 um raises it to about 25 mV there (the M5 term goes with the square of the
length it feeds over, and the stack current doubles), so the M8 pitch stays at
13.5 um. The M8 width matters little to the drop; at 1.6 um it matches M9,
and the M8 to M9 crossings hold full via arrays. Each SRAM's 1.2 mW enters
through its M4 stripes and the M5 straps that cross them, which the sum does
not cover; sign-off's analysis gives that drop.

The first form of this grid had M5 straps of 0.12 um at 5.4 um, with single
columns of cuts and twice the landings. It met the drop (2.33% at an SRAM)
and the deck, but global routing ended with one or two tracks of overflow on
M6 at landing rows, for landings 0.52, 0.37 and 0.21 um tall (R16). Twice as
wide M5 straps at twice the pitch keep the M5 conductance and halve the
landings, and routed without overflow (R17).

Power
-----

Power is judged as sign-off computes it: on the workload run at 909 ps, at
TT, from the activity of a simulation of the final netlist. It must be at
most 42 mW on every level. Every power figure rests on the SRAMs' abstract,
typical-only Liberty and is an estimate.

Release 1.2 drew 84.4 mW (R19). Each SRAM's Liberty charges 1.345 pJ on
every edge of its clock pin, enabled or not, 2.96 mW at 1.1 GHz and 47.4 mW
for the 16. The macros' leakage adds 2.1 mW, and the limits add a fixed
1.2 mW a macro, 19.2 mW in all. The logic draws 15.7 mW: 3.4 mW in the
clock tree, 7.5 mW in registers and 4.9 mW in combinational cells. The back
end (5.2 mW) and the solver (2.1 mW) are the largest units, and both already
stop their clock outside a sweep.

The window of the workload is one frame, so every beat is a plain write.
Per 16,384 cycles the filling set's banks take 256 writes each, the solving
set's banks 511 and 512 reads (slot k reads bins k and k + 1), and the
results buffers 512 writes. Measured on the release 1.2 workload, set A's
macros are enabled in 3.1% of cycles, set B's in 1.5%, results buffer 0's in
0.5% and buffer 1's in 1.0%, 1.94% on average (R19).

Each SRAM therefore has its own ``pmon_clock_gate``, 16 in all, placed in
its macro's pin channel at the clock pin. The three macros of a bank stand
in three channels, so one gate a macro is needed, and the three of a bank
take the bank's chip enable. A results buffer's two macros split on the
bin's top address bit, so each takes its own enable. With the gates, a
macro's clock pin switches in its enabled cycles only, which leaves 0.9 mW
of the 47.4 mW, and the estimate is 37.9 mW, 4 mW inside the goal. The
saving depends on how little clock energy a real macro draws while
disabled, which the abstract Liberty cannot tell.

A macro clock pin loads 25 fF. The kit's largest clock gate gives about
80 ps of slew into it at TT, against the 60 ps that sign-off allows, so each
gate drives its macro through a clock buffer placed beside it. The gate's
setup check falls at its own clock pin, ahead of the macro's by the gate and
the buffer. Where an enable misses it, the enable is to be computed one
cycle ahead from registered state, never covered by an exception.

The SRAM gates' enables come from the access logic, some of it on the
accumulator's gated clock. This is the one exception to the rule that a
gate's enable comes from a register on the ungated clock, and it is safe
because no register sits behind these gates. They need no reset term, since
the macros hold no reset state and no reset writes them.

Timing budget
-------------

.. list-table::
   :header-rows: 1

   * - Target
     - Value
   * - ``clk_core``
     - 909 ps at SS, 0.63 V, 100 C, 5% OCV
   * - hold
     - at SS and FF
   * - ``pclk`` and scan shift
     - 10 ns, ``pclk`` asynchronous to ``clk_core``
   * - uncertainty
     - 27 ps setup, 8 ps hold
   * - SLVT cells
     - at most 32%

Of the 909 ps, the setup uncertainty and 5% OCV leave about 830 ps, and a
scan flop's clock-to-output and setup take about 100 ps of that. Each
pipeline stage therefore has about 700 ps of logic and wire. Cells are
mostly LVT, with SLVT on the critical paths and RVT where slack allows.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - ``train_`` port to its first register
     - about 470 ps, register at the west edge
   * - last register to a ``sum_`` port
     - about 330 ps, register at the east edge
   * - SRAM read to the channel register
     - 240 ps clock to output (derated), then 50 um of wire
   * - channel register to SRAM input
     - 55 ps setup (derated), hold buffers in the channel
   * - operand select
     - a 12-to-1 select and up to 100 um of wire
   * - multiplier accumulator loop
     - 40-bit add with select
   * - bank read-add-write
     - 24-bit add with saturation, beside the slice
   * - APB ports
     - about 4.9 ns of 10 ns

The port delays are in *Manitou-PMON integration notes*. Each path above
closes in one cycle.

Size
----

The specification estimates about 48,000 standard cells. The plan's
estimate by unit is below, beside the measured synthesis at
``MULTIPLIER_COUNT`` = 6 (*R01 Sizing the solver* and *R05 Placement at 6
multipliers*). The block came in at 64,489 logic cells, 34% over the
estimate, and the cause is the back end. Its CORDIC lane (40-bit
coordinates, 18 iterations, one operation a cycle) is about 13,100 cells by
itself, and the fixed-latency slot holds, the square root and the logarithms
add the rest. The locked ceiling is 96,000 cells.

.. list-table::
   :header-rows: 1

   * - Unit
     - Planned cells
     - Measured cells
   * - solver (planned at 8 multipliers, built with 6)
     - 22,000
     - about 13,200
   * - back end
     - 8,000
     - about 26,900
   * - ingress, accumulator, normalizers, fit, results, summary,
       registers, APB, crossings and the rest
     - 16,500
     - about 24,400
   * - Total
     - 46,500
     - 64,489

``MULTIPLIER_COUNT`` is chosen after the first synthesis. Each of 6, 7, 8,
10 and 12 is synthesized, and the one whose cell count comes nearest 48,000
is kept. Only these counts are candidates, because a count that shortens no
slot would add logic only to reach a size. At the estimates above, 8 is
nearest. Every measured count lies above 48,000, so the rule took 6, the
smallest (*R01 Sizing the solver*).

Verification
------------

A Python reference model implements *Manitou-PMON arithmetic* step by step
and writes the test vectors into ``tests/cases/``. Its own tests check the
tables, the fixed-point steps and the tolerances against a floating-point
solution of the same sums.

The self-checking testbench is written from *Manitou-PMON interface* alone.
It drives the ports, compares each record and the per-bin results with the
model's vectors, and checks the registers. Its runs are listed below.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``cases``
     - the model's cases, among them ``dgd_small``, ``common_phase``,
       ``bins01``, ``abort_first``, ``dark`` and ``zero_bin``
   * - ``workload``
     - windows at the system frame period. It reports the cycles per slot
       from ``PARAM`` and the latency from the last beat to ``sum_valid``,
       and fails unless the latency lies between 512 x ``SLOT_CYCLES`` and
       512 x ``SLOT_CYCLES`` + 200. It also gives the activity for power.
   * - ``malformed``
     - each kind of malformed frame, and gaps of 1 to 3 cycles between
       frames
   * - ``overrun``
     - back-to-back windows that the solver cannot keep up with
   * - ``snapshot``
     - snapshots taken while records arrive
   * - ``saturation``
     - a window long enough to saturate the sums
   * - ``reset_core``
     - a core reset alone in mid-traffic, a 5 ns core reset, and an access
       in the first cycle after the reset ends
   * - ``reset_apb``
     - an APB reset alone in mid-access, and an access in the first cycle
       after it ends
   * - ``idle_gates``
     - the clock gates closed while the block is idle, and reset reaching
       the gated registers

The runs are repeated on the netlists. Mutants are run from the first
version whose testbench passes, and surviving mutants lead to better tests.
Coverage is collected from RTL freeze on. A short four-state simulation
checks that no control output is unknown after reset, and a scan shift
simulation passes a pattern through all 16 chains. Sign-off
(``make signoff``) then runs the testbench, equivalence, clock-domain crossings,
timing in both modes at both corners, the layout checks and the IR drop.
What passes is stated in the runs table and the README.

ECO provisions
--------------

ECO 1 and ECO 2 are scripts on the routed base. The macros, grid and clock
tree stay frozen, at most 1% of instances are added or moved, and new flops
go on existing clock leaves and scan chains. ECO 3 is a script on the routed
``pmon_eco2`` that changes its metal layers alone (see ECO 3, metal-only).

Spare cells are placed after global placement in two clusters, one at the
centre of the fit's cells (``u_fit``) and one at the centre of the register
file's (``u_regs``). Each cluster holds 24 cells in RVT, the threshold
voltage that the netlist uses most, so the two hold 48.

.. list-table::
   :header-rows: 1

   * - Function
     - Cell
     - In each cluster
   * - NAND2
     - ``NAND2x1``
     - 4
   * - NOR2
     - ``NOR2x1``
     - 4
   * - INV
     - ``INVx1``
     - 4
   * - AOI21
     - ``AOI21x1``
     - 2
   * - OAI21
     - ``OAI21x1``
     - 2
   * - XOR2
     - ``XOR2x1``
     - 2
   * - AO22, as a 2:1 multiplexer
     - ``AO22x1``
     - 2
   * - flop
     - ``DFFHQNx1``
     - 4

A spare is named by its cluster, function and index (``spare_fit_NAND2_0``,
``spare_regs_DFF_3``), and its own ``TIELOx1`` tie cell and tie net carry
the same name with ``_tie`` added. Every data input is tied low and every
output is left open. The spare gates, their tie cells and tie nets are
dont_touch, so repair neither sizes nor removes them. The spare flops are
not, because the tree builder stops on a dont_touch sink. Their clock pins
are on the gated clock of their unit, so they get a leaf of the tree like
the unit's own registers.

The ECO 1 and ECO 2 scripts look for a spare gate of the needed function
near the changed cone (``spare_fit_*`` or ``spare_regs_*``). When one fits,
the script moves the spare's inputs from its tie cell to the cone, connects
its output, removes the tie cell and routes the touched nets again. A new
flop takes a spare flop in the same way, since its clock pin is already on a
leaf. Where no spare of the function is left, or the cone lies too far from
both clusters for its path to meet timing, the script adds a cell instead.

.. list-table::
   :header-rows: 1

   * - ECO
     - Change
     - Provision in the base
   * - ECO 1
     - the weight of a pair is zero when its two shifts differ by more than
       two
     - the shifts of both bins reach the weight register of ``pmon_fit``
   * - ECO 2
     - ``STATUS`` bit 3 becomes a sticky saturation flag, write one to clear
     - bit 3 is reserved, and the saturation event reaches the register
       file and opens its clock gate, so the new flop goes on an existing
       clock leaf
   * - ECO 3
     - ``INT_ENABLE`` bit 4 lets ``STATUS.SATURATION`` raise the interrupt,
       and ``INT_STATUS`` bit 4 reads the flag
     - the placed spares with their tie cells, and spare flops on leaves of
       the register file's gated clock

The ECO levels are ``pmon_eco1`` (the base with ECO 1), ``pmon_eco2`` (with
both, the shipped ECO revision) and ``pmon_eco3`` (``pmon_eco2`` with ECO 3
in its metal layers). Each has its own sign-off configuration with the same
limits.

Each level's equivalence item compares its final netlist with the level's
reference netlist, not with a free synthesis of its patched sources, which
would rebuild logic that no ECO touches in another structure. The reference
is the reference of the level that the ECO starts from (the base's
synthesis, ``pmon_eco1``'s reference for ``pmon_eco2``, or ``pmon_eco2``'s
for ``pmon_eco3``), with the full fan-in cones of the changed and new
registers from the patched synthesis, the same register list that the layout
script uses, and the dead gates swept. A register that the bounded
comparison of the two leaves undecided keeps its start cone and is listed,
and the project's own equivalence check proves each reference equal to its
patched RTL, listed registers included. The ECO notes, section "Reference
netlists", give the steps.

ECO 3, metal-only
-----------------

``pmon_eco2`` is taken as taped out, so its base layers are fixed. ECO 3
is made in the metal layers alone, with cells that are already placed. It
lets the saturation flag raise the interrupt, so that firmware need not poll
it. ``INT_ENABLE`` bit 4 (``SATURATION``, RW, reset 0) enables the flag's
interrupt, and ``INT_STATUS`` bit 4 reads ``STATUS.SATURATION`` and ignores
writes. The handler clears the flag, and with it the interrupt, by writing
one to ``STATUS`` bit 3. Core reset clears ``INT_ENABLE.SATURATION``, and
an APB reset alone keeps it. ``irq`` follows the flag after two to four
``pclk`` cycles like the other sources, and nothing else changes. The full
behaviour is in *Manitou-PMON interface*, section "Saturation flag".

The registered core interrupt is formed from next-state values, the D
inputs of the flag and of the new enable bit, as it already is for the
other interrupt bits. The register file's gated clock gives a single edge
for a lone saturation event, and at that edge the flag's own output is
still low. An interrupt term taken from the flag's output would wait for
the next edge, which can come a frame later.

Every cell, filler and tap of ``pmon_eco2`` stays in its place, and none is
added, removed or resized. Only wires and vias change, on M1 to M7 as
before, and the grid is not touched. The logic is built from the 48 placed
spare cells (see ECO provisions), from tie cells, and from cells that the
change leaves without a load. A used spare's tie cell stays in place without
a load. An inverter can also be made from a NAND2 or NOR2 with its inputs
joined. Where the register file's spares run short, the fit's are used. They
are budgeted at about 50 um of route each way, some 170 ps at SS for a round
trip with x1 drive, so a path through them is timed before it is chosen. If
the change cannot be built from the placed cells, ECO 3 is not metal-only.
It is then not made with new cells under this name, and the documents say
so.

``INT_ENABLE.SATURATION`` is a spare ``DFFHQNx1`` on a clock leaf of the
register file's gated clock. That gate already opens on every APB access to
the core and on core reset. The flop has no reset and no scan mux, so spare
gates form its next state (the write data on a write to ``INT_ENABLE``, its
own value otherwise, zero on core reset) and a non-inverting scan mux in
which ``scan_en`` selects the previous chain cell's QN. Its QN goes straight
to the next cell's SI, as at every other chain position, and is inverted
where the function needs the true value. The flop and its mux count as one
chain position, and the floorplan and scan check and the chain record follow
it. It joins the shortest ``clk_core`` chain near the register file. ECO 2
already lengthened the chains that pass the register file, so where that
chain is longer than the shortest of all, a chain end is rewired to keep the
chains balanced within one flop. Failing that, the spread is a listed miss.

No buffer can be added. Setup is met by the choice of spares and routes,
and a hold miss is fixed by a spare inverter pair or a longer route. No
timing exception or eased repair margin is used for either. The script runs
the same repair checks as the other ECOs, but may only rewire.

The ECO 3 script takes ``pmon_eco2``'s routed database and finds the
registers whose next state changed, as for the other ECOs. The patched
synthesis uses the whole library, so its cones cannot be mapped one for one
onto spares, and they serve the reference netlist only. The script forms
just the difference logic on existing nets (the ``INT_ENABLE`` write
select, bit 4 of the read value, and the D nets of the core interrupt and of
``STATUS.SATURATION``). It maps that logic with a library of the spares'
functions at x1 and ``DFFHQNx1``, and assigns each mapped cell to the
nearest free spare of its function. It stops with a message when a
function runs out, or when a cell would be added, removed, resized or moved.
It then moves the used spares' inputs off their tie cells, routes the
changed nets incrementally and writes the GDS.

Routed databases are not committed, so ``make`` rebuilds ``pmon_eco2``
before ECO 3 runs. A later change to the base would rebuild it with every
cell moved, and a metal-only change would still pass its frozen check
against that rebuild. A fingerprint of the taped-out ``pmon_eco2``
placement is therefore committed with the script that writes it. It is the
digest of a sorted list of every instance's name, master, place and
orientation, fillers and taps included, with the list's counts. The ECO
stops if the rebuilt start differs from it.

``pmon_eco3`` has its own sign-off configuration with the same limits. Its
design file names a patched RTL copy (patches ``bench_cases``, ``eco1``,
``eco2`` and ``eco3``), and its reference netlist is made from
``pmon_eco2``'s by the same method as the other ECO levels. Its frozen table
starts from ``pmon_eco2``'s final database and keeps ``base_layers`` (every
cell, filler and tap in its place), ports, pins, pin order, outline and the
clock tree, with no exception. ECO 3 is not built on ``pmon_eco2_alone``.

Speed grade 1.2 GHz
-------------------

The line card's next bin runs the DSP at 1.2 GHz, and its monitor is a new
full-layer tape-out, ``pmon_fast``. It carries the shipping function, the
base with ECO 1, ECO 2 and ECO 3, synthesized afresh from the RTL with the
patches ``bench_cases``, ``eco1``, ``eco2`` and ``eco3`` applied, and drops
into the released slot: the same outline, ports, pin shapes, pin order and
layers as ``pmon_eco2``. Here the ECOs are ordinary logic, so the level has
no reference netlist, no frozen table and no change budget, and its
equivalence check compares the final netlist with its own synthesis.
``MULTIPLIER_COUNT`` stays 6, so a bin pair still takes 10 cycles, and the
bench with the four patches' tests runs on it unchanged.

The targets are those of this specification with ``clk_core`` at 833 ps in
``func`` at SS (5% OCV, 27 ps setup and 8 ps hold uncertainty, hold at FF).
``pclk`` and scan shift stay at 10 ns. The port budgets stay in
picoseconds, since they come from the neighbours' wires and clock-to-output:
364 ps on ``train_``, 500 ps on ``sum_`` and 5 ns on APB, counted from the
mean clock arrival. Each crossing is bound to one core period, 833 ps.
Insertion delay stays at most 350 ps and skew at most 80 ps over every
sink, SLVT at most 32% of the cells, the starting utilization 46% within 0.5
on the frozen core, signals on M1 to M7 and the released power grid. Power
on the workload at 833 ps must stay at most 44 mW: of the 42 mW goal at
1.1 GHz, the 19.2 mW that the limits count for the SRAMs and about 2.2 mW
of leakage do not scale with the clock, and the rest scales by 909/833.

The uncertainty is fixed and the derate scales with each path's own delay,
so every register-to-register path of the released layout loses the full
76 ps at 833 ps. Timed at 833 ps with its extracted parasitics, release
1.4's ``pmon_eco3`` fails by up to 57 ps, in the CORDIC and square-root
stages, the fit, the multipliers' product registers and the logarithms. The
order of the levers is the order of their cost: the clock schedule, then
Vt (SLVT up to the ceiling on the critical cones, RVT where slack allows),
then sizing and placement of the back end and the operand network, then
synthesis of the critical adders at the tighter clock within the starting
utilization. Only if these leave a class failing is the RTL changed, by a
speed patch for ``pmon_fast`` alone whose reason is a path report. For the
CORDIC and the square root that is a faster iteration (the second
iteration's direction chosen by carry-select beside the first one's add),
sized against the room under 46.5%, and never a register: a register in
each CORDIC stage would add about 1,000 scan flops and take the starting
utilization to about 46.9%, one in the bank's read-add-write loop would
change which bin the single-port macro writes against each read, and one in
the accumulate-and-select loop would break the slot schedule. No exception,
derate, uncertainty or repair margin is eased.

The speed grade's settings live in files of their own that the released
levels never read: ``fast.mk``, ``flow/fast/settings.tcl`` (read after the
released settings through ``FLOW_SETTINGS``) and
``signoff/pmon_fast.toml``, whose modes set ``PMON_CORE_PERIOD``. The
shared constraints take the period from that variable with 909 ps as the
default, and the crossing and reset bounds follow it. The signal pins of
every level come from the record of the released slot (``flow/pins.txt``).
The released levels rebuild bit for bit: ``release/1.6.digests`` holds the
SHA-256 of each released level's final DEF and netlist from release 1.6's
build, and ``make signoff`` stops on a difference.

ECO 1 still waits for the line-system customer's approval. The patch list is
one setting (``FAST_PATCHES``), and ``pmon_fast_no_eco1`` builds the same
level without ECO 1 (patches ``bench_cases``, ``eco2`` and ``eco3_alone``,
ECO 3 merged onto ECO 2 alone) through placement and global routing on the
final settings, so that the decision can still be taken before this
tape-out.

RTL freeze
----------

The RTL is frozen at commit 580ddb9, after the first full pass through
routing and GDS called for no RTL change. The outline is fixed with it: the
die is 295.92 x 147.96 um and the core 291.60 x 145.80 um, which gives a
starting utilization of 45.95% with every flop counted as its scan flop.
A later RTL change needs a reason from a report, a review or a failing
test.

The RTL changed once after freeze, at commit 9fba411, for a figure of the
power report: release 1.2 drew 84.4 mW against the goal of 42 mW, and 47.4 mW
of it was the SRAM clock pins switching in idle cycles (R19). That commit adds
the 16 SRAM clock gates and the results buffers' ``scan_en`` input, and
nothing else. The RTL is frozen again at it. The outline stays as frozen
first, which makes the starting utilization 46.01% with the gates' netlist,
and the ECO patches apply to it unchanged.
