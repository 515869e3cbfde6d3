Manitou-PMON interface
======================

This document gives everything that can be seen at the ports and registers of
``pmon``. You can verify the block from it alone. The arithmetic behind the
results is given in *Manitou-PMON arithmetic*.

Every revision shares these ports. The base is ``pmon``. ``pmon_eco1`` adds
ECO 1, the filter-edge notch, which changes the fit's weights and the
no-result rule of the record. ``pmon_eco2``, the ECO revision that ships,
adds ECO 2 on top, a sticky saturation flag in ``STATUS`` bit 3.
``pmon_eco3`` is ``pmon_eco2`` changed in its metal layers alone (ECO 3).
It lets the saturation flag raise the interrupt through ``INT_ENABLE``
bit 4 and shows the flag in ``INT_STATUS`` bit 4. In every other respect it
behaves as ``pmon_eco2``. Where the revisions differ, the text below names
them, and everything else is common to all of them. If ECO 1 is not
approved, ECO 2 is applied to the base alone (``pmon_eco2_alone``), which
behaves as ``pmon`` but for ``STATUS`` bit 3, where it behaves as
``pmon_eco2``. ECO 3 is not made on that revision.

Release 1.3 gates each SRAM's clock inside the block to save power. Nothing
in this document changed with it: the ports, the registers, the results
window and every latency are those of release 1.2.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     - south
     -
     - core clock, 1.1 GHz
   * - ``rst_core_n``
     - in
     - 1
     - south
     - async
     - core reset, active low
   * - ``train_valid``
     - in
     - 1
     - west
     - ``clk_core``
     - beat valid
   * - ``train_sof``
     - in
     - 1
     - west
     - ``clk_core``
     - first bin of a frame
   * - ``train_eof``
     - in
     - 1
     - west
     - ``clk_core``
     - last bin of a frame
   * - ``train_bin``
     - in
     - 9
     - west
     - ``clk_core``
     - bin index
   * - ``train_data``
     - in
     - 96
     - west
     - ``clk_core``
     - Jones estimate of the bin (see below)
   * - ``sum_valid``
     - out
     - 1
     - east
     - ``clk_core``
     - record valid, one cycle
   * - ``sum_data``
     - out
     - 64
     - east
     - ``clk_core``
     - summary record
   * - ``pclk``
     - in
     - 1
     - north
     -
     - APB clock, 100 MHz, asynchronous to ``clk_core``
   * - ``presetn``
     - in
     - 1
     - north
     - async
     - APB reset, active low
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - north
     - ``pclk``
     - APB3 control
   * - ``paddr``
     - in
     - 12
     - north
     - ``pclk``
     - byte address, bits 1:0 ignored
   * - ``pwdata``
     - in
     - 32
     - north
     - ``pclk``
     - write data
   * - ``prdata``
     - out
     - 32
     - north
     - ``pclk``
     - read data
   * - ``pready``
     - out
     - 1
     - north
     - ``pclk``
     - transfer done
   * - ``pslverr``
     - out
     - 1
     - north
     - ``pclk``
     - transfer error
   * - ``irq``
     - out
     - 1
     - north
     - ``pclk``
     - level interrupt, active high
   * - ``scan_en``
     - in
     - 1
     - south
     -
     - scan shift enable
   * - ``scan_in``
     - in
     - 16
     - south
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - south
     -
     - scan chain outputs

``scan_en`` must be low in functional operation. In the RTL ``scan_out`` is
tied low and ``scan_in`` is unread. The chains are stitched in the layout,
chains 0 to 14 on ``clk_core`` and chain 15 on ``pclk``.

Training input
--------------

A beat is taken on every rising edge of ``clk_core`` with ``train_valid``
high. ``train_data`` holds the 2x2 complex Jones estimate of bin
``train_bin``, each part a 12-bit two's complement number:

.. list-table::
   :header-rows: 1

   * - Bits
     - Component
   * - 11:0
     - H11 real
   * - 23:12
     - H11 imaginary
   * - 35:24
     - H12 real
   * - 47:36
     - H12 imaginary
   * - 59:48
     - H21 real
   * - 71:60
     - H21 imaginary
   * - 83:72
     - H22 real
   * - 95:84
     - H22 imaginary

