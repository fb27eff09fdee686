=============
Design review
=============

The plan of Chuncheonite-FLL was reviewed before design work by reviewers who
had only the requirements and the plan. They worked normal operation, limits,
errors and mode changes, and the area, timing and power budgets through
concrete cases, and reported only faults they could show. Rows R1 to R19 come
from that review. A second review of the revised plan added rows S1 to S4,
and later reviews of the plan's changes added rows D1 to D7, O1 to O7,
E1 to E5 and, for revision B of the 64-channel part, B1 to B6 and L1 to L6.
All fixes are now part of the design specification and the interface
specification.

The last column names the checks that cover each row and run today. These
are the testbench runs, which all pass on the RTL in sign-off's testbench
check, the model's bank-map check, the bank assertions in ``fft_engine`` and
the floorplan check. Where the covering check has not run yet, the row says
so.

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - A reset of one domain left the other side's FIFO pointer, so with
       write pointer 11 and read pointer 9 a core reset made the intake read
       9 stale entries again and a link reset gave 7 phantom frames.
     - Both sides of each FIFO are cleared by either reset (see S2).
       ``link_rx`` writes nothing while cleared and waits for ``in_valid``
       low before it takes a header, so a release in mid-frame cannot take an
       I beat as a header.
     - ``reset_core``, ``reset_link``
   * - R2
     - serious
     - A lost frame shifted the channel's code phase for good, and since the
       L5 pilot code has zero lag-1 autocorrelation the carrier line vanished
       and the peak moved by 12.8 bins or more without any report.
     - The header carries the epoch modulo 20, and the intake uses bit
       (code phase + epoch) modulo 20.
     - ``errors``
   * - R3
     - serious
     - An SPI read during a core reset returned a value that looked valid,
       and a write could be performed after the reset had ended.
     - A request is not handed over while the core is seen in reset, a read
       that sees the core in reset at its turnaround reads zero with the
       turnaround byte's flag set, and the core's copy of the request follows
       the synchronized request during the reset.
     - ``reset_core``
   * - R4
     - serious
     - March C- on both ports of a bank at once put them on the same word in
       one cycle, which the macro does not arbitrate, and port A's equal write
       hid a stuck bit in port B's write data.
     - March C- on port A, then on port B of the banks with port A idle
       (2,560 cycles more).
     - ``mbist`` (a clean run on the RTL). The run with a faulty memory model
       on the netlist has not run yet.
   * - R5
     - serious
     - Pass 1 had no previous pass to scale from, so ``x[32]`` = 32767 +
       j32767 times ``W^32`` gave 46,340 and wrapped, and stripping the code
       from -32768 gave +32768.
     - Pass 1 always shifts by one bit, and the intake saturates to 16 bits.
     - ``errors``, with full-scale windows
   * - R6
     - serious
     - The power virus did not access every SRAM every cycle, since the
       banks' read ports rest 149 and their write ports 88 of 600 cycles, so
       the hot spot was 6.0 mW short.
     - The sign-off power configuration adds full-rate access power per macro
       (8.4 mW and 7.9 mW). The workload feeds epochs back to back and its
       power window is the busy span.
     - Not run yet (sign-off power and IR drop on ``workload``)
   * - R7
     - serious
     - 40 um halos on both macros of a ring pair filled the 70 um channel, so
       no capture register could sit at the pins and ten read-data pins per
       macro would carry more than 0.064 pF.
     - Channels of at least 100 um, with 10 um halos on pin edges and 40 um
       on the others.
     - Not run yet (pin capacitance in sign-off's electrical check)
   * - R8
     - serious
     - The peak's neighbours were read during the next frame's pass 1, so a
       lone channel waited a whole epoch and broke the 800-cycle bound.
     - The read-back starts as soon as pass 8 ends, on a free bank read port.
     - ``latency``
   * - R9
     - minor
     - An all-zero window divided 0 by 0, and the loop integrated half a bin
       at each update.
     - Ties go to the lowest bin, a zero denominator gives zero, and the loop
       holds its state and flags the result.
     - ``errors``
   * - R10
     - minor
     - A separately gated BIST clock would have been timed from the wrong pin,
       because the macros' read arcs start at ``A_CLK`` and ``B_CLK``.
     - Each BIST clock pin is on its port's clock net.
     - Not run yet (sign-off timing in the ``mbist`` mode)
   * - R11
     - minor
     - A BIST start during traffic sent March data through the engine and
       left every loop state wrong.
     - A start is refused unless the intake is disabled and the units are
       idle (see S3), and the memory clear follows each run.
     - ``mbist``
   * - R12
     - minor
     - The read budget quoted the ring macro, but the banks give 5.26 to
       5.57 ns at slow and leave about 1.1 ns after a scan flop's setup.
     - Figures corrected, and each macro output is captured at the pin
       edge.
     - Not run yet (sign-off timing at slow with scan flops, OCV and
       uncertainty)
   * - R13
     - minor
     - The macro inputs need 0.85 to 1.0 ns of hold at slow, which costs
       1,300 to 2,700 delay cells outside the cell estimate.
     - Macros may be clocked up to 0.4 ns early within the skew target, and
       the padding is counted on top of the estimate.
     - Not run yet (sign-off hold timing at slow and fast)
   * - R14
     - minor
     - MISO launched on the falling edge left 4.77 ns against a path of 4.6
       to 4.8 ns.
     - MISO launches on the rising edge, which leaves 55 ns.
     - ``spi``. Sign-off timing on ``spi_miso`` has not run yet.
   * - R15
     - minor
     - The die size left out the bond pads and the seal ring offset, so
       2.2 by 2.7 mm was planned where about 2.46 by 2.92 mm was needed.
     - Die derived with the bond pads and the seal ring offset, 370 um on
       each side of the core.
     - Floorplan check (die aspect)
   * - R16
     - minor
     - Sign-off's utilization figure divides by the whole core and reads about
       48.6% where 52% is meant.
     - Utilization is defined over the core less the keep-out and measured by
       the project's floorplan check.
     - Floorplan check (utilization)
   * - R17
     - minor
     - The common bank map (parity of all bits, parity of even bits) put
       points 3 and 132 into one bank and points 4 and 131 into another when
       pass 1 started at an odd ring position.
     - Bank ``{parity(i[7:1]), i[0]}``, which gives four banks at both
       parities of the window start.
     - The model's bank-map check, which fails on the plain parity map, and
       the bank assertions in ``fft_engine`` in every testbench run
   * - R18
     - minor
     - Pass 8 needs four squared magnitudes per cycle, that is eight 16 x 16
       squarers that the estimate lacked.
     - All twiddles of pass 8 are 1, so the lane multipliers compute the
       squares.
     - Every testbench run that compares results with the model
   * - R19
     - minor
     - The update queue was not sized, and with no back-pressure on the input
       link an epoch in which every channel closes at once needs one entry
       per channel.
     - A queue of ``NUM_CHANNELS`` entries.
     - ``workload``
   * - S1
     - serious
     - The ring and loop SRAMs were not initialized after power-up or a core
       reset, so a channel's first windows and loop state came from random
       contents.
     - Memory clear of the ring and loop macros after each core reset and
       each BIST run, with the input held off until it is done.
     - ``reset_core`` and ``mbist`` (traffic after a reset or a BIST run
       matches the model from cleared memories), and sign-off's gate
       simulations, which start every memory from random contents.
   * - S2
     - serious
     - The asynchronous assertion of one domain's reset reached the FIFO side
       of the other, running domain, which could then see its pointers change
       at any point of its clock cycle.
     - Each side is cleared asynchronously only by its own reset, and by the
       other domain's reset through a two-stage synchronizer in its own
       clock.
     - ``reset_core``, ``reset_link``. Sign-off's clock-domain crossing
       check has not run yet.
   * - S3
     - minor
     - A BIST start was accepted while the last update still used the banks
       and the loop SRAM.
     - A start is accepted only with the intake disabled, the queue empty, and
       the engine, discriminator and loop idle.
     - ``mbist``: 28 starts swept from 547 to 635 cycles after a frame's last
       beat are refused or leave the result equal to a reference; with the
       older condition seven results came out wrong.
   * - S4
     - serious
     - Chip fill was placed inside the northeast keep-out.
     - Fill is excluded from the square on every layer, and the final GDS is
       checked empty there.
     - The keep-out check of the final GDS (every layer, Activ and GatPoly
       included), which fails on a GDS with one shape put into the square.

Review of the 64-channel derivative and of the scan test accounting
-------------------------------------------------------------------

The plan's sections on the derivative at 64 channels and on the scan test
patterns were reviewed once, before that work, by one reviewer who had only
the requirements and the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - D1
     - serious
     - The memory BIST drives the macros through their BIST pins and the
       patterns take the macros as unknown, so no test reaches the macros'
       functional inputs. Address bit 0 of a ring macro stuck at 0 leaves
       its eight channels with half of every window wrong, and every test
       passes.
     - In the 64-channel part, from release 2.1, every live macro input is
       observed by scan through XOR trees into observation flops (plan,
       section "Observation of the macros' inputs", and rows O1 to O7). The
       logic fed by the read data stays ATPG-untestable. In the 48-channel
       part the faults observable only through a macro stay in the
       denominator, and D1 stays a listed limitation.
     - 64 channels: ``make atpg`` of release 2.1 on the final netlist, with
       the macro shadow split into the input side (1,317 classes left)
       and the read-data side (3,107), and the planted fault on a
       padding cell's output detected (row O1). 48 channels: the macro
       shadow class of release 1.3 (5,704 classes), not covered.
   * - D2
     - serious
     - A second design, or a second level whose outline comes only after
       its synthesis, would make the first ``make signoff`` fail at a level
       and leave the repository not signed off although the 48-channel chip
       is unchanged.
     - The derivative is a second configuration of the one design
       (``CONFIG=fll_chip64``), not a level. ``make signoff`` kept building
       the 48-channel configuration until the 64-channel one passed, and
       from release 2.0 builds the 64-channel one, with ``CONFIG=fll_chip``
       for the other. The README gives each configuration's status apart.
     - Release 2.0: ``make signoff`` and ``make signoff CONFIG=fll_chip``,
       each from a clean checkout of 5453ed3, both SIGNOFF PASS (run record
       "Release 2.0").
   * - D3
     - minor
     - A register stage on the ring's read bus in shared RTL would add 64
       flops and one cycle per update to the 48-channel chip, whose rebuild
       would then no longer match its release.
     - The stage may only sit behind a parameter that is 0 at 48 channels.
       The placed and routed read bus from the northern pair meets timing
       with 2.9 ns to spare, so no stage was added and the RTL is shared
       unchanged.
     - The 48-channel final DEF and netlist rebuilt byte for byte equal to
       release 1.2's, which is stronger than an equivalence run. Bench
       ``latency`` and ``workload`` give 628 and 550 cycles at both sizes.
   * - D4
     - minor
     - The plan quoted 35,200 busy cycles per epoch from the measured 550
       cycles per update while the budget gives 600 (38,400).
     - Both figures are given, and the bench's figures are held to 640 and
       800.
     - Bench runs ``workload`` (550 cycles) and ``latency`` (628 cycles) at
       64 channels, in sign-off's bench check of ``fll_chip64``.
   * - D5
     - minor
     - The flop count and the cell area came from different bases, so the
       derived die could be 2,489 x 3,105 um as well as 2,489 x 2,997 um.
     - The cell area, the flop count and the outline are all taken from the
       64-channel synthesis, with every flop at its scan size.
     - Trial synthesis record at 64 channels (6,250 registers, 704,366 um2),
       and the floorplan script, which derives the outline (2,489.28 x
       3,001.32 um).
   * - D6
     - minor
     - The floorplan section gave the FFT strip as 580 um and the derivative
       474 um. With 580 um a core below about 2,170 um would be too short.
     - One figure, 474 um as built, and the floorplan script checks the
       derived height against the least height.
     - The floorplan script's least-height check of the 64-channel core, in
       every flow run of the derivative.
   * - D7
     - minor
     - With ``test_mode`` = 1 the link domain runs on ``clk`` and its reset
       synchronizer is bypassed, so an open ``link_clk`` path passes the
       chain test, the patterns and the BIST, and the coverage figure does
       not show it.
     - A functional pattern with ``test_mode`` = 0 (an input frame at the
       west pads and its result frame at the east pads) is part of the STIL
       file. The faults blocked by the test-mode constants are reported on
       their own line.
     - ``functional_link`` in the STIL file, simulated on the final netlist
       at slow and fast with SDF in ``make atpg``. It is not fault
       simulated, so its detections are not counted.

Review of the 64-channel release and of the observation of the macros' inputs
-----------------------------------------------------------------------------

The plan's sections on the release of the 64-channel part and on the observation of the macros'
functional inputs were reviewed once, before that work, by one reviewer who had only the
requirements and the plan. Rows O1 to O6 concern the observation points, which release 2.1
built into the 64-channel part. The last column names the release 2.1 runs that cover them (run
record "Release 2.1").

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - O1
     - serious
     - Trees tapped on the synthesized netlist miss every cell added later
       between the tap and the pin, the hold padding above all. A stuck
       output of the second padding cell on address bit 0 of ring macro 7
       leaves channels 56 to 63 with half of every window wrong while the
       tree reads the right value.
     - Each tap sits on the net that ends at the macro pin in the final
       netlist. Hold repair and the ECO put their delay cells upstream of
       the tap, or the tap moves onto the pin's net after them.
     - ``make observe-taps`` on the final netlist: all 2,431 live input
       pins, on 1,487 nets, have their own net read by a tree of their
       macro; its bad-input run, with one tap moved upstream of the hold
       padding at a ring macro's address pin, fails. ``make atpg``: both
       faults on the output of the padding cell ``hold18413`` at
       ``A_ADDR[5]`` of ring macro 7 are detected, and the STIL file fails
       on a copy of the netlist with that output stuck. In this layout bit 0
       of that macro has no padding cell (an inverter drives it), so the
       planted fault takes the first padded address bit.
   * - O2
     - serious
     - Observation points in the 48-channel configuration would change its
       released netlist and chain order, so its rebuild would no longer
       match release 1.3 and its patterns would no longer fit its chains.
     - The step is a layout setting, on for ``fll_chip64`` alone.
     - The 48-channel layout rebuilt with the release 2.1 flow has its final
       DEF and netlist byte for byte equal to release 1.3's (run record
       "Release 2.1"). D1 stays a listed limitation of that part.
   * - O3
     - serious
     - The 64-channel core was sized at exactly 52% without the 41,300 um2
       of observation cells, so the floorplan would read 53.1%, and a
       re-derived outline would exceed the die-area goal.
     - The outline stays the one fixed at RTL freeze. The starting
       utilization is measured on the freeze netlist, and the floorplan's
       utilization with the observation points is reported beside it.
     - The floorplan reports 52.0% on the frozen netlist and at most 53.4%
       with the observation points; the floorplan check of the placed layout
       reports 55.4% without them and 56.5% with them in the final layout. Sign-off's die-area goal passed on the unchanged die.
       The global route had no overflow, with 770 congestion markers
       against 476 in release 2.0, and the detailed route no violation.
   * - O4
     - minor
     - Sign-off's rtl check and the project's equivalence would find about
       251 unmatched registers.
     - The observation flops are listed as inserted test points, compared
       with ``scan_en`` and ``test_mode`` held at 0, and their capture rests
       on fault simulation alone.
     - Sign-off's equiv and rtl checks passed in the release 2.1 run with
       the flops listed under ``[[inserted]]``. The CI equivalence holds
       ``scan_en`` and ``test_mode`` at 0 as before, passed on the final
       netlist and failed on its bad input (``make equivalence-final
       equivalence-final-bad``).
   * - O5
     - minor
     - The power virus opens every clock gate, but the observation gate
       stays closed in functional mode, and the trees on the ring macros
       toggle only at the ring's simulated activity, 1 to 2 mW short.
     - The gate stays closed as designed, and the trees' power at
       full-rate macro access joins the fixed macro-power addition.
     - ``make observe-power``: 3.46 mW over the trees at full-rate access,
       added as 0.33 mW per single-port macro and 0.25 mW per bank. The IR
       report of release 2.1 (VDD 1.103% and VSS 0.976% at 1.25 times 189.0 mW) states the addition and that the gate
       stays closed in functional mode.
   * - O6
     - minor
     - The plan's section on scan test patterns still said that
       multi-capture patterns cover the macro inputs, and row D1 named them,
       although none were made.
     - One mechanism, observation by scan in the 64-channel part.
     - This table: row D1 names observation by scan as its fix, built in
       the 64-channel part in release 2.1.
   * - O7
     - minor
     - Both parts' hand-off views name their cell ``fll_chip``, so a library
       that holds both resolves it to whichever was read last.
     - The integration notes say that an integration library holds one
       part's views at a time.
     - Integration notes, section "Hand-off views".

