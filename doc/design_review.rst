Manitou-PMON design review
==========================

The plan was reviewed before any design work against the customer's
requirements alone. Concrete cases were worked through it step by step, and
only faults with a failing case were kept. These are the DR findings. A
second review checked the revised plan against the requirements by reading
alone, and its findings are SR-1 to SR-6. The first full pass through
layout was reviewed in the same way (FP-1 to FP-8), and so was the ECO plan
(ECO-1 to ECO-9). Release 1.0 was reviewed by reading what it holds
(REL-1 to REL-8), and the plan for power recovery the same way (PW-1 to
PW-6). The plan for the metal-only ECO 3 was reviewed by reading the
requirements, the changed plan and the interface guide (E3-1 to E3-5). The
plan for the 1.2 GHz speed grade was reviewed by reading the requirements
and the plan (SG-1 to SG-5).

The fixes below are in *Manitou-PMON specification* or in the interface,
arithmetic and units documents. The last column names the test or run
written for each finding. Whether it passes is stated in the runs table.

.. list-table::
   :header-rows: 1
   :widths: 6 38 10 28 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - With H(k) = A·I and H(k+1) = A·diag(e^{+0.005i}, e^{-0.005i}) the
       phase difference is 0.01 rad. T/2 rounds to 32767/32768 in 16 bits,
       so T²/4 - det M gives -6.1e-5 instead of -2.5e-5, and the pair reads
       0.0156 rad (56% high).
     - serious
     - s² is formed as ((M11 - M22)/2)² + M12·M21 from the half difference
       and the off-diagonal terms, renormalized as a group of their own, and
       DGD comes from one vectoring of l1·conj(l2). A slot now needs 56
       products.
     - cases ``dgd_small``, ``small_dgd_pdl3`` and ``small_dgd_pdl15`` in
       run ``cases``, and the model's small-DGD tests (with PDL too)
   * - DR-2
     - With one accumulator per multiplier and each sum of four kept in one
       multiplier, 12 multipliers in a 6-cycle slot finish only 12 of the 14
       sums, and 6 multipliers in 11 cycles also only 12. The testbench took
       the slot length from ``PARAM`` and could not see it.
     - serious
     - Partial sums may sit in different multipliers and a combining adder
       joins them. The slot table is generated and checked for every count,
       and the bench bounds the latency by the measured slot length.
     - the slot-table generator's check of every count from 6 to 12, and
       the latency bound in run ``workload``
   * - DR-3
     - At power-up the synchronized reset clears a gate's enable register
       and the ICG closes, so the register file keeps its power-up values
       (window length, interrupt enable, status) through reset, and ``irq``
       can rise as soon as the APB side is released.
     - serious
     - Each gate's enable comes from ungated registers and is ORed with the
       synchronized reset of its domain.
     - the four-state reset simulation (no control output unknown after
       reset), and run ``idle_gates``
   * - DR-4
     - The discriminant of pair 0 used det H(511) from the previous sweep,
       or zero after reset. The DGD of bin 0 and each record's mean and slope
       were wrong.
     - serious
     - The discriminant of DR-1 needs no determinant, so nothing is carried
       from one slot to the next.
     - case ``bins01`` in run ``cases``, and the model's pair-0 test
   * - DR-5
     - The band between the macro rows (about 52 x 167 um, 23% of the core)
       held 33,000 of 46,500 cells, 61% at the start and 66% to 76% after
       scan, repair and the tree, while the two ends held 14%.
     - serious
     - The back end and fit move to the east end, leaving about 25,000
       cells in the band (near 47%), and the band must stay under 55% at
       placement.
     - the floorplan check of band density at placement in CI
   * - DR-6
     - With a 16-bit weight, S0·S2 is 68 bits and S0·Sxy 75 bits. For unit
       weights and y = 1000 + 0.02x, rounding each product to 2^-15 gives a
       slope error of 3.6%, and 14% at a slope of 0.005.
     - moderate
     - The bin index is centred (2k - 511), the sums stay at full width, and
       the fit's multiplier forms the closing products in several passes.
     - full-width fit sums, and the model's slope tests
   * - DR-7
     - A record every 16,384 cycles can land between the two reads of a
       64-bit record, at least 40 ns apart, mixing two records about once
       in 370 reads.
     - moderate
     - A write to ``SNAPSHOT`` captures the record and counters in one
       cycle, and reads return the captured copy.
     - run ``snapshot``
   * - DR-8
     - Firmware sets a long window and the record interrupt, then the core
       alone is reset. Records then arrive every frame with the interrupt
       off, and nothing on the APB side shows why.
     - moderate
     - The configuration resets to zero, and a sticky core-reset status
       bit with its own interrupt enable lives in the ``pclk`` domain.
     - run ``reset_core``
   * - DR-9
     - Twelve-bit beats over at most 2^12 frames stay within 24 bits, and
       the register file's gate was closed when the accumulator saturated,
       so saturation and ECO 2's flag could never be seen.
     - moderate
     - ``WINDOW_LOG2`` runs to 15, frames in a window may come back to back,
       and the saturation event opens the register file's gate.
     - run ``saturation``
   * - DR-10
     - With the accumulator at the west end, the read-add-write loop of the
       third bank pair crossed about 350 um of wire in one cycle, 760 to
       820 ps of the 909 ps.
     - moderate
     - The loop sits beside the bank slices, fed by registers from the
       ingress, and the write may follow the read by 5 cycles (still odd).
     - the placed timing of the loop, in the runs table
   * - DR-11
     - At 2,750 cells per multiplier, 9 multipliers give 49,250 cells, nearer
       48,000 than 8, with no shorter slot. That adds logic only to reach a
       size.
     - moderate
     - Only counts that shorten the slot (6, 7, 8, 10 and 12) are
       candidates.
     - the sizing record in the runs
   * - DR-12
     - The outline was sized from the netlist before the scan swap. SDFHx1
       is 0.0729 um² larger than DFFHQNx1, which is 656 um² at 9,000 flops,
       so placement would start at 47.8%.
     - moderate
     - The outline counts each flop at its scan flop's area.
     - the outline computed by the floorplan script
   * - DR-13
     - With MY and R0 in both rows, set B's read-data pins sat 25 to 43 um
       from the band against set A's 1 to 19 um, and the two rows' SRAM
       clock branches differed by about one buffer (36 ps at SS).
     - moderate
     - The south row is placed R180 and MX, the north row's mirror image.
       Only R90 and R270 are excluded.
     - the floorplan check of macro orientation
   * - SR-1
     - The sign of each pair's DGD depends on the common phase of its two
       bins, which decides which eigenvalue is l1. A constant DGD can
       therefore average near zero.
     - serious
     - DGD is the absolute value of the angle of l1·conj(l2).
     - case ``common_phase`` in run ``cases``, and the model's test
   * - SR-2
     - A first frame aborted part-way leaves the bins behind the fault
       holding the sums of an older window, which the solver then reads.
     - moderate
     - Each set keeps a fill count. Bins at or above it are written without
       adding and read as zero in the solver.
     - case ``abort_first`` after another window
   * - SR-3
     - A core reset shorter than a ``pclk`` period clears the configuration
       without setting the core-reset status.
     - moderate
     - The core holds a reset flag until the ``pclk`` side acknowledges it.
     - run ``reset_core`` with a 5 ns reset
   * - SR-4
     - An odd gap between frames (1 cycle, or 3 with a 5-cycle write) makes
       a bank read and write in the same cycle.
     - serious
     - The ingress aligns bin 0 of each frame to a free-running toggle,
       delaying the frame by zero or one cycle.
     - run ``malformed`` with gaps of 1 to 3 cycles
   * - SR-5
     - While the core is in reset, the core-reset interrupt can be neither
       identified nor cleared, because all core registers answer with an
       error.
     - moderate
     - ``CORE_RESET`` at 0x040 lives on ``pclk`` and is served during core
       reset. ``SEEN`` is set once on the rise of the synchronized reset
       flag, not in every cycle that the flag is up, so a write of one
       clears it and lowers ``irq`` while the reset lasts.
     - run ``reset_core``, which clears ``SEEN`` during a 60-cycle core
       reset
   * - SR-6
     - A carrier without signal gives undefined results (zero denominators,
       logarithm of zero) with no flag in the record.
     - moderate
     - Bins without power are left out of the mean and peak PDL, each
       output is defined for zero denominators and a zero smaller
       eigenvalue, and the record carries a no-result flag.
     - cases ``dark`` and ``zero_bin``
   * - FP-1
     - The sign-off mutant check caught 26 of 30 mutants over all modules and
       15 of 20 in control logic, and the nine survivors had neither a test
       nor a written reason.
     - serious
     - Each survivor is listed in R07 with its module, line and change. Run
       ``reset_core`` now refuses a read that follows a read cut by a 2 ns
       core reset. New unit benches hold the divider's quotient and the
       summary's ``fit_done`` handling, and the APB unit bench watches the
       order of the reset acknowledge. Five mutants that change no output
       of ``pmon`` are argued line by line in R07. The RTL is unchanged.
     - run ``reset_core``; unit benches ``apb_tb``, ``tb_pmon_divider``,
       ``tb_pmon_summary``, ``tb_pmon_backend``; the mutant check in R07
       (26 of 30, 16 of 20)
   * - FP-2
     - The plan promised spare cells near the fit and the register file, but
       no flow stage placed any, so every ECO gate had to be a new cell.
     - serious
     - Placement adds 48 spares in two clusters beside ``u_fit`` and
       ``u_regs`` (NAND2, NOR2, INV, AOI21, OAI21, XOR2, AO22 with their
       own tie cells and dont_touch, and free flops for the tree builder).
     - R08, the placement log's count, and sign-off structure and equiv
   * - FP-3
     - The grid has full-length M7 straps, although the specification puts
       signals on M1 to M7 and power on M8 and M9. The grid generator builds
       no via between the parallel M6 and M8 straps and refuses M5-to-M8
       stacks where an M6 strap lies under an M8 strap.
     - moderate
     - A grid with M7 only as via landings under M8 straps placed between
       the M6 straps met IR drop (1.09%) and routed, but failed the kit's
       DRC on the landings (M6.W.2, V7.M7.EN.1) and left overflow on M6
       (R09). The plan's grid was changed (REL-5): no M6 straps, and M5
       straps reaching M8 by via stacks whose landings stay within 0.64 um.
     - R09; R16 and R17, sign-off grid, ir, drc, routing and lvs on each
       attempt
   * - FP-4
     - Hold repair added 3,365 buffers at 638124c, 2,395 of them on scan
       QN-to-SI hops between clock leaves, because the chains were stitched
       by location before the tree existed.
     - moderate
     - The clock tree stage reorders each chain by clock leaf before any
       repair and writes the new order to ``8_cts.chains``. Hold buffers
       fell to 2,235, and the SRAM inputs are now the largest class.
     - R08, sign-off slack at FF, and the scan shift simulation with the new record
   * - FP-5
     - The README quoted the 96,000-cell ceiling as the cell target, and the
       plan's size table still showed the estimate, although synthesis gave
       64,489 logic cells against the specification's 48,000.
     - moderate
     - The plan's size table gives the estimate beside the measured counts
       and the cause, the back end's CORDIC lane. The README states both.
     - R01 and the synthesis figures
   * - FP-6
     - The top Makefile named the equivalence tool in a target of ``make
       check``.
     - minor
     - The targets are ``equivalence-synth`` and ``equivalence-placed``,
       defined with the tool's commands in the tools folder.
     - ``make check``
   * - FP-7
     - The README picture was the placed layout, without saying so.
     - minor
     - ``make picture`` draws the final routed layout with its M6 and M7
       wires, and the caption says so.
     - ``make picture``
   * - FP-8
     - The routed repair stage's recovery from a pin without access points
       (DRT-1231) had never run, and could repeat on one net.
     - minor
     - The recovery stays, and the stage now stops (FLW-80, FLW-81) if it would
       run twice on one net or for a second pin in a round. R08 says that the
       recovery has never run in a real route.
     - R08, a stub route that always fails on one pin
   * - ECO-1
     - A difference of the two block exponents formed in a field narrower than
       the exponent wraps. In four bits 18 - 2 reads as 0 and keeps a pair
       that must be dropped, and 5 - 7 reads as 14 and drops one that must
       stay.
     - serious
     - The difference is formed on the 5-bit exponents with a sign bit,
       biased by two and compared unsigned (drop when e(k) - e(k+1) + 2 > 4
       in 6 bits).
     - cases ``notch_steps`` (+2 and -2 kept, +3, -3, +13, -13 and -15
       dropped) and ``notch_band`` in run ``notch`` of the ECO levels, and
       the model's tests
   * - ECO-2
     - ECO 1 awaits approval, and ECO 2 was planned only on top of it.
     - serious
     - Each script takes its start database as a parameter and the patches
       touch disjoint logic. ECO 2 alone on the base was routed and its
       equivalence checked.
     - R10 and R12, level ``pmon_eco2_alone`` (sign-off lock, equiv,
       frozen, routing and rtl pass)
   * - ECO-3
     - An equivalence check against a synthesis of unpatched sources copies
       nothing and passes.
     - serious
     - Each ECO level's design file names its patched copy, so the rtl check
       proves the edited netlist against the patched RTL. The cone script
       stops when no register's next state changed.
     - sign-off rtl on each ECO level (R11, R12), and ``make
       eco-cone-fails``, which stops on the unpatched sources
   * - ECO-4
     - The core-reset interrupt could not be cleared during core reset.
     - serious
     - Fixed in the base (SR-5), whose ``CORE_RESET`` every level carries.
       No change in the ECOs.
     - run ``reset_core`` on the ECO levels' benches and netlists
   * - ECO-5
     - A core reset shorter than a ``pclk`` period went unreported.
     - serious
     - Already fixed in the base (SR-3). No change.
     - run ``reset_core`` with a 5 ns reset on the ECO levels
   * - ECO-6
     - Repair after the incremental route would leave its buffers
       unrouted.
     - moderate
     - The script repairs on the placed edit, then routes, and repeats. Fill
       and GDS come last.
     - sign-off routing of each ECO level (R12)
   * - ECO-7
     - A full refill breaks the frozen placement and the 1% goal.
     - moderate
     - Only the fillers under new cells are removed, the gaps are refilled,
       and the goal counts logic cells without fill and taps. The frozen
       table names each removed cell with its reason.
     - sign-off frozen and goals of each ECO level
   * - ECO-8
     - A new flop unbalances the scan chains.
     - moderate
     - The new flops go into the shortest chains that pass the register
       file.
     - the scan shift simulation of each ECO netlist, with its chain lengths
   * - ECO-9
     - The notch can leave one weighted pair, whose slope denominator is zero
       while the sum of weights is not, and the base's test (sum of weights
       zero) would send that pair's DGD as a result.
     - moderate
     - In the ECO revision, no result and a zero mean follow a zero slope
       denominator, which covers a zero sum of weights.
     - cases ``notch_one`` and ``notch_all`` in run ``notch``, and two-beat
       frames in run ``malformed``
   * - REL-1
     - The ECO revision's ``files.synth`` was a free resynthesis of its
       sources, which rebuilt the fit's closing multiplier in another
       structure than the layout's, and ``equiv`` left 39 of its registers
       undecided.
     - serious
     - Each ECO level's ``files.synth`` is a reference netlist: the start
       level's reference with the changed registers' cones from the patched
       synthesis, dead gates swept (ECO notes, "Reference netlists").
     - ``equiv`` on ``pmon_eco1`` and ``pmon_eco2`` (R15), and the own
       proofs ``make equivalence-reference-pmon_eco1``, ``-pmon_eco2`` and
       ``-pmon_eco2_alone``
   * - REL-2
     - 1,394 of the 2,235 hold buffers end at SRAM inputs, some repaired far
       past need (``wd_in[51]`` at +87.8 ps at FF), cause not traced.
     - moderate
     - Traced on release 1.2 (599 of 1,535): the macros were clocked 2 to
       28 ps after their write data registers at FF. The tree stage now
       hangs the SRAM branches on their own root buffer and tunes them to
       a 45 ps lead. 241 of the 246 pins still buffered would meet the
       margin without them on the extracted layout; that part, global
       routing's estimate, stays open.
     - R20 (``scripts/hold_buffers.py``, ``scripts/hold_trace.tcl``): 260
       SRAM-input and 794 hold buffers in all on the base
   * - REL-3
     - No record showed which paths set the setup and hold slack.
     - moderate
     - Short path excerpts from the release runs, with clock latencies.
     - R15, "Worst paths" (``scripts/worst_paths.py``)
   * - REL-4
     - The own equivalence check gives no answer on ECO 1's netlist against
       the ECO 2 sources.
     - minor
     - Kept as a listed miss: the reference method does not touch that
       target.
     - ``make equivalence-eco-fails`` (fails, R14); not run again
   * - REL-5
     - The released grid carries full-length power straps on M7, against
       signals on M1 to M7 and power on M8 and M9.
     - serious
     - Two further grid attempts, with M8 reaching M5 by via stacks and no
       M6 straps. Attempt 2 (M5 straps of 0.12 um at 5.4 um) met the deck
       and the IR limit but left one or two tracks of M6 overflow at global
       routing; attempt 3 (M5 straps of 0.216 um at 10.8 um, half the
       stacks, three columns of cuts) routed without overflow and is the
       flow's grid. The grid stage and the floorplan check stop on a supply
       shape on M6 or M7 longer than a landing.
     - R16, R17; ``make check-grid-fails`` (both checks fail on a copy with
       an M7 strap); the floorplan check's ``power_on_m6`` and
       ``power_on_m7`` rows; release 1.2 signed off on the new grid (R18)
   * - REL-6
     - R09's 1.59 um M6 landings break M6.W.2 and V7.M7.EN.1.
     - moderate
     - Stacks limited to five rows of cuts, so that a landing is 0.37 um,
       within 0.64 um.
     - sign-off drc on attempts 2 and 3, in two draws of 90 windows each
       (R16, R17): no marker of either rule
   * - REL-7
     - Comparing ECO 1's reference with the ECO 2 synthesis meets the same
       undecided multiplier.
     - moderate
     - One comparison a level gives one register list to the reference and
       the layout script; an undecided register keeps its start cone, is
       listed, and is proved by the own check of the reference, which gates
       ``make signoff``.
     - the 49 listed ``pmon_eco2`` registers in the proof's log
       (``tools/logs/equivalence-reference.txt``, R15)
   * - REL-8
     - The configurations and the plan named the free synthesis as
       ``equiv``'s reference.
     - moderate
     - ``files.synth`` of each ECO level names its reference netlist, and
       the ECO notes and the plan say so.
     - ``signoff/pmon_eco1.toml``, ``pmon_eco2.toml``,
       ``pmon_eco2_alone.toml``; ``equiv`` in R15
   * - PW-1
     - A macro clock pin loads 25 fF, and even the kit's largest clock gate
       gives about 80 ps of clock slew into it at TT, against the 60 ps
       that sign-off allows.
     - serious
     - Each SRAM gate drives its macro through a clock buffer placed at the
       clock pin. The tree stage finds the macro clock pins behind their
       gates and stops if any of the 16 is missing.
     - sign-off ``clocks`` and ``electrical`` on every level (R21);
       ``make check-tree-fails`` (the stop, on a copy with one macro clock
       pin on ``clk_core``)
   * - PW-2
     - A bank's three macros stand in three channels, so one gate for a
       bank would need 47 um arms and about 27 ps between its near and far
       macro.
     - moderate
     - One gate a macro, each in its own macro's channel, the three of a
       bank on the bank's chip enable.
     - the floorplan check's ``sram_gate_count`` and
       ``sram_gate_channel_faults`` rows; ``make check-gate-fails`` (one
       gate moved out of its channel); the own clock tree check's skew
       over every sink, macro pins included
   * - PW-3
     - A results buffer's two macros have separate enables, so one gate on
       the low macro's enable would leave writes of bins 256 to 511
       without a clock edge.
     - moderate
     - One gate for each results macro, on that macro's own enable.
     - unit bench ``results_gates_tb`` (writes and reads in both halves
       after an idle stretch, bins 255 and 256 back to back, a window read
       beside writes, each check seen to fail on a broken copy) and
       ``bank_gates_tb``; the top-level bench's results window
   * - PW-4
     - ``pmon_eco2_alone``, which ships if ECO 1 is not approved, was left
       out of the rebuild and never ran power.
     - moderate
     - It is rebuilt with the other levels, with its reference netlist and
       its [frozen] table, and runs its sign-off subset with power.
     - R21
   * - PW-5
     - The power estimate took 5% SRAM activity, where a one-frame window
       gives 1.95%.
     - minor
     - The plan takes the activity from the measured workload (1.94%,
       R19) and estimates 37.9 mW with the gates.
     - R19 (before) and R21 (after), power by unit
   * - PW-6
     - The SRAM gates' enables come from access logic, partly on the
       accumulator's gated clock, against the rule that a gate's enable
       comes from an ungated register.
     - minor
     - The plan (section "Power") and the units document name the
       exception, which is safe because no register sits behind these
       gates.
     - the four-state reset check with the gates idle and open (enables
       known after reset)
   * - E3-1
     - The patched synthesis uses the whole library (AND2, OR2, AO21, OA21,
       AOI22, NAND3 at any size), and the spares cover seven functions at
       x1, so a nearest-first assignment of its cones stops at the first
       other cell. In ECO 2, 2 of 13 new gates found a spare of their
       function within reach.
     - serious
     - The script forms only the difference logic on existing nets and maps
       it with a library of the spares' functions. The synthesized cones
       serve the reference netlist only.
     - R22 (the ECO 3 run, spares by function and cluster, the mapped logic
       checked against the patched synthesis); ``make
       eco-metal-no-spare-fails`` (nine AO22 asked for, four placed);
       ``make eco-metal-check-fails`` (one AOI21 of the mapped logic made an
       OAI21)
   * - E3-2
     - The floorplan and scan check walks from QN to the next SDFH SI
       through buffers and inverters only, so a spare mux and a DFFHQN end
       the chain (``scan_chain_count`` fails), an inverter after QN fails
       ``scan_hops_inverted``, and a flop added to a chain that ECO 2 had
       lengthened breaks the one-flop balance.
     - serious
     - The spare flop with its non-inverting AO22 mux counts as one chain
       position and the check follows it. QN goes straight to the next SI,
       and the shortest clk_core chain near the register file takes it.
     - the floorplan and scan check and the scan shift simulation on
       ``pmon_eco3`` (R22), and the check without the spare rule seen to
       fail on it
   * - E3-3
     - The register file's gated clock gives one edge for a lone saturation
       event. The flag sets at that edge, but an interrupt term formed from
       the flag's output still sees 0, and the next edge may come a frame
       (about 1,490 ``pclk`` cycles) later.
     - moderate
     - The core interrupt is formed from the next-state values of the flag
       and the new enable bit.
     - run ``saturation_irq`` (a lone saturating beat raises ``irq`` within
       four ``pclk`` cycles), on the patched RTL and on ``pmon_eco3``'s
       final netlist, and failing on ``pmon_eco2``'s (``make
       eco-bench-start-fails``)
   * - E3-4
     - Routed databases are rebuilt, so a later change to the base would
       rebuild ``pmon_eco2`` with every cell moved, and ECO 3's base-layer
       check against that rebuild would still pass.
     - moderate
     - A committed fingerprint of the taped-out ``pmon_eco2`` placement
       (``eco/pmon_eco2.fingerprint``). The ECO 3 rule stops on a
       difference, and the final layout is checked against it too.
     - ``make eco-fingerprint-fails`` (one cell moved by one site);
       ``base-layers`` own check of ``pmon_eco3``
   * - E3-5
     - The fit's spares are about 50 um of route away, not 37. A round trip
       costs some 170 ps at SS with x1 drive.
     - minor
     - The script budgets a fit spare at 1.7 ps a micron there and back and
       takes it only within the start slack of the registers that the cell
       feeds, less 50 ps.
     - R22 (the one fit spare taken, its estimate, and the worst paths
       through the spares at SS)
   * - SG-1
     - A pipeline register does not fit the paths that fail. Each CORDIC
       stage does two 40-bit iterations, and the worst paths lie in its
       stages and the square root's. A register in every stage adds about
       1,000 scan flops (some 365 um²), taking the starting utilization from
       46.0% to about 46.9% on the frozen core. One in the bank's
       read-add-write loop changes which bin the single-port macro writes
       against each read, and one in the accumulate-and-select loop breaks
       the slot schedule.
     - serious
     - A speed patch for the CORDIC and square root, if needed, is a faster
       iteration (the second direction chosen by carry-select) sized
       against the room; no register goes into a loop.
     - R23: the placed and routed runs with the starting utilization
       (46.46%); no class failed after the first run, so no speed patch
       was written and the RTL of ``pmon_fast`` is that of ``pmon_eco3``
   * - SG-2
     - ``pmon_fast`` applies ECO 1, which still waits for its approval, so a
       refusal after tape-out would need a respin.
     - serious
     - The patch list is one setting (``FAST_PATCHES``), and a build
       without ECO 1 (``pmon_fast_no_eco1``) is carried through placement at
       833 ps on the final settings with its timing recorded.
     - R23, the build without ECO 1
   * - SG-3
     - The budget understated the loss: the uncertainty is fixed and the
       derate scales with a path's own delay, so every path loses the full
       76 ps, and the worst CORDIC path of the released layout comes out
       near -45 ps. The plan read the back end's launch clocks as 40 ps late
       (265 ps against a mean of 227 ps at SS).
     - moderate
     - The clock schedule is the first lever, with the hold at FF that each
       change costs; Vt and sizing on the CORDIC and square root are part
       of closure.
     - R23: paths by class and clock arrivals by unit of release 1.4's
       ``pmon_eco3`` timed at 833 ps and of each ``pmon_fast`` run
   * - SG-4
     - The power goal scaled fixed power with the clock: 19.2 mW of SRAM
       allowance and about 2.2 mW of leakage do not rise with frequency,
       so 42 mW scales to 43.9 mW, not 46.
     - moderate
     - The goal is 44 mW, named in the specification's section "Speed
       grade 1.2 GHz" and in the level's limits.
     - ``power_mw`` at sign-off of ``pmon_fast``, with the breakdown by unit
       in R23
   * - SG-5
     - The fingerprint covers ``pmon_eco2``'s placement only, so a router or
       constraint setting made for the speed grade could change the
       released levels' wiring and views unseen.
     - moderate
     - The speed grade's settings live in files of their own, the shared
       constraints' period defaults to 909 ps, and digests of each released
       level's final DEF and netlist from release 1.4's build are committed
       with their generator and checked by ``make signoff``.
     - ``make release-digests-fails`` (one cell of ``pmon_eco1`` moved); the
       digest check of the clean ``make signoff`` run