A frame is 512 beats on 512 consecutive cycles. Its first beat has
``train_sof`` high and ``train_bin`` 0, and its last has ``train_eof`` high
and ``train_bin`` 511. The next frame may start on the cycle after
``train_eof`` or any later cycle. There is no back-pressure.

A frame is malformed, and the rest of it is discarded, when any of these
happen after its first beat:

* ``train_valid`` is low before the last beat,
* ``train_bin`` is not one more than the previous beat's,
* ``train_eof`` is high on a bin other than 511, or low on bin 511,
* ``train_sof`` is high again (this beat aborts the frame in progress and
  starts a new one).

A first beat with ``train_bin`` other than 0 or with ``train_eof`` high is
malformed at once. Beats with ``train_valid`` high outside a frame are
ignored. A frame that is not taken (``ENABLE`` clear, or discarded for want
of a free set) is not checked and raises no ``FRAME_ERROR``. The beat that
shows the fault is not taken into the sums. The beats of a malformed frame
that came before the fault stay in the sums, except
that a frame cut off by a new ``train_sof`` also loses the beat in the cycle
just before that ``train_sof``, because the ingress may hold it for one cycle
to align the next frame. The frame still counts as one frame of its window,
the
``FRAME_ERROR`` interrupt is raised and the window's record carries the
frame-error flag.

Windows
-------

A window is 2^``WINDOW_LOG2`` frames. The block sums each component of each
bin over the window with saturation at 24 bits, then solves the sums and
issues one record. A bin that no frame of the window reached reads as zero
in the solver, even where an older window left data in the bank, so an
aborted first frame never mixes in old sums.

Frames are taken only while ``CTRL.ENABLE`` is set. Setting ``ENABLE``
makes the next first beat start frame 0 of a new window. A write of
``ENABLE`` = 1 while it is set changes nothing. ``WINDOW_LOG2`` is
sampled at the first beat of each window. Clearing ``ENABLE`` discards the
window in progress at once, with no record and no error. A frame in progress
is cut off without error. A window that was already complete, whether it is
waiting for the solver or being solved, is still solved and issues its
record.

The accumulator and the solver each own one of two bank sets. When a window
is complete and its last writes have drained, its set is handed to the
solver as soon as the solver is free, and the accumulator takes the other
set. The solver is free again from the cycle before the one in which
``sum_valid`` carries the window's record. A frame whose first beat arrives while the accumulator has no free set
is discarded whole and counted, the ``OVERRUN`` interrupt is raised, and the
record of the next window to complete carries the overrun flag.

Summary record
--------------

``sum_valid`` is high for one cycle with the record on ``sum_data``.
``sum_data`` holds its value until the next record, and a core reset clears it
to zero. When the solver is free
at the end of a window, the block takes at least 512 x ``SLOT_CYCLES`` and at
most 512 x ``SLOT_CYCLES`` + 200 cycles of ``clk_core`` from the last beat of
the window to ``sum_valid``. A window that waits for the solver adds the
wait. For a window whose last frame is malformed, the count starts at the
cycle that shows the fault.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 15:0
     - mean DGD
     - unsigned, 32768 = pi rad
   * - 31:16
     - DGD slope
     - signed, 1/256 of a DGD unit per unit of the centred index
   * - 43:32
     - mean PDL
     - unsigned, 1/16 dB, saturates at 4095
   * - 55:44
     - peak PDL
     - unsigned, 1/16 dB, saturates at 4095
   * - 56
     - frame error
     - a frame of the window was malformed
   * - 57
     - overrun
     - a frame was discarded since the previous window ended
   * - 58
     - saturation
     - a sum of the window saturated
   * - 59
     - no result
     - ``pmon``: no bin pair had a nonzero weight. ``pmon_eco1``,
       ``pmon_eco2`` and ``pmon_eco3``: fewer than two bin pairs had a
       nonzero weight
   * - 63:60
     - sequence
     - records issued since core reset, modulo 16, starting at 0

