R20 SRAM clock schedule and the hold buffers at SRAM inputs
===========================================================

Release 1.2 carries 1,535 hold buffers. They were traced on its layout
(commit 299e04b) with ``scripts/hold_buffers.py``, which follows each
buffer forward through further buffers to the pins it feeds and sorts it
into R08's classes, and ``scripts/hold_trace.tcl``, an STA session on the
final netlist and sign-off's SPEF in functional mode. The session's worst
slacks equal sign-off's (FF hold +7.3 ps, SS setup +24.8 ps), and its 1,056
SRAM-input hold slacks at FF agree with sign-off's within 0.05 ps. Both
scripts fail on a bad netlist: a buffer whose output feeds nothing, and a
cell that no Liberty file holds, each stop ``hold_buffers.py`` with exit 1.

Cause
-----

599 buffers end at SRAM inputs, 595 of them at ``wd_in``. At FF a write
data path needs 50 ps of macro hold, 8 ps of uncertainty and the 10 ps
repair margin, less 9 ps of reconvergence credit, and the channel register
gives only 51 to 77 ps of clock-to-output and wire. The clock made it
worse: the write data registers (``u_accum_*.write_data``) sit on early
leaves, 133 to 148 ps at FF, and the macros were clocked only 6 to 21 ps
ahead of the mean register arrival at FF (16 to 31 ps at SS, against the
30 ps planned), so a macro caught its data 2 to 28 ps after the register
that launched it. The pairs with the smallest lead (``a_*_1``, ``a_*_2``,
``r0``) carried 73 to 104 buffers each. About 400 of the 653 buffered pins
would meet the margin on the extracted layout without their buffers, so
global routing's estimate adds the rest.

On the setup side the macros had room: the worst SRAM input setup at SS was
+190.2 ps and the worst read (``rd_out`` to the read register) +559.0 ps.

Fix
---

The tree stage now sets the macro clock's schedule at the gated pins:

- Each SRAM pair's branch buffer drives its two gates, and each gate drives
  its macro through a clock buffer (plan, section "Power").
- The branches hang on a root buffer of their own (``clk_core_macro``)
  beside the band buffer. Hung straight on the band, their long arms
  slowed every register by about 20 ps (a trial of this run: mean arrival
  268.7 ps against 249.0 ps, and 85.2 ps of skew).
- A branch climbs the tree until its macros come at or ahead of the
  target, and is then delayed a ``BUFx2`` at a time until it lies within
  5 ps of it.
- The lead aimed at is 45 ps at SS on the extracted layout. The stage's placement
  estimate reads the long arms slower than the extraction: two trials
  with a target of 45 and 40 ps in the estimate gave 47 to 67 ps on the
  extracted layout, 13 to 22 ps more, and 85.2 and 81.7 ps of skew. The
  stage therefore aims 17 ps short (``macro_arm_offset``).

Neither the hold margin (10 ps) nor the uncertainty changed.

Result
------

The base at the commit of this record, with the 16 SRAM gates
(``make final``, repeated byte for byte in a second folder)::

    sinks 10480, of which 16 macro clock pins
    earliest 216.4 ps at u_banks.u_sram_b_odd_1.u_macro/clk
    latest 275.1 ps at u_regs.discarded_count[8]$_SDFFE_PP0P_/CLK
    mean 258.4 ps
    insertion_delay_ps      275.1   limit  350.0   pass
    skew_ps                  58.8   limit   80.0   pass

The macros lie 27 to 42 ps ahead of the mean at SS and 22 to 29 ps at FF,
where they now catch their data 1 to 16 ps before the launching register's
edge.

.. list-table::
   :header-rows: 1

   * - Repaired paths end at
     - Release 1.2
     - This run
   * - SI pins, flop to flop along a chain (scan shift)
     - 142
     - 162
   * - SRAM inputs, ``wd_in``
     - 595
     - 260
   * - SRAM inputs, ``addr_in``
     - 3
     - 0
   * - SRAM inputs, ``ce_in`` and ``we_in``
     - 1
     - 0
   * - D pins of functional flops, directly
     - 678
     - 257
   * - functional logic, from a flop or a port
     - 116
     - 115
   * - Total
     - 1,535 (725 after the tree, 810 at global route)
     - 794 (223 after the tree, 571 at global route)

At FF the SRAM inputs' worst hold slack is +20.9 ps, and the worst setup
at SS is +209.9 ps at an input and +567.0 ps on a read.

Open
----

Of the 246 SRAM input pins that still carry buffers, 241 would meet the
10 ps margin on the extracted layout without them (worst +3.4 ps without
buffers, median +32.0 ps). They are added at global routing, whose estimate
puts the macros' long clock arms later than the extraction does. The
repair margin was not lowered to remove them. Hold buffers draw 0.014 mW
(R19), so removing them on the routed layout is not justified by power.

The STA session reads the kit's sequential Liberty, which differs from
sign-off's copies only in the clock gates' ``when`` lines. The trials of
this run were judged with the project's clock tree check and the hold
buffer count only.