Review of metal-only ECO 1 (loop hold)
--------------------------------------

The plan's section on metal-only ECO 1 was reviewed once, before that work, by one reviewer who had
the requirements, the plan and the project as released at 2.1, but not its database. The hold was
worked through the loop's pipeline cycle by cycle and held: one sample of the hold per update drives
the state write, the old frequency word and Z together. The last column names the release 2.2 runs
that cover each row (run record "Release 2.2").

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - serious
     - The pattern generator takes every non-scan ``dfrbp_1`` for a spare
       flop, so the new register and the logic that only feeds it drop out
       of the coverage denominator, and the functional pattern writes only
       ``CTRL`` = 0x0001. A die whose load enable never loads passes every
       test, and ``CTRL`` reads back 0x0001 as on an old die.
     - A non-scan flop with live pins is a functional flop whose faults, and
       those of the logic only it reads, stay in the denominator on a line
       of their own. The functional pattern writes 0x0005, reads it back,
       sends a frame that must come back held, writes 0x0001 and sends a
       frame that must come back updated, then reads ``CTRL`` again after a
       ``KP`` write with bit 2 set. It is fault simulated, and only its
       detections credit the new logic.
     - ``make atpg`` of release 2.2: the register's 22 classes (31 faults)
       stay in the denominator, and the pattern's fault simulation detects
       20 of them (29 faults), both stuck values of the load enable's
       select among them. The load enable's select is
       on the active-low CTRL write enable, so "never loads" is the select
       stuck at 1: the fault simulation detects it, and the pattern's STIL
       simulation at slow fails on a netlist with it planted
       (``atpg-load-enable-bad``). The pattern passes at slow and fast.
   * - E2
     - serious
     - The kit's fanout limit of eight holds on clocks, and the clock tree
       built leaves of up to eight sinks. The leaf of the other ``CTRL``
       bits would get nine, and a long new wire could pass the 150 ps
       clock-pin slew. Reset, write-data and write-enable taps meet the same
       limit.
     - Every tapped net is chosen by a query on the 2.1 database, the clock
       from the ten nearest leaves of the ungated core clock with at most
       seven sinks, taking the one with the lowest expected slew. The
       script reports each tap's loads and the leaf's slew before it routes
       and stops past eight.
     - The ECO script's report (the leaf ``clknet_leaf_272`` at 8 sinks, 74
       ps expected and 72 ps routed; write enable 5, decode 4, write data 4,
       reset 8 loads) and its run on ``ctrl_intake_en``'s full leaf, which
       stops at nine loads (``make eco-full-leaf-bad``). Sign-off's
       electrical and clocks checks passed (clock-pin slew 101.5 ps at
       typical).
   * - E3
     - minor
     - Z meant "the window was all zero" with phase 0 and exponent 1. Under
       the hold a live channel gives Z with a real phase and exponent, which
       a check written from the interface rejects, and a host that reads Z
       as "no signal" marks every channel lost.
     - Z means that the loop held its state, for an all-zero window or the
       hold. Phase 0 with exponent 1 stays the all-zero window's.
     - Interface specification, section "Loop hold"; the bench's ``spi``
       run checks held frames with the transform's phase and exponent and a
       held all-zero window with phase 0 and exponent 1, against the model.
   * - E4
     - minor
     - The bench already has the twelve runs that sign-off allows, so a
       thirteenth run for the hold fails the design check.
     - The hold test is folded into the ``spi``, ``tracking`` and
       ``reset_core`` runs.
     - Sign-off's design and bench checks of ``fll_chip64_eco1`` passed
       (twelve runs).
   * - E5
     - minor
     - The project's layout equivalence pairs registers by name. The
       resynthesized reference names the register and the layout keeps the
       spare's instance name, so both stay unpaired and the points that read
       them end inconclusive.
     - The compared copy names the spare flop after the register that drives
       the same net in the reference.
     - ``make equivalence-final`` of the ECO: equivalent register by
       register (6,256 registers paired), and the copy with one gate changed
       not equivalent.
   * - B1
     - serious
     - With the loop hold in the RTL, the ECO patch, written against the
       release 2.1 text, no longer applies, so the release 2.2 part does not
       build. A rebuilt base that is only equivalent would let the ECO script,
       which finds its taps and spares by query, wire other nets on other
       cells, and the 2.2 metal layers would no longer match the held wafers.
     - The older parts build from a frozen copy of the release 2.1 RTL, model
       and bench, every revision B flow change is a setting of
       ``fll_chip64b`` alone, and each older build fails if its final DEF or
       netlist differs from the hashes recorded at its release.
     - The hash check in ``make final`` of each older part, with
       ``make release-hashes-bad`` failing on a DEF with one cell moved, and
       the release 3.0 runs of ``make signoff CONFIG=fll_chip64_eco1`` and
       ``CONFIG=fll_chip`` (run record "Release 3.0").
   * - B2
     - serious
     - The plan blamed one observation clock gate spanning the core, but
       release 2.1 has 13, one per macro. Each gate and the level behind it
       sit below the deepest ungated point, and the builder balances every
       sink to that depth. Cluster gates would need the same depth, and
       leaving their branches out of the balance would put the observation
       flops about 0.26 ns late at fast against their chain neighbours.
     - The gates leave the core clock before the tree is built and get a
       tree of their own from the clock pad, balanced by the second build and
       the hold repairs of every mode.
     - The clock stage's levels per branch (run record "Clock tree of
       revision B"), the own skew script at slow and sign-off's scan-mode
       hold at fast in the release run.
   * - B3
     - serious
     - Moving a bank's observation flops to its far side drags the XOR cells
       and up to eight tap nets per tree around the bank, where only Metal5 is
       free, and lengthens the bank's input nets.
     - The trees and their flops stay at the pin edges. The congestion
       between banks 0 and 1 is fixed by a density cap in the channel.
     - Global route's markers against release 2.1's 770 (run record
       "Congestion of revision B") and sign-off's slew check.
   * - B4
     - minor
     - The plan left the 2.2 part's zero-window fault as needing 64 zero
       subsums, but the memory clear after a core reset zeroes the ring.
     - One frame of zero subsums right after a reset, which the bench shows
       to give an all-zero window, joins the 2.2 functional pattern with the
       reset step.
     - The bench's ``reset_core`` run and the fault simulation of the 2.2
       functional pattern.
   * - B5
     - minor
     - Dropping the revision tie cells' faults from the denominator would let
       a die with a broken revision bit pass production test, since an output
       stuck at the opposite value is detectable by reading ``REVISION``.
     - Only the stuck-at at a tie's own value leaves the denominator; the
       others stay and are targeted.
     - ``make atpg`` on revision B, with ``make atpg-revision-bad`` detecting
       a planted stuck revision bit and failing the pattern simulation.
   * - B6
     - minor
     - A bank moved for the congestion fix would take its Metal5 straps, via
       stacks and the finer FFT-strip strap pitch with it, so the grid would
       no longer be release 2.1's.
     - No bank moved (the fix is a density cap), so the grid is release
       2.1's and the IR hot spots keep their places.
     - Sign-off's grid and IR checks of revision B in the release run.