With the no-result flag set, mean DGD and slope are zero and mean no data.
In ``pmon_eco1``, ``pmon_eco2`` and ``pmon_eco3`` the fit drops every bin
pair whose two bins differ in block exponent by more than two, so a window
whose pairs are
all dropped, or all but one, has no result (see *Manitou-PMON arithmetic*,
Weight and Fit and record). The per-bin results and the mean and peak PDL
do not depend on the weights.
The mean and peak PDL are taken over the bins with nonzero power only, and
are zero when there are none. The centred index of
bin pair k is 2k - 511.

Per-bin results
---------------

Each sweep writes one 32-bit word per bin k into a results buffer: DGD of
the pair (k, k+1) in bits 15:0 (zero for bin 511) and PDL of bin k in bits
31:16 (unsigned, 1/256 dB, 65535 where the smaller eigenvalue is zero, 0
where the bin has no power). The APB window at 0x800 shows the buffer that
was completed last. While ``CTRL.RESULT_HOLD`` is set the buffers do not
swap: the window keeps the held results, the solver writes the other buffer
again with each sweep, and ``RESULTS_DROPPED`` is raised for each sweep whose
results are not shown. Clearing ``RESULT_HOLD`` takes effect at the next
sweep's end, and until then the window keeps the held results.

Registers
---------

APB3 with 32-bit data and a 12-bit byte address. Registers marked core live
in the ``clk_core`` domain and are reached over a handshake, so an access
takes several ``pclk`` cycles with ``pready`` low. Registers marked APB live
in the ``pclk`` domain and complete in the access phase with ``pready``
high, except that an access that starts in the first two ``pclk`` cycles
after ``presetn`` rises waits up to two cycles until the APB side has left
reset. Unmapped addresses read as zero and ignore writes, without error.
Reserved bits read as zero.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Domain
     - Access
     - Contents
   * - 0x000
     - ``CTRL``
     - core
     - RW
     - bit 0 ``ENABLE``, bits 7:4 ``WINDOW_LOG2``, bit 8 ``RESULT_HOLD``; reset 0
   * - 0x004
     - ``STATUS``
     - core
     - RO, bit 3 RW1C in ``pmon_eco2`` and ``pmon_eco3``
     - bit 0 ``BUSY`` (the solver holds a window, from its hand-over to its
       record), bit 1 ``RESULT_BUFFER`` (buffer shown in the window), bit 2
       ``ACCUMULATING`` (a window is in progress), bit 3 ``SATURATION`` in
       ``pmon_eco2`` and ``pmon_eco3`` (see below), reserved in ``pmon`` and
       ``pmon_eco1``; reset 0
   * - 0x008
     - ``INT_STATUS``
     - core
     - RW1C, bit 4 RO in ``pmon_eco3``
     - bit 0 ``RECORD``, bit 1 ``FRAME_ERROR``, bit 2 ``OVERRUN``, bit 3
       ``RESULTS_DROPPED``, bit 4 ``SATURATION`` in ``pmon_eco3`` (reads
       ``STATUS.SATURATION``, writes ignored), reserved in the other
       revisions; reset 0
   * - 0x00C
     - ``INT_ENABLE``
     - core
     - RW
     - same bits as ``INT_STATUS``, bit 4 ``SATURATION`` in ``pmon_eco3``,
       reserved in the other revisions; reset 0
   * - 0x010
     - ``PARAM``
     - core
     - RO
     - bits 7:0 ``MULTIPLIER_COUNT``, bits 15:8 ``SLOT_CYCLES``
   * - 0x014
     - ``SNAPSHOT``
     - core
     - WO
     - any write captures the snapshot registers below; reads return 0
   * - 0x018
     - ``SNAP_RECORD_LO``
     - core
     - RO
     - captured record, bits 31:0
   * - 0x01C
     - ``SNAP_RECORD_HI``
     - core
     - RO
     - captured record, bits 63:32
   * - 0x020
     - ``SNAP_FRAMES``
     - core
     - RO
     - captured count of frames taken into windows, counted at each frame's
       first beat, malformed frames and frames of windows later discarded
       included
   * - 0x024
     - ``SNAP_ERRORS``
     - core
     - RO
     - captured counts: bits 15:0 malformed frames, bits 31:16 discarded
       frames (each saturates at 65535)
   * - 0x028
     - ``SNAP_RECORDS``
     - core
     - RO
     - captured count of records issued
   * - 0x040
     - ``CORE_RESET``
     - APB
     - mixed
     - bit 0 ``SEEN`` (RW1C, set once on each core reset, and again after
       an APB reset while the core's reset flag is up; a write of one clears
       it, also while ``IN_RESET`` is set), bit 1 ``IN_RESET`` (RO), bit 8
       ``IRQ_ENABLE`` (RW); reset 0
   * - 0x800 to 0xFFC
     - ``RESULTS``
     - core
     - RO
     - word k (address 0x800 + 4k) is bin k of the buffer shown

