==============================
Chuncheonite-FLL release notes
==============================

Release 3.2
===========

Release 3.2 lays revision B of the 64-channel part (``fll_chip64b``) out again with its core ring's
lines 5 um apart instead of 4 um, and replaces the revision B database of release 3.1. RTL,
constraints, outline, pad ring, pins, pin order, LEF abstract and package are those of release 3.1.
The release is signed off by ``make signoff`` in a clean checkout of commit 2c3620c, and its scan
patterns come from ``make atpg`` in a clean checkout of ee51342, whose final DEF and netlist equal
those of 2c3620c. Later commits changed only comments among the layout's inputs, and a build of
865d798 gave the same final DEF and netlist (run record "Revision B: space between the core ring's
TopMetal2 lines").

Verdict
-------

``make signoff`` rebuilt the release 2.1 layout to its hashes and gave SIGNOFF PASS for
``fll_chip64b`` (30 checks, figures recorded), with the frozen check holding pins, pin order and
outline to release 2.1 and the drc check running the own deck on space beside wide lines, and every
own check passed with each bad-input run failing as it must (exit 0). ``make signoff-release`` on
the same build gave SIGNOFF PASS with the release bars (31 checks). ``make atpg`` ended with exit 0:
every pattern passed at slow and fast with SDF, and each planted fault failed as it must. The kit's
extra DRC rules over the final GDS found no marker (``make drc-extra-rules``). The layouts of
releases 1.3, 2.1 and 2.2 rebuilt to their hashes at 3355a02. Revision B is signed off.

Changes since release 3.1
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Reason and effect
   * - Core ring
     - The ring's VDD and VSS lines, 10 um wide, run side by side on TopMetal2 for 1,785 um along
       the north and south sides. They were 4 um apart in every earlier layout, against the kit's
       recommended 5 um beside a TopMetal2 line over 5 um wide on a run over 50 um (TM2.bR), and
       are now 5 um apart. The outer line lies 1 um further out, 17.44 um from the pad cells. The
       grid stage comes early, so the whole layout was placed and routed again.
   * - DRC
     - The kit's deck checks TM2.bR and its rules on space beside wide Metal1 to Metal5 lines
       (M1.e, M1.f, Mn.e, Mn.f) with shielding on, which hides two wide lines side by side, so its
       runs passed the 4 um ring. Revision B's sign-off now runs an own deck for these 11 rules
       without shielding (``signoff/rules/wide_line_space.drc``).
   * - Hand-off views
     - The Liberty views are those of the new layout. The LEF abstract is unchanged.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Target
     - Limit
     - Release 3.1
     - Release 3.2
   * - Setup at slow with OCV, functional and BIST
     - 0 ns
     - +0.993 ns
     - +0.696 ns
   * - Hold at slow and fast, every mode
     - 0 ns
     - +0.314 / +0.098 ns
     - +0.125 / +0.019 ns
   * - Skew and insertion at slow (own skew script)
     - 0.6 / 3.5 ns
     - 0.337 / 2.696 ns
     - 0.255 / 2.418 ns
   * - Power at the power-virus workload, clock network
     -
     - 189.5 mW, 12.81 mW
     - 189.1 mW, 12.35 mW
   * - Static IR drop at 1.25 times the power-virus power, VDD / VSS
     - 2%
     - 1.107% / 0.986%
     - 1.100% / 0.981%
   * - Global-route congestion markers
     - no overflow
     - 199
     - 198
   * - Placed cells / cell area
     -
     - 53,244 / 869,890 um2
     - 53,400 / 869,324 um2
   * - DRC / LVS
     - no marker
     - 0 (TM2.bR: 2 outside sign-off) / 26 of 26 items
     - 0 (own deck included) / 26 of 26 items
   * - Stuck-at test coverage, collapsed / uncollapsed
     - 95%
     - 96.67% / 96.98%
     - 96.68% / 96.98%

The update interval and latency (550 and 628 cycles) and the die are unchanged. Revision B's own
aims of no worse than +0.087 ns of hold at fast and at most 2.4 ns of insertion are missed on this
layout (+0.019 ns and 2.418 ns), and its skew, setup and congestion aims are met.

Dies of the earlier releases
----------------------------

The dies of releases 1.3, 2.1 and 2.2 keep their 4 um ring and break TM2.bR at two places each,
the middle of the north and south sides of the ring. Their layouts are frozen, so this stays on
those dies. Everything else said of them under release 3.1 holds.

Known limitations
-----------------

- The dies of the earlier releases keep the floored loop and the 4 um ring, as above.
- Revision B's hold aim at fast (+0.019 ns against +0.087 ns) and insertion aim (2.418 ns against
  2.4 ns) are missed; the builder counts 11 levels of the core tree against the aim of 10, though
  no sink lies deeper than level 9.
- A ``REVISION`` tie output stuck at its own value, and the open output of each pair, leave the
  denominator by the usual rule; the opposite stuck value of every bit is detected.
- The logic that only a memory's read data reaches stays ATPG-untestable.
- The 48-channel part keeps design review row D1 as a limitation.


Release 3.1
===========