Review of revision B's loop arithmetic and BIST enables
--------------------------------------------------------

Revision B's frequency loop floored both of its steps, so a positive error below 4096 / ``KI``
units stood for ever, and the macros' BIST enables had no timing bound in any mode. The plan's
new sections "Frequency loop" and "Memory clear" and the constraints of the BIST enables were
reviewed once, before their layout, by one reviewer who had the requirements, those sections and
the macros' Liberty. The loop was worked with a model of its arithmetic on constant tones and
ramps, and the enables edge by edge through the memory clear and the March runs. The units and
the 8-bin range of ``rate``, the rest states with ``KI`` > 0, the ramps, the enables' rise and the
order of the two ports' March runs held.

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - L1
     - minor
     - With ``KI`` written to 0 after the loop has tracked a ramp, ``rate``
       keeps adding to ``freq``, so the loop does not rest where ``e * kp``
       rounds to 0 as the section said (1 Hz/s ramp, ``KP`` = 64: it rests
       at ``e`` = -67).
     - The section says that ``rate`` keeps its last value, and gives the
       first-order rest band only for ``KI`` = 0 since the memory clear.
     - The text alone. No run writes ``KI`` with 0 while ``rate`` is not
       0; ``pull_in_ki0`` covers the first-order loop from the clear.
   * - L2
     - minor
     - With the two steps rounded apart, ``e * kp`` below 2^7 moves
       nothing, so at the reset gains (``KP`` 64, ``KI`` 4) the loop near
       lock is a double integrator without damping. From a tone 1 bin away
       it cycles for ever with ``e`` in -1 to 1 and ``freq`` within
       ±384 units.
     - ``rate'`` and ``16 * e * kp`` are summed in ``rate``'s unit and
       rounded once. A model of the loop then rests at ``e`` = 0 at the
       reset gains.
     - The model's check of the single rounding; the ``pull_in`` and
       ``tracking`` runs against the model.
   * - L3
     - minor
     - The widths of the sums were not stated. Rounding ``rate'`` =
       2^31 - 1 in a 32-bit adder wraps, and ``freq`` steps 16 bins the
       wrong way.
     - The section gives 34 bits for ``e * ki``, 35 before ``sat32`` and
       39 for the rounded sum, as the RTL has them.
     - The ``errors`` run, which holds ``rate`` at both limits.
   * - L4
     - minor
     - The largest setup time of the BIST pins is 0.9738 ns (``BIST_MEN``,
       slow), not 0.97 ns, the bound was rounded up, and that figure holds
       only for slews up to 0.595 ns.
     - The bound uses 0.974 ns and is rounded down, and the report of the
       enables fails on a slew beyond 0.595 ns.
     - ``make bist-enable-timing`` on every configuration.
   * - L5
     - minor
     - A bound that ignores clock latency and budgets only the skew limit
       misses the on-chip variation of both branches of the tree: with
       0.6 ns of skew and a 1 ns common trunk the launch clock is 0.82 ns
       later, and a path at the bound fails by 0.225 ns.
     - 0.35 ns comes off the bound for 5% on both branches of a tree of at
       most 3.5 ns, so it is 5.36 ns.
     - Sign-off's timing of the bound; the own skew script's skew over
       every sink of the core clock.
   * - L6
     - remark
     - "One cycle after the last operation" can be read as the edge that
       takes it, and ``mem_ready`` rises one edge before the clear's last
       write is taken. A core reset drops the enables at once, which the
       rule does not cover.
     - The section counts the edges after ``rst_n`` rises (last write on
       the bus at 258, taken at 259, enable falls at 260, first ring write
       of the intake at 262) and states the reset case.
     - The check inside the chip on every macro port in the bench runs with
       inside checks.