The counters behind the snapshot start at zero at core reset. The frame and
record counters wrap at 2^32, and the two error counters saturate. The
record captured is the last one issued, or zero before the first. An event
reaches its ``INT_STATUS`` bit, ``STATUS.SATURATION`` and its counter within
nine ``clk_core`` cycles.

``irq`` is high while either of these holds:

* ``INT_STATUS & INT_ENABLE`` is nonzero and the core is not in reset,
* ``CORE_RESET.SEEN`` and ``CORE_RESET.IRQ_ENABLE`` are both set.

In ``pmon_eco3``, ``INT_STATUS`` bit 4 reads the saturation flag, so the
first condition covers the flag too. ``irq`` follows a change of core
registers, the saturation flag included, after two to four ``pclk`` cycles,
since it crosses a synchronizer. The second condition takes effect in the
cycle in which ``CORE_RESET`` changes, so ``irq`` is low from the ``pclk``
cycle after a write that clears ``SEEN``. ``irq`` is low while the APB side
is in reset.

Saturation flag
---------------

In ``pmon_eco2`` and ``pmon_eco3``, ``STATUS.SATURATION`` (bit 3) tells
firmware that a sum has saturated since it last cleared the flag, however
many windows ago. It is set when any component of any bin saturates in the
accumulator, which also sets the saturation flag of that window's record,
and it stays set until you write ``STATUS`` with bit 3 high. In
``pmon_eco2`` it raises no interrupt, so you must poll it. In ``pmon`` and
``pmon_eco1`` bit 3 reads zero and writes to ``STATUS`` have no effect.

In ``pmon_eco3`` the flag raises the interrupt while
``INT_ENABLE.SATURATION`` (bit 4) is set, so firmware need not poll it. The
handler reads ``INT_STATUS`` to find the cause, since bit 4 there reads the
flag. It clears the flag, and with it the interrupt, by writing ``STATUS``
with bit 3 high, as in ``pmon_eco2``. Writes to ``INT_STATUS`` bit 4 are
ignored, so writing back the value read from ``INT_STATUS`` clears the
other causes but leaves this one set.

The last column below gives the core's share of ``irq`` that the flag
drives in ``pmon_eco3``, with ``INT_ENABLE.SATURATION`` set before the
event.

.. list-table::
   :header-rows: 1

   * - Event
     - ``STATUS.SATURATION``
     - Interrupt from the flag
   * - a sum saturates
     - set
     - high
   * - APB write to ``STATUS`` with bit 3 high
     - cleared
     - low
   * - APB write to ``STATUS`` with bit 3 low
     - unchanged
     - unchanged
   * - APB write to ``INT_STATUS``, whatever bit 4 holds
     - unchanged
     - unchanged
   * - APB write to ``INT_ENABLE``
     - unchanged
     - high if the flag is set and bit 4 is written high, else low
   * - APB write to any other address
     - unchanged
     - unchanged
   * - a sum saturates in the same ``clk_core`` cycle as the write that
       clears the flag
     - set
     - high
   * - core reset
     - cleared
     - low, and ``INT_ENABLE.SATURATION`` is cleared
   * - APB reset alone
     - unchanged, and a saturation during the APB reset sets it
     - unchanged
   * - write to ``STATUS`` while ``CORE_RESET.IN_RESET`` is set
     - refused with ``pslverr``, unchanged
     - low while the core is in reset