Release 3.1 lays revision B of the 64-channel part (``fll_chip64b``) out again with two mends of
its RTL and constraints, and replaces the revision B database of release 3.0. The outline, pad ring,
pins, pin order and package are still those of the release 2.2 die. The release is signed off by
``make signoff`` in a clean checkout of commit b32e9f5, and its scan patterns come from ``make
atpg`` in a clean checkout of 76e65f4, whose final DEF and netlist equal those of 8ad9df9; no later
commit changed an input of the layout (run record "Revision B: the loop's rest state and the BIST
enables' bound").

Verdict
-------

``make signoff`` rebuilt the release 2.1 layout to its hashes and gave SIGNOFF PASS for
``fll_chip64b`` (30 checks, figures recorded), with the frozen check holding pins, pin order and
outline to release 2.1, and every own check passed with each bad-input run failing as it must
(exit 0). ``make signoff-release`` on the same build gave SIGNOFF PASS with the release bars (31
checks). ``make atpg`` ended with exit 0: every pattern passed at slow and fast with SDF, and each
planted fault failed as it must. ``make signoff CONFIG=fll_chip64_eco1`` and ``make signoff
CONFIG=fll_chip`` at b32e9f5 rebuilt the earlier parts to their hashes and gave SIGNOFF PASS with
every own check passing (exit 0). Revision B is signed off.

Changes since release 3.0
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Reason and effect
   * - Frequency loop arithmetic
     - ``rate`` is now in 2^-28 bin and takes ``e * ki`` in full, with saturation at the signed
       32-bit range, and ``rate'`` and ``16 * e * kp`` are rounded once to nearest into ``freq``
       (design specification, section "Frequency loop"). Release 3.0 floored both steps, so a
       positive error below 4096 / ``KI`` units stood for ever (up to 4 bins at the reset ``KI``).
       With ``KI`` > 0 the only rest state on a constant tone is now a zero error, and the loop
       settles at the reset gains. ``KP``, ``KI`` and the state word keep their meaning and size.
   * - BIST enables of the macros
     - The path from the BIST sequencer to the 17 ``BIST_EN`` pins is bounded to 5.36 ns in the
       ``func`` and ``mbist`` modes, where the case analysis that held the pins constant left it
       untimed. The sequencer drops an enable at the edge after the one that takes the last
       operation, so the pin never changes at an edge at which its macro takes an access.
   * - Bench
     - The closed-loop runs ``pull_in`` (``KI`` = 64) and ``pull_in_ki0`` (``KI`` = 0) with
       ``KP`` = 1024 must bring the residual below 0.02 bins from epoch 1,300 on, the ``errors``
       run holds ``rate`` at both limits, and a check inside the chip holds every macro port's
       BIST enable to its rule.
   * - Fill
     - Revision B's Metal1 and Metal2 fill keeps 0.42 um from the wiring instead of 0.5 um, which
       lifts the one 800 um window that held 24.95% of Metal2 to 25.59%.
   * - Released parts' constraints
     - The 48-channel part, the 2.1 base and the 2.2 ECO time their modes with the mode files they
       were released with, in ``frozen/release-2.1/constraints``, and all three rebuild to their
       recorded hashes.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Target
     - Limit
     - Release 3.0
     - Release 3.1
   * - Setup at slow with OCV, functional and BIST
     - 0 ns
     - +0.663 ns
     - +0.993 ns
   * - Hold at slow and fast, every mode
     - 0 ns
     - +0.303 / +0.099 ns
     - +0.314 / +0.098 ns
   * - Skew and insertion at slow (own skew script)
     - 0.6 / 3.5 ns
     - 0.250 / 1.990 ns
     - 0.337 / 2.696 ns
   * - Power at the power-virus workload, clock network
     -
     - 188.9 mW, 11.65 mW
     - 189.5 mW, 12.81 mW
   * - Static IR drop at 1.25 times the power-virus power, VDD / VSS
     - 2%
     - 1.104% / 0.974%
     - 1.107% / 0.986%
   * - Global-route congestion markers
     - no overflow
     - 337
     - 199
   * - Placed cells / cell area
     -
     - 52,823 / 865,356 um2
     - 53,244 / 869,890 um2
   * - DRC / LVS
     - no marker
     - 0 / 26 of 26 items
     - 0 / 26 of 26 items
   * - Stuck-at test coverage, collapsed / uncollapsed
     - 95%
     - 96.48% / 96.77%
     - 96.67% / 96.98%

The update interval and latency (550 and 628 cycles) and the die are unchanged.

Dies of the earlier releases
----------------------------

The dies of releases 1.3 (48 channels), 2.1 and 2.2 keep the floored loop arithmetic of their
silicon, and their frozen sources keep it too. With ``KI`` > 0 a positive frequency error below
4096 / ``KI`` units of 2^-8 bin never moves ``rate``, so the loop can stand off a constant tone for
ever on the positive side: up to 1,023 units, about 4 bins (15.6 Hz), at the reset ``KI`` of 4, and
0.25 bins at ``KI`` = 64. In the closed-loop run with ``KP`` = 1024 and ``KI`` = 64 the floored
loop held 0.074 bins above a tone 3.9 bins off, where revision B holds 0.0044 bins. A host can
reduce the standing error by raising ``KI``, at the cost of the loop's damping. Their BIST enables
met the 5.36 ns bound by 2.99 ns (64 channels) and 3.19 ns (48 channels) at slow on their final
databases, and the enables' fall after the memory clear, which coincides there with the last
write, reaches the macros 27 ps (2.1 and 2.2) and 125 ps (48 channels) after the write enables'
hold requirement at fast.

Known limitations
-----------------

- The dies of the earlier releases keep the floored loop, as above.
- Revision B's insertion aim of 2.4 ns is missed (2.696 ns), and the builder counts 11 levels of the
  core tree against the aim of 10, though no sink lies deeper than level 10.
- The kit's extra DRC rules were not run over this layout.
- A ``REVISION`` tie output stuck at its own value, and the open output of each pair, leave the
  denominator by the usual rule; the opposite stuck value of every bit is detected.
- The logic that only a memory's read data reaches stays ATPG-untestable.
- The 48-channel part keeps design review row D1 as a limitation.


Release 3.0
===========

Release 3.0 is revision B of the 64-channel part (configuration ``fll_chip64b``), an all-layer
respin that replaces the release 2.2 die in the same outline, pad ring, pins and package. It
carries the loop hold in its RTL, adds the ``REVISION`` register (0x0F, reads 0x0020), places the
spare cells again, gives the observation clock gates a tree of their own and keeps cells out of the
channel between FFT banks 0 and 1 (plan, section "Revision B: all-layer respin of the 64-channel
part"). It is the default of every make target. The release 2.2 part, its release 2.1 base and the
48-channel part build from frozen sources and compare their final DEF and netlist with the hashes
recorded at their release. The sign-off runs were built from commit b564af8 and the scan patterns from 83a3702, which
differs only in ``atpg/``, each in its own clean checkout (run record "Release 3.0").

Verdict
-------

``make signoff`` gave SIGNOFF PASS for ``fll_chip64b`` (31 checks), after rebuilding the release 2.1
layout to its recorded hashes, and sign-off's frozen check found the pins, pin order and outline of
release 2.1. ``make signoff CONFIG=fll_chip64_eco1`` rebuilt the 2.1 base and the 2.2 ECO to their
hashes and gave SIGNOFF PASS for both, and ``make signoff CONFIG=fll_chip`` rebuilt the 48-channel
part to its hashes and gave SIGNOFF PASS with every own check passing. Revision B is signed off.
The README's status gives the state of the own checks, the release bars and the scan-pattern
simulations as of its commit.

Changes since release 2.2
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Reason and effect
   * - ``CTRL.loop_hold`` in the RTL
     - The register of ECO 1, now in ``spi_regs`` and on the scan chains, with the same behaviour
       (interface specification, section "Loop hold").
   * - ``REVISION``
     - Read-only at 0x0F, 0x0020 on revision B and 0 on every earlier die. Each bit comes from its
       own tie-cell pair, so a later metal-only change can set the metal revision without a spare
       cell (integration notes, section "REVISION and its tie cells").
   * - Frozen sources of the older parts
     - ``frozen/release-2.1`` holds the release 2.1 RTL, model and bench. The 48-channel part, the
       2.1 base and the 2.2 ECO build from it, and their final targets check the recorded hashes
       (``frozen/hashes``), with ``make release-hashes-bad`` failing on a DEF with one cell moved.
   * - Clock tree
     - The 13 observation gates leave the core clock before the tree is built and get a tree of
       their own from the clock pad (run record "Clock tree of revision B").
   * - Congestion
     - A density cap keeps cells out of the channel between banks 0 and 1: 337 global-route
       markers against 770, no overflow (run record "Congestion of revision B").
   * - Spare cells
     - Placed again with release 2.1's contents and pitch, all free, and the 16 ``REVISION`` tie
       cells held in one row beside the register file.
   * - Gate enable of the observation points
     - The routed layout's ECO stage sizes up the single-drive cells on the ``test_mode`` net to
       the observation gates, which the repairs leave alone as a constant (sign-off read 3.18 ns of
       slew at slow before).
   * - Bench, model and vectors
     - The loop hold is ordinary code, the ``spi`` run reads ``REVISION``, and ``reset_core`` sends
       one frame of zero subsums right after a core reset, which gives an all-zero window.
       Revision B's vectors are ``tests/cases/revb/channels64``.
   * - Scan test patterns
     - ``make atpg-revision-bad`` moves a ``REVISION`` bit to the other cell of its pair and must
       fail the pattern simulation. The 2.2 part's functional pattern gains a core reset with the
       hold set and a frame of zero subsums (design review row B4).
   * - CI
     - Revision B's vectors, function checks and flow through global placement replace the 2.1
       base's flow, whose layout ``make signoff`` holds to its hashes.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Target
     - Limit
     - Release 2.2
     - Release 3.0
   * - Setup at slow with OCV, functional and BIST
     - 0 ns
     - +0.670 ns
     - +0.663 ns
   * - Setup at slow, scan modes
     - 0 ns
     - +20.390 ns
     - +21.363 ns
   * - Hold at slow and fast, every mode
     - 0 ns
     - +0.295 / +0.087 ns
     - +0.303 / +0.099 ns
   * - Core clock skew, macros included, slow / fast (own skew script)
     - 0.6 ns
     - 0.243 / 0.175 ns
     - 0.250 / 0.115 ns
   * - Insertion delay at slow (own skew script)
     - 3.5 ns
     - 2.874 ns
     - 1.990 ns
   * - Clock-pin slew at typical
     - 150 ps
     - 101.5 ps
     - 101.1 ps
   * - Clock power (sign-off, power-virus workload)
     -
     - 12.21 mW (the 2.1 base in this release's run)
     - 11.65 mW
   * - Power at the power-virus workload
     -
     - 189.0 mW
     - 188.9 mW
   * - Static IR drop at 1.25 times the power-virus power, VDD / VSS
     - 2%
     - 1.103% / 0.976%
     - 1.104% / 0.974%
   * - Global-route congestion markers
     - no overflow
     - 770
     - 337
   * - Placed cells / cell area
     -
     - 53,228 / 869,210 um2
     - 52,823 / 865,356 um2
   * - DRC / LVS
     - no marker
     - 0 / 26 of 26 items
     - 0 / 26 of 26 items
   * - Stuck-at test coverage, collapsed / uncollapsed
     - 95%
     - 96.63% / 96.90%
     - 96.48% / 96.77%

The update interval and latency (550 and 628 cycles) and the die are unchanged.

Known limitations
-----------------

- The clock tree's level aim (at most 10) is missed: the builder counts 12 levels, and the flops
  behind two functional clock gates sit at level 11. Functional setup is 7 ps short of release
  2.2's +0.670 ns.
- 337 congestion markers remain, about 190 of them at the ring column beside the loop macro.
- A ``REVISION`` tie output stuck at its own value, and the open output of each pair, leave the
  denominator by the usual rule; the opposite stuck value of every bit is detected.
- The logic that only a memory's read data reaches stays ATPG-untestable.
- The 48-channel part keeps design review row D1 as a limitation.

Release 2.2
===========

Release 2.2 adds a loop hold to the 64-channel part, made as a change of the metal layers alone on
the release 2.1 layout, so that wafers held before the metal layers can still take it. ``CTRL`` bit
2, ``loop_hold``, freezes every channel's loop state while it is set, and the result frames repeat
the held frequency words with Z set (interface specification, section "Loop hold"). The part is
configuration ``fll_chip64_eco1``, the default of every make target. Its RTL, model and bench are
those of release 2.1 with the patches of ``eco/eco1/`` applied, and its layout is the release 2.1
final database with ``flow/eco1.tcl`` applied, which wires seven spare cells (plan, section
"Metal-only ECO 1: loop hold"). The 48-channel part does not change. The release was built from
commit adb1edf by ``make signoff`` and ``make atpg``, each from its own clean checkout, and ``make
signoff-release`` ran on the ``make signoff`` build (run record "Release 2.2").

Verdict
-------

``make signoff`` rebuilt the release 2.1 layout byte for byte and gave SIGNOFF PASS for it, then
applied the ECO and gave SIGNOFF PASS for ``fll_chip64_eco1``, with every own check passing and each
bad-input run failing as it must. Sign-off's frozen check found no cell added, removed, moved or
resized, and the base layers, pins and outline of release 2.1. The run with the release bars passed
on the ECO build with nothing open. The 64-channel part with ECO 1 is signed off.

Changes since release 2.1
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Reason and effect
   * - ``CTRL.loop_hold``
     - Bit 2 of ``CTRL``, read-write, cleared by a core reset. While it is set, every update keeps
       its channel's state and the result frame repeats the previous frequency word with Z set.
       Exponent and phase stay the transform's, so phase 0 with exponent 1 still marks an all-zero
       window. A die of release 2.1 or earlier reads the bit back as 0.
   * - Metal-only ECO
     - Seven spare cells (a ``dfrbp_1``, a ``mux2_1``, two ``inv_1``, two ``nand2_1`` and a
       ``nor2_1``) in the groups ``spare_5_4`` and ``spare_5_3`` take the function. Every tapped net
       is found by a query on the 2.1 database, and the register's clock comes from a leaf of the
       core clock with a free load (``clknet_leaf_272``, 72 ps of clock-pin slew at typical after
       the ECO). 21 nets were routed, and the mask layers Metal1 to Metal5 and Via1 to Via4 changed
       with their fill (integration notes, section "Metal-only ECO 1").
   * - Bench and model
     - The runs ``spi``, ``tracking`` and ``reset_core`` test the hold in mid-traffic, a held
       all-zero window, the release of the hold, the read-back and the reset of the bit, and 17
       writes across an update's loop step, each of whose outcomes is accepted and followed. The
       ECO's vectors are ``tests/cases/eco1/channels64``.
   * - Equivalence
     - The layout equivalence pairs the spare flop with the register of the patched RTL's
       synthesis by the net that both drive. The ECO's netlist is equal to that synthesis register
       by register, and the synthesis to the patched RTL.
   * - Scan test patterns
     - A flop off the chains with live pins is a functional flop, whose faults stay in the
       denominator on a line of their own. The functional pattern sets the hold, reads it back,
       sends a held frame and an updated one, and checks the read-back once more after a ``KP``
       write with bit 2 set. It is fault simulated on the netlist for the new logic, and a
       planted stuck select of the load enable must fail its simulation.
   * - Mutant proof at 64 channels
     - ``make signoff`` now runs the proof of the BIST element mutant for every configuration.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Target
     - Limit
     - Release 2.1
     - Release 2.2
   * - Setup at slow with OCV, functional and BIST
     - 0 ns
     - +0.670 ns
     - +0.670 ns
   * - Setup at slow, scan modes
     - 0 ns
     - +20.390 ns
     - +20.390 ns
   * - Hold at slow and fast, every mode
     - 0 ns
     - +0.297 / +0.087 ns
     - +0.295 / +0.087 ns
   * - New paths, setup / hold (ECO script's extraction)
     - 0 ns
     -
     - into ``loop_hold`` +4.528 / +0.226 ns, into ``ack_data[2]`` +2.769 / +0.294 ns, into
       ``u_loop.zero`` +5.474 / +0.327 ns
   * - Core clock skew, macros included, slow / fast
     - 0.6 ns
     - 0.243 / 0.176 ns
     - 0.243 / 0.175 ns
   * - Insertion delay at slow
     - 3.5 ns
     - 2.874 ns
     - 2.874 ns
   * - Clock-pin slew at typical
     - 150 ps
     - 102 ps
     - 101.5 ps
   * - Power at the power-virus workload
     -
     - 189.0 mW
     - 189.0 mW
   * - Static IR drop at 1.25 times the power-virus power, VDD / VSS
     - 2%
     - 1.103% / 0.976%
     - 1.103% / 0.976%
   * - Current density, smallest margin
     - the kit's limits
     - 35.7%
     - 35.7%
   * - DRC / LVS
     - no marker
     - 0 / 26 of 26 items
     - 0 / 26 of 26 items
   * - Stuck-at test coverage, collapsed / uncollapsed
     - 95%
     - 96.63% / 96.90%
     - 96.63% / 96.90%

The update interval and latency (550 and 628 cycles), the die and the placed cells (53,228) are
unchanged. The hold at slow lost 2 ps on the clock leaf that gained the new register.

Known limitations
-----------------

- Two faults of the new register stay undetected: ``RESET_B`` stuck at 1 and the zero-window input
  of the new OR stuck at 0, which the functional pattern can't reach.
- The new register is tested only by the functional pattern, with zero-delay fault simulation.
- The logic that only a memory's read data reaches stays ATPG-untestable.
- The 48-channel part keeps design review row D1 as a limitation.

Release 2.1
===========

Release 2.1 observes the memories' inputs by scan in the 64-channel part ``fll_chip64``. Every net
that ends at a live input pin of an SRAM macro now drives an XOR tree into an observation flop on
the scan chains, so the logic that drives the macros, its hold padding included, is tested by the
production patterns (design review rows D1 and O1 to O7). The RTL is unchanged. The step is part of
the layout flow and is on for the 64-channel part alone, so the 48-channel part of release 1.3
keeps its netlist, patterns and sign-off. The release was built from commit 6c7dbe1 by ``make
signoff`` and ``make atpg``, each from its own clean checkout, and ``make signoff-release`` ran on
the ``make signoff`` build (run record "Release 2.1").

Verdict
-------

``make signoff`` gave SIGNOFF PASS with the die-area goal in force, every own check passing and
each of their bad-input runs failing as it must, the observation check and its run on a tap moved
upstream of the hold padding among them. The run with the release bars passed on the same build
with nothing open. ``make atpg`` reached 96.63% test coverage of the collapsed faults and 96.90% of
the uncollapsed ones, both above the aim of 95%. Every pattern passed from the STIL file on the
final netlist at slow and fast, and every planted fault failed, the stuck output of the hold padding
cell at ``A_ADDR[5]`` of ring macro 7 among them. The 48-channel final DEF and netlist rebuilt with
the release scripts are byte for byte those of release 1.3. The 64-channel part is signed off.

Changes since release 2.0
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Reason and effect
   * - Observation points on the macros' inputs
     - 307 observation flops, 1,180 XOR2 cells and 13 clock gates opened by ``test_mode`` read all
       2,431 live macro input pins, functional and BIST, on 1,487 nets (plan, section "Observation
       of the macros' inputs"). The chains grow from 781 or 782 flops to 819 or 820. The 1,662
       cells take 38,217 um2, 1.1 points of utilization (55.4% without them, 56.5% with them in
       the final layout), inside the outline fixed at RTL freeze.
   * - Taps that follow the pins
     - After every repair each live pin's net gets exactly one tap among its macro's trees, so the
       hold padding lies upstream of the tap. ``make observe-taps`` checks the final netlist and
       its bad-input run, a tap moved upstream of the padding, fails. ``make signoff`` runs both.
   * - Scan test patterns
     - The macro shadow is split into an input side and a read-data side. Scan-path faults count
       as detected only where the chain test's fault simulation finds them. A planted fault on the
       hold padding at ring macro 7's address pin must be detected and must fail the STIL
       simulation (``atpg-padding-bad``). The self-test gained a case with an observation tree.
   * - Macro-power addition of the IR run
     - Each configuration now gives its own. The 64-channel part adds the trees' power at
       full-rate access, 0.33 mW per single-port macro and 0.25 mW per bank
       (``make observe-power``).
   * - Constraint check of the flow
     - A register whose clock is constant in a mode, as the observation flops' with ``test_mode``
       low, needs no timing there, and neither do the scan data pins that only such registers
       drive.

Results of the 64-channel part
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Target
     - Limit
     - Release 2.0
     - Release 2.1
   * - Setup at slow with OCV, functional and BIST
     - 0 ns
     - +0.689 ns
     - +0.670 ns
   * - Setup at slow, scan modes
     - 0 ns
     - +21.082 ns
     - +20.390 ns
   * - Hold at slow and fast, every mode
     - 0 ns
     - +0.301 / +0.073 ns
     - +0.297 / +0.087 ns
   * - Setup and hold with the metal fill's load
     - 0 ns
     - +0.592 / +0.082 ns
     - +0.597 / +0.087 ns
   * - Core clock skew, macros included, slow / fast
     - 0.6 ns
     - 0.314 / 0.138 ns
     - 0.243 / 0.176 ns
   * - Insertion delay at slow
     - 3.5 ns
     - 2.296 ns
     - 2.874 ns
   * - Utilization, floorplan / final layout
     - 52% at the start
     - 52.0% / 55.2%
     - 52.0% / 55.4%, 56.5% with the observation points
   * - Static IR drop at 1.25 times the power-virus power, VDD / VSS
     - 2%
     - 1.067% / 0.958% (184.6 mW)
     - 1.103% / 0.976% (189.0 mW)
   * - Current density, smallest margin
     - the kit's limits
     - 38.2%
     - 35.7%
   * - DRC / LVS
     - no marker
     - 0 / 26 of 26 items
     - 0 / 26 of 26 items
   * - Stuck-at test coverage, collapsed / uncollapsed
     - 95%
     - 95.25% / 93.96%
     - 96.63% / 96.90%
   * - Test time at 25 MHz
     -
     - 22.86 ms per die
     - 24.16 ms per die

The update interval and latency (550 and 628 cycles), the die and the synthesized netlist (39,358
cells) are unchanged. Setup and the skew at fast lost a little against release 2.0, because the
clock tree balances the observation flops behind their gates and grew from 9 to 12 levels, which
put the insertion delay up by 0.58 ns (run record "Release 2.1"). Every figure stays within its
limit.

Known limitations
-----------------

- The logic that only a memory's read data reaches stays ATPG-untestable (3,107 collapsed
  classes), and so do the tie cells on the memories' constant input pins, which no tree reads.
- The layout equivalence compares a copy of the final netlist without the observation flops' scan
  connections. Their capture rests on the fault simulation and the pattern simulation.
- The kit's extra DRC rules were not run on the release 2.1 GDS, and the 64-channel mutant proof
  was not repeated.
- The 48-channel part keeps design review row D1 as a limitation.

Release 2.0
===========

Release 2.0 makes the 64-channel part ``fll_chip64`` the released chip: the same design and pad
ring at ``NUM_CHANNELS`` = 64, with eight ring macros in four pairs, 13 SRAM macros in all, on a
die of 2489.28 x 3001.32 um. It is the default of ``make signoff``, ``make atpg``, the hand-off
targets and every other release target. The 48-channel part of release 1.3 stays buildable and
signed off as ``CONFIG=fll_chip``, with its RTL, layout and views unchanged. The release was built
from commit 5453ed3 by ``make signoff``, ``make signoff CONFIG=fll_chip`` and ``make atpg``, each
from its own clean checkout, and ``make signoff-release`` ran on the 64-channel build (run record
"Release 2.0").

Verdict
-------

``make signoff`` gave SIGNOFF PASS at 64 channels with the die-area goal in force, every own check
passing and each of their bad-input runs failing as it must, and the run with the release bars
passed on the same build with nothing open. ``make signoff CONFIG=fll_chip`` gave SIGNOFF PASS, and
the 48-channel final DEF and netlist are byte for byte those of release 1.3. ``make atpg`` reached
95.25% test coverage of the collapsed faults against the aim of 95%, and 93.96% of the uncollapsed
ones, which misses the aim by 1.04 points. Every pattern passed from the STIL file on the final
netlist at slow and fast, and every planted fault failed. The 64-channel part is signed off.

Changes since release 1.3
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Reason and effect
   * - The 64-channel part is released
     - Its limits hold its outline as a goal (die area at most 7,480,000 um2, 7,471,126 um2 as
       built). ``CONFIG`` defaults to ``fll_chip64``, and CI checks both configurations alike: the
       function checks, the flow through global placement with its constraint and early checks, the
       equivalence of that netlist with the RTL and the floorplan check, each with its bad-input run.
   * - Outline of the 64-channel die
     - Core 1,749.12 x 2,260.44 um and die 2,489.28 x 3,001.32 um (1.206:1), derived from the
       64-channel synthesis by the rule of the design specification, section "Derivative at 64
       channels". The keep-out is 497.28 x 498.96 um.
   * - Scan stitching across clock domains
     - The chains are stitched by location, and a step from a link flop to an SPI flop was timed
       at the two clocks' closest edges (-0.905 ns). The stitching puts a core flop between such a
       pair, so each step across domains is a bounded crossing. The 48-channel chains had no such
       step and are unchanged.
   * - Clock tree of the 64-channel part
     - The tree no longer spends skew on data paths and is bound to 0.30 ns. Routed skew with the
       macro clock pins fell from 0.559 to 0.314 ns at slow, and insertion delay from 2.623 to
       2.296 ns. Setup went from +0.806 to +0.689 ns and hold at fast from +0.102 to +0.073 ns
       (run record "Clock tree at 64 channels"). The 48-channel tree keeps its settings.
   * - Scan test patterns at 64 channels
     - ``make atpg`` works per configuration (``build/atpg-fll_chip64``) and handles chains of
       unequal length (781 and 782 flops): every load shifts for the longest chain, a shorter chain
       is padded in front and its unload ends in don't-care bits. The functional pattern's expected
       outputs come from the RTL at the configuration's channel count. Equal chains give the same
       STIL file as before.
   * - Layout pictures
     - The README's picture is the 64-channel die, with the placed cells drawn without wires, grid
       or fillers, and a map of the global route's congestion markers sits beside it in the run
       records.

Results of the 64-channel part
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 45 25 30

   * - Target
     - Limit
     - Release 2.0
   * - Setup at slow with OCV, functional and BIST
     - 0 ns
     - +0.689 ns
   * - Setup at slow, scan modes
     - 0 ns
     - +21.082 ns
   * - Hold at slow and fast, every mode
     - 0 ns
     - +0.301 / +0.073 ns
   * - Setup and hold with the metal fill's load
     - 0 ns
     - +0.592 / +0.082 ns (worst of both bounds)
   * - Update interval / latency
     - 640 / 800 cycles
     - 550 / 628 cycles
   * - Core clock skew, macros included, slow / fast
     - 0.6 ns
     - 0.314 / 0.138 ns
   * - Insertion delay at slow
     - 3.5 ns
     - 2.296 ns
   * - Starting utilization (floorplan / final)
     - 52%
     - 52.0% / 55.2%
   * - Die
     - at most 7,480,000 um2, 1.3:1
     - 2489.28 x 3001.32 um, 7,471,126 um2, 1.206:1
   * - Static IR drop at 1.25 times 184.6 mW, VDD / VSS
     - 2%
     - 1.067% / 0.958%
   * - Current density, smallest margin
     - the kit's limits
     - 38.2%
   * - DRC / LVS
     - no marker
     - 0 markers, 0 with the extra rules over the whole die / 26 of 26 items
   * - Stuck-at test coverage, collapsed / uncollapsed
     - 95%
     - 95.25% / 93.96%
   * - Test time at 25 MHz
     -
     - 22.86 ms per die
   * - Synthesized cells
     - at most 60,000
     - 39,358

What sign-off's notes leave out
-------------------------------

Sign-off passed some checks of the release run with a note of what it left out. Each note and what
covers it:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Note
     - What it leaves out, and what covers it
   * - coverage, mutants: figures by the design's own bench alone
     - 99.7% of lines and 99.6% of branches, 93.3% and 90.0% of the mutants, by the design's own
       bench. The extra bench with checks inside the chip raises the mutants to 100% and 95%. It
       counts only outside a release.
   * - mutants: set aside by rule and redrawn (10, 104, 111); survivor 97
     - The three set aside change only a memory's idle pins, unused reads or scan mode, and were not
       proved. Survivor 97 (a constant in the memory BIST's start condition) is proved equivalent
       to the RTL from a reset by ``make mutant-proof`` at 64 channels, which is not part of ``make
       signoff`` at 64 channels and was run by hand on the release build.
   * - equiv, rtl: compared with ``scan_en`` = 0 and ``test_mode`` = 0
     - The scan path is covered by the scan shift simulation through every chain on the final
       netlist and by the chain test of the patterns.
   * - rtl: 603 of 22,538 compare points rest on 20,000 random cycles
     - Our equivalence chain proves the routed netlist equal to the synthesized one register by
       register, and that one equal to the RTL at every output, memory and pad pin after a reset.
       Each of the 603 registers' own next state against the RTL still rests on simulation.
   * - structure, crossings: no Liberty for ``bondpad_70x70``
     - The bond pads are metal only and are joined to their pad cells by abutment.
   * - crossings: scan shift not searched, three crossings listed and not verified, structure only
     - The bench runs ``test_mode``, ``reset_spi`` and ``reset_core`` on the RTL and on the routed
       netlist cover ``rst_n`` in test mode, the ``spi_cs_n`` clear and the held SPI request. Gray
       coding and data stability rest on the bench. Open: a core reset during an SPI transfer.
   * - routing: some LEF58_ENCLOSURE rules skipped by the router's checker
     - Sign-off's DRC check over the whole GDS found 0 markers.
   * - antenna: no gate area for the bond pads and output pads
     - The project's pad antenna check takes the gate area from the kit's pad netlist. The worst net
       keeps a 2.06x margin. The supply pads' bond pads are judged by nothing.
   * - power: no glitch power, activity over the power-virus window only
     - The fixed full-rate access power of every macro (107.2 mW over 13 macros) is added on top
       of their simulated activity.
   * - ir: pads' own current left out, IOVDD and IOVSS not analysed, static with ideal supplies
     - Dynamic drop is not analysed.
   * - drc: black boxes, extra rules not run, 813 markers inside pad black boxes
     - The kit's extra rules ran over the whole GDS in ``make drc-extra-rules`` (run record "The
       kit's extra DRC rules over the whole die"). The 813 markers lie where a bond pad meets its
       pad cell, inside the kit's own cells.
   * - lvs: black boxes
     - Memories, pads and bond pads are compared at their pins.
   * - corners: nominal extraction rules scaled by 1.12 and 0.88
     - The fill's load is bounded by the project's fill timing (+0.592 ns setup, +0.082 ns hold).
   * - electrical: 18 pad pins facing the board judged by their tables' range
     - The board's load of 5 pF is within the output pads' tables.
   * - constrained: ``rst_n`` and ``link_rst_n`` timed by a bound alone
     - Both are asynchronous resets released through synchronizers in their own domains.

Known limitations
-----------------

- No test reaches the memories' functional inputs (design review row D1). Observation flops on
  them are planned for the 64-channel part in release 2.1 (rows O1 to O7).
- The uncollapsed test coverage misses the 95% aim (93.96%), because the memories' shadow (17,011
  faults) and 3,709 faults blocked in capture only stay in the denominator. Ten faults stay
  aborted, the functional pattern is not fault simulated, and only stuck-at faults are targeted.
- The kit gives its current-density limits for 11 years at 105 C and none for 125 C. The grid keeps
  a smallest margin of 38.2% at 1.25 times the power-virus power (run record "IR drop of the
  64-channel part").
- The fill's effect on timing is bounded by our own timing runs, not by sign-off's extraction.
- The memories' power rests on their typical Liberty data.
- Scan capture beyond one frame is not simulated, and the timed netlist simulations ran at slow and
  fast only.


Release 1.3
===========

Release 1.3 corrects the stuck-at test coverage of release 1.2 to the usual definition and adds to
the test program: the chain test and a reset pattern are fault simulated, and a functional pattern
with ``test_mode`` low reaches the link clock path and the link reset synchronizer. The RTL,
constraints, layout scripts and final layout of the 48-channel chip are those of release 1.2. It
was built from commit bc327d8 by ``make atpg`` and by ``make signoff``, each from its own clean
checkout (run record "Release 1.3"). The repository also holds the 64-channel derivative
``fll_chip64`` after its first full pass, which is not part of this release.

Verdict
-------

``make atpg`` classed every fault by the usual definition: 95.83% test coverage of the collapsed
faults against the aim of 95%, and 94.62% of the uncollapsed faults, which misses the aim by 0.38
points. The chain test, the 582 capture patterns, the reset pattern and the functional pattern
passed from the STIL file on the final netlist at slow and fast, and every planted fault failed.
The layout is byte for byte that of release 1.2, and ``make signoff`` gave SIGNOFF PASS on it.

Changes since release 1.2
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Reason and effect
   * - Test coverage by the usual definition
     - Release 1.2 left the macros' shadow out of the denominator. It now stays in as
       ATPG-untestable (5,704 classes), the spare flops' faults (840) are listed apart as
       unobservable, and a fault blocked by the capture constants counts as untestable only if no
       shift or reset cycle reaches it (76 classes). By this definition release 1.2 had 95.9%.
   * - Clock network in the fault model
     - The 16,374 clock-network faults are simulated like any other, since a flop without clock
       edges keeps its loaded value.
   * - Chain test fault simulated
     - A shift model of the chip credits a fault to the chain test only where it changes a strobed
       scan-out bit of the STIL file: 16,358 classes. Every fault on a chain's scan data pins is
       detected, which the generator checks.
   * - Reset pattern
     - One pattern loads every flop with 1 and pulses ``rst_n`` with the test clock stopped. It
       detects 5,517 classes, mostly ``RESET_B`` stuck at 1.
   * - Functional pattern
     - ``functional_link`` resets the chip with ``test_mode`` low, enables the intake over SPI,
       sends one input frame and strobes its result frame, with both clocks. Its expected outputs
       come from the RTL with the kit's memory models.
   * - Aborted faults retried
     - A last search at 200,000 conflicts leaves 10 of 48 aborted.
   * - Own checks on bad inputs
     - The compaction check fails on the set without its last pattern, the chain test check fails
       without chain 3's strobes, and the functional pattern fails with one result bit flipped.

Known limitations
-----------------

No pattern writes and reads a macro through its functional port, so the macros' functional inputs
are tested by nothing. Observation flops on the macro inputs would cost about 1,100 to 2,000 cells
and lift test coverage by about 1.6 points collapsed and 2.8 uncollapsed (run record "Scan test
patterns: fault classes, chain test, reset and functional patterns"). The functional pattern is not
fault simulated, ten faults stay aborted, and only stuck-at faults are targeted.

Release 1.2
===========

Release 1.2 adds production test patterns for the scan chains to the release 1.1 chip. The RTL,
constraints, layout scripts and final layout are those of release 1.1. It was built from commit
166f300 by ``make signoff`` and by ``make atpg``, each from its own clean checkout (run record
"Release 1.2").

Verdict
-------

``make signoff`` gave SIGNOFF PASS, with every own check passing and each of their bad-input runs
failing as it must, so the design stays signed off. ``make atpg`` classed every fault and the chain
test and all 553 patterns passed from the STIL file on the final netlist at slow and fast. Both
planted-fault runs failed as they must. By the usual definition its counts give 95.9% test
coverage against the aim of 95%. The figure that the release stated left the macros' shadow out of
the denominator, and release 1.3 corrects it.

Changes since release 1.1
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Reason and effect
   * - Stuck-at patterns for scan capture
     - ``make atpg`` builds the capture model and the collapsed fault list of the final netlist,
       makes random and solver patterns with dynamic compaction, and classes every fault. 161,602
       of 198,133 fault classes are detected, 29,691 are untestable by structure, 6,816 lie in a macro's
       or spare flop's shadow and 24 are aborted
       (run record "Scan test patterns: fault list, pattern generation, STIL and simulation").
   * - Tester view in STIL
     - ``build/atpg/fll_chip.stil`` holds the chain test and 553 patterns in a 40 ns waveform table
       whose times follow the scan constraints' tester budgets. The test takes 16.14 ms per die at
       25 MHz. The integration notes give its figures.
   * - Pattern simulation on the final netlist
     - The testbench reads the STIL file itself and applies every load, capture and unload to the
       final netlist with the SDF at slow and fast, with X on any timing-check violation. A flipped
       expected bit and an inverter made a buffer each fail on pattern 0.
   * - CI test of the pattern generator
     - ``make ci`` runs the capture model, fault simulator and solver on a small circuit counted by
       hand, and a copy of the expected figures with one count changed must fail.

Known limitations
-----------------

The shift is not fault simulated, so faults that only the chain test finds (the scan path and most
of the clock network) are not counted as detected. No pattern pulses ``rst_n``. The macros' shadow
(6,816 classes) needs observation flops or a test-mode bypass at the macros, which we propose for
a later release. Only stuck-at faults are targeted.

Release 1.1
===========

Release 1.1 is the same 48-channel chip as release 1.0, with the same RTL, outline, pad ring and
macro placement. It was built from commit b1ae8ed by ``make signoff`` and ``make signoff-release``
from a clean checkout, and its hand-off views were built and checked by ``make handoff
check-handoff`` (run record "Release 1.1").

Verdict
-------

``make signoff`` gave SIGNOFF PASS, with every own check passing and each of their bad-input runs
failing as it must, and the run with the release bars (``signoff run signoff/fll_chip.toml
--release``) passed with nothing open. The design is signed off, and no pending list is left.

Changes since release 1.0
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Reason and effect
   * - Locked limits copied again
     - The limits no longer hold a ``[routing]`` table. The top-layer item of release 1.0 counted
       the bond pads, which are the chip's ports, as signal wires above Metal5, and its pending row
       is gone. The floorplan check of the final DEF is the one check of the rule that signals route
       on Metal1 to Metal5 only, and ``make signoff`` runs it with its bad-input run (a signal wire
       moved to TopMetal1).
   * - One Liberty for the flow and sign-off
     - Every stage now times with the platform's standard-cell Liberty and each memory's view as
       sign-off takes it. The flow had timed with the kit's newer standard-cell Liberty, which reads
       the same paths about 0.3 ns slower, so its repairs left that margin unseen. Setup at slow
       went from +1.051 ns to +0.702 ns. The flow now reads setup 0.08 ns better and hold within
       8 ps of sign-off in the functional modes. The rest of the difference is the parasitics
       (run record "Release 1.1").
   * - Spare-cell groups
     - 60 groups of 17 cells (1,020 in all, 2.1% of the placed cells) on a 200 um grid, placed after
       global placement, with every input tied low and ``dont_touch``, so that a later fix can be
       made in metal alone. The integration notes list them from the final DEF.
   * - Antenna repair at the memory inputs
     - The kit's memory LEF gives each input's gate area on Metal3, so the router's antenna check
       left the Metal2 wire below the pin out, while sign-off counts it. The layout stages read a
       run-time copy without that layer (run record "Sign-off 5: spare cells and one Liberty").
   * - Hand-off views in the repository
     - ``views/`` holds the LEF abstract, the Liberty at slow, typical and fast and the SDC of the
       four modes, each headed with its generator. Sign-off's rebuilt check holds each equal to the
       view that ``make signoff`` has just built.
   * - New own checks in ``make signoff``
     - Current density of the grid, timing with the metal fill, antennas at the pads, equivalence
       of the final routed netlist, and the mutant runs and proof, each with a bad-input run.
   * - Better tests for the surviving mutants
     - The reset test checks ``mem_ready`` at the 258th edge after ``rst_n``, a second build of the
       bench checks synchronizer edges, reset release and idle clock gates inside the chip, and the
       one equivalent mutant has a proof (run record "Mutants and coverage on the RTL").

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 45 25 30

   * - Target
     - Limit
     - Release 1.1
   * - Setup at slow with OCV, functional and BIST
     - 0 ns
     - +0.702 ns
   * - Setup at slow, scan modes
     - 0 ns
     - +20.46 ns
   * - Hold at slow and fast, every mode
     - 0 ns
     - +0.276 / +0.110 ns
   * - Setup and hold with the metal fill's load
     - 0 ns
     - 0.638 / 0.108 ns (worst of both bounds)
   * - Update interval / latency
     - 640 / 800 cycles
     - 550 / 628 cycles
   * - Core clock skew / insertion delay
     - 0.6 / 3.5 ns
     - 0.268 / 2.95 ns at slow (own script)
   * - Clock-pin slew at typical
     - 150 ps
     - 98 ps
   * - Static drop at 1.25 x power-virus power
     - 2% per rail
     - VDD 0.965%, VSS 0.859%
   * - Current density at 1.25 x power-virus power
     - the kit's limits
     - smallest margin 42.8% (Metal1 rail)
   * - Power-virus power
     -
     - 165.0 mW, 115.5 mW of it in the memories (estimate)
   * - DRC / LVS
     - clean
     - 0 markers, 0 with the extra rules over the whole die / 26 of 26 items
   * - Mutants, all / control, design's own bench
     - 85% / 70%
     - 93.3% / 90.0%

What sign-off's notes leave out
-------------------------------

Sign-off passes some checks with a note of what it left out. The run record "Sign-off notes on the
spare-cell layout" goes through every note. The three that matter most:

- The rtl check leaves 580 of 20,624 compare points (FFT, loop and discriminator arithmetic, and
  13 intake registers) to 20,000 random cycles. The project's equivalence now also runs on the
  final routed netlist in ``make signoff``. It proves every register of the routed netlist equal to
  the synthesized one, and the synthesized netlist equal to the RTL at every output and every
  memory and pad pin after a reset. For the 13 intake registers that proof holds only with the
  RTL's undefined values above channel 47 taken as any value. Each of the 580 registers' next state
  against the RTL, one by one, still rests on simulation.
- Sign-off does not check antennas at the output pads' ``c2p`` inputs and at the bond pads, since
  their LEF has no gate area. The project's pad antenna check takes the gate area from the kit's
  pad netlist and holds each net to section 7.1 of the SG13G2 Layout Rules. The worst net keeps a
  2.06x margin. The supply pads' bond pads are judged by nothing.
- Three crossings are listed with a reason and not verified. Bench runs on the RTL and on the
  routed netlist cover ``rst_n`` in test mode (``test_mode``), the ``spi_cs_n`` clear
  (``reset_spi``, with its release timed as recovery) and the clear of the held SPI request
  (``reset_core``). Open: the tester's rule that ``rst_n`` changes only between patterns with the
  clock stopped (now stated in the integration notes), and a core reset during an SPI transfer.

Known limitations
-----------------

- The kit states its current-density limits for 11 years at 105 C and gives none for 125 C. The
  grid holds the 105 C limits with a smallest margin of 42.8%, so it holds at 125 C as long as
  the 125 C limit is at least 57.2% of the 105 C one (run record "Current density on the supply
  grid"). The LEF's via figures are read per via, as the process specification states them.
- The fill's effect on timing is bounded, not signed off: sign-off's own extraction still leaves
  the fill out (run record "Timing with the metal fill").
- The memories' power rests on their typical Liberty data, and the power adds each macro's
  full-rate access power to its simulated activity.
- Scan capture beyond one frame is not simulated, and the timed netlist simulations ran at slow and
  fast only.
- Three of the five mutants that survived release 1.0 are caught only by the bench build with the
  checks inside the chip, which sign-off counts as an extra bench and not at a release.


Release 1.0
===========

Release 1.0 is the first complete layout of Chuncheonite-FLL: the 48-channel FFT frequency-tracking
processor on an IHP SG13G2 die of 2489.28 x 2729.16 um with 64 pads, 11 SRAM macros and 37,570
synthesized cells, clocked at 132.99 MHz. It was built from commit afbe02a by ``make signoff`` and
``make handoff`` from a clean checkout (run record "Release 1.0").

Verdict
-------

The sign-off command gave SIGNOFF OPEN: 28 checks passed and one item is open, so the design is not
signed off. The open item is the top-layer rule of routing, which counts the bond pads of the 44
signal pads (the chip's ports, on TopMetal2 in the pad cells' own layout) as signal nets above
Metal5. No routed signal wire lies above Metal5, and the project's floorplan check of the final
DEF holds that in its place. The item's pending reason starts with 'tool:', since a chip whose
ports are bond pads cannot meet it.

Contents
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Built by
   * - GDS with pad ring, seal ring and fill
     - ``make signoff`` (``build/fll_chip/final.gds``), copied by ``make handoff``
   * - LEF abstract, Liberty at slow, typical and fast
     - ``make handoff``, each timing view in a session of its own corner
   * - Final netlist, SPEF at slow, typical and fast, SDC of the four modes
     - ``make handoff``
   * - IR report under the power-virus workload
     - ``make ir-report`` after ``make signoff``, run record "IR drop under the power-virus
       workload"
   * - Scan and memory BIST simulations on the final netlist
     - the own checks of ``make signoff``, run record "Netlist simulations on the routed netlist"
   * - Integration notes
     - Chuncheonite-FLL integration, with its layout tables from the release run

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 45 25 30

   * - Target
     - Limit
     - Release 1.0
   * - Setup at slow with OCV, every mode
     - 0 ns
     - +1.051 ns
   * - Hold at slow and fast, every mode
     - 0 ns
     - +0.322 / +0.066 ns
   * - Update interval / latency
     - 640 / 800 cycles
     - 550 / 628 cycles
   * - Core clock skew / insertion delay
     - 0.6 / 3.5 ns
     - 0.399 / 2.13 ns at slow
   * - Clock-pin slew at typical
     - 150 ps
     - 102 ps
   * - Static drop at 1.25 x power-virus power
     - 2% per rail
     - VDD 0.957%, VSS 0.855%
   * - Power-virus power
     -
     - 163.5 mW, 115.5 mW of it in the memories (estimate)
   * - DRC / LVS
     - clean
     - 0 markers / 26 of 26 items

Known limitations
-----------------

- The metal fill is not in the extracted parasitics of the flow or of sign-off. It stands 0.5 um
  from the signal wires on Metal1 to Metal5, so the routed nets carry some capacitance that no
  timing run has counted.
- The kit's extra DRC rules ran on four cut-outs of the die (both north corners, the core beside
  the keep-out and the south pad row), not on the whole die.
- Sign-off writes the current of every grid segment but judges none, and no check of our own reads
  it, so current density on the grid is unchecked. Dynamic drop is not analysed.
- The memories' power rests on their typical Liberty data, and the power adds each macro's
  full-rate access power to its simulated activity.
- The flow times with the kit's newer standard-cell Liberty and its own extraction, and reads
  setup about 0.3 ns worse than sign-off, which times with the platform's copy.
- Scan capture is not simulated, and the timed netlist simulations ran at slow and fast only.