Resets
------

Each reset is taken through a two-stage synchronizer of its own domain and
acts synchronously. ``rst_core_n`` must be held low for at least four
``clk_core`` cycles and ``presetn`` for at least four ``pclk`` cycles.

A core reset alone returns the core to idle: the window in progress and any
sweep are discarded, no record is issued, ``CTRL``, ``INT_STATUS``,
``INT_ENABLE`` (with ``SATURATION`` in ``pmon_eco3``), ``STATUS.SATURATION``
(``pmon_eco2`` and ``pmon_eco3``), the counters and the captured snapshot
return to zero, and
the results buffers keep their contents but are undefined to read. The core
side raises a reset flag that stays set until the APB side has acknowledged
it, so even a reset too short for ``pclk`` to sample sets
``CORE_RESET.SEEN``. ``SEEN`` is set once, when the APB side sees the flag
rise. A core reset that begins before the core side has dropped the
previous reset's flag is merged with it: ``IN_RESET`` stays 1 and ``SEEN``
is not set again, so a ``SEEN`` cleared during the first reset stays clear.
The core side drops the flag once the APB side's acknowledge reaches it
after the reset, which takes more than two ``clk_core`` cycles. A core
reset that begins within two ``clk_core`` cycles of the end of the previous
one is therefore always merged, and one that begins after ``IN_RESET`` has
read 0 always sets ``SEEN`` again. While the flag is set (``CORE_RESET.IN_RESET`` reads
1), every access to an address other than ``CORE_RESET`` completes at once
with ``pslverr`` high and no effect, reads returning zero, and the core's
share of ``irq`` is held low. An access already waiting on the handshake
when the flag rises completes in the same way.
``CORE_RESET.IN_RESET`` reads 0 at most five ``pclk`` cycles after
``rst_core_n`` rises. ``CORE_RESET``
itself stays usable. The training input accepts no beat while the core is in
reset, and the first beat after the reset is judged like any other: a first
beat with ``train_sof`` starts a frame (which is ignored until ``ENABLE`` is
set again).

An APB reset alone returns the APB side to idle and clears ``CORE_RESET``.
An access in progress is abandoned, and the core side drops its half of the
handshake. The core keeps running, and the configuration, ``INT_ENABLE``
(with ``SATURATION`` in ``pmon_eco3``) and ``STATUS.SATURATION``
(``pmon_eco2`` and ``pmon_eco3``) keep their values.
``CORE_RESET.SEEN`` is set again after an APB reset if the core's reset flag
is still up.

At power-up, with both resets applied, ``CORE_RESET.SEEN`` reads 1 once the
resets end.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests in the same cycle
     - Outcome
   * - APB write of 1 to an ``INT_STATUS`` bit, and the event that sets it
     - the bit stays set
   * - APB write of 1 to ``STATUS.SATURATION`` (``pmon_eco2`` and
       ``pmon_eco3``), and a saturation
     - the bit stays set
   * - APB write to ``INT_ENABLE`` (``pmon_eco3``), and a saturation
     - the flag is set, and the interrupt from it follows the value written
       to bit 4
   * - APB write to ``CORE_RESET`` clearing ``SEEN``, and a new core reset flag
     - ``SEEN`` stays set
   * - ``SNAPSHOT`` write and a record issued
     - the snapshot takes the values from before that cycle; the new record
       appears in the next snapshot
   * - ``RESULT_HOLD`` set or cleared, and the end of a sweep
     - the value that ``CTRL`` holds in the core in the cycle before the
       sweep's last result is written to the buffer decides; a write that
       changes ``CTRL`` at the end of that cycle takes effect for the next
       sweep
   * - ``RESULTS`` read, and the buffers swapping
     - the read returns the buffer shown before the swap
   * - ``CTRL`` write, and a frame's first beat
     - the first beat sees the old value
   * - a window's last frame ends, and the next frame starts on the next
       cycle
     - the next frame goes into the other set if it is free, else it is
       discarded as an overrun
   * - ``CTRL.ENABLE`` cleared while a window is open
     - the window is discarded without a record, and a sweep in progress
       completes
