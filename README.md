# Chuncheonite-FLL

Chuncheonite-FLL is a frequency-tracking processor for GPS L5 receivers. Once per 1 ms epoch it
takes one prompt subsum per channel from the correlator chip, keeps each channel's last 64
subsums, transforms the window with a zero-padded 256-point FFT on two radix-2 butterfly lanes
with block floating point, interpolates the spectral peak into a frequency error, and closes a
second-order frequency loop per channel. The loop's frequency and phase words go back to the
correlator on a second link. It is a full IHP SG13G2 chip with 64 channels, 64 pads, 13 SRAM
macros and about 39,000 synthesized cells, clocked at 132.99 MHz.

The released part is revision B of the 64-channel chip, configuration `fll_chip64b`, released at
3.2 and the default of every make target. It is an all-layer respin of the release 2.2 die in the
same outline, pad ring, pins and package. It carries the loop hold (`CTRL` bit 2) in its RTL, adds
a `REVISION` register at 0x0F (0x0020) whose bits come from tie-cell pairs that a metal-only change
can flip, places the spare cells again, gives the observation clock gates a tree of their own and
keeps cells out of the channel between FFT banks 0 and 1. Release 3.1 carries its frequency loop's
integral at full precision with one rounding into the frequency word, so that the loop has no
standing error on a constant tone, and bounds the path to the memories' BIST enables. Release 3.2
spaces the core ring's TopMetal2 lines 5 um apart, as the kit's rule TM2.bR asks. The earlier
parts stay buildable and signed off, each rebuilt byte for byte from frozen sources: release 2.2
(`fll_chip64_eco1`, the loop hold as metal-only ECO 1 on the release 2.1 layout), its release 2.1
base (`fll_chip64`) and the 48-channel part of release 1.3 (`fll_chip`). Their loops keep the
floored arithmetic of their silicon, which can stand off a tone by up to 4 bins (see "Dies of the
earlier releases" below).

![Final layout of revision B: the eight ring macros in four pairs down the west side, the loop macro below the empty north-east keep-out, the four FFT banks in the south, and the placed cells between them](runs/fll_chip64b-layout.png)

## Targets and results

This table is the released part, revision B at release 3.2. Every figure comes from the run of `make
signoff` from a clean checkout of commit 2c3620c (scan patterns: `make atpg` from a clean checkout
of ee51342, whose final DEF and netlist equal those of 2c3620c; later commits changed only comments
among the layout's inputs, and a build of 865d798 gave the same final DEF and netlist), unless the
table names another run (run record "Revision B: space between the core ring's TopMetal2 lines").
Sign-off is the machine's `signoff` command. Its verdict on that run is **SIGNOFF PASS** for
`fll_chip64b` (30 checks passed, [frozen] holding pins, pin order and outline to the rebuilt release
2.1 layout), and every own check of the run passed with each bad-input run failing as it must (exit
0), so revision B is signed off.

| Target | Limit | Measured |
|---|---|---|
| Core clock, setup at slow with 5% OCV, every mode | 132.99 MHz (7.519 ns) | +0.696 ns (func and mbist), +21.001 ns (scan modes, 40 ns) |
| Hold, slow and fast, every mode | 0 ns | +0.125 ns slow, +0.019 ns fast (worst of all modes) |
| Clock uncertainty | setup 0.23 ns, hold 50 ps | applied to every clock in every mode (constraints, checked by sign-off) |
| Path to the memories' BIST enables (own report, `make bist-enable-timing`) | 5.36 ns from the flop's clock pin | +3.236 ns slow, +4.496 ns fast; worst slew 0.218 ns against the setup tables' 0.595 ns |
| Setup and hold with the metal fill's load | 0 ns | +0.560 ns and +0.026 ns (own fill timing, worst of two bounds) |
| Update interval | at most 640 cycles | 550 cycles (bench `workload`) |
| Update latency | at most 800 cycles | 628 cycles (bench `latency`) |
| Loop residual after pull-in, `KP` = 1024 | below 0.02 bins from epoch 1,300 | 0.0044 bins (`KI` = 64), 0.0073 bins (`KI` = 0) (bench `pull_in`, `pull_in_ki0`) |
| Core clock skew, macros included | 0.6 ns | 0.255 ns slow, 0.114 ns fast (own skew script) |
| Insertion delay | 3.5 ns | 2.418 ns at slow (own skew script); sign-off's latency 2.26 ns |
| Clock-pin slew at typical | 150 ps | 95.4 ps |
| Pins, pin order and outline of release 2.1 | kept | kept (sign-off's frozen check against the rebuilt 2.1 layout, 3 of 3 items); the abstract equals release 2.2's byte for byte |
| Starting utilization | 52% | 52.0% at the floorplan; sign-off 52.9% |
| Die | at most 7,480,000 um2, at most 1.3:1, taller than wide | 2489.28 x 3001.32 um, 7,471,126 um2, 1.206:1 |
| North-east keep-out, one sixteenth of the core | clear on every layer | 497.28 x 498.96 um, no shape on any layer of the final GDS (own keep-out check) |
| Signal routing | Metal1 to Metal5 | no signal wire above Metal5 in the final DEF (own floorplan check) |
| Static IR drop at 1.25 x power virus | 2% per rail | VDD 1.100%, VSS 0.981% (own IR report) (189.1 mW at 1x; sign-off 0.880%) |
| Current density at 1.25 x power virus | the kit's limits | smallest margin 39.9% (own grid current check) |
| DRC and LVS | no marker | 0 DRC markers, the own deck's 11 rules on space beside wide lines among them (TM2.bR: the core ring's lines are 5 um apart); LVS clean (26 of 26 items); the kit's extra rules over the final GDS: 0 markers (`make drc-extra-rules`) |
| Antennas at the pads (own check) | the kit's ratios | worst margin 2.06x |
| Mutants, all / control | 85% / 70% | 100% / 95% (the survivor is proved equal to the RTL) |
| Coverage, lines / branches | 90% / 90% | 99.7% / 99.6% |
| Synthesized cells | about 39,400 planned, at most 60,000 | 39,532 (53,400 placed with scan, observation, tree, repair and spare cells) |
| Spare cells | 1 to 2% of the cells | 53 groups, 901 cells, all free; the 16 `REVISION` tie cells in one row beside the register file |
| Scan and memory BIST on the final netlist | pass | 8 chains of 821 or 822 flops shifted through at slow and fast; BIST clean and each of 13 faulty macros found alone |
| Memory inputs observed by scan (own observation check) | every live input pin | 2,431 pins on 1,479 nets read by 307 XOR trees of at most 8 inputs into observation flops |
| Stuck-at test coverage | 95% | 96.68% of the collapsed faults and 96.98% of the uncollapsed ones, met (fault coverage 93.30% and 94.25%); no functional flop off the chains; each `REVISION` bit's opposite stuck value detected (pattern 473) |
| Test program | | chain test, 713 capture patterns, 1 reset pattern, 1 functional pattern with `test_mode` low (5,117 cycles); 589,986 cycles, 23.60 ms per die at 25 MHz (`make atpg`) |
| Scan patterns on the final netlist | pass | every pattern passes at slow and fast with SDF and no timing-check violation (4,116,453 bits each); the moved `REVISION` bit fails pattern 473, as it must (`make atpg`, exit 0 in 78 min) |

The memories' power and the drop rest on their typical Liberty data and are estimates (run record
"IR drop of the 64-channel part").

Revision B's own aims against release 2.2, from the same runs:

| Aim | Release 2.2 | Release 3.0 | Release 3.1 | Release 3.2 |
|---|---|---|---|---|
| Insertion at slow at most 2.4 ns (own skew script) | 2.874 ns | 1.990 ns | 2.696 ns | 2.418 ns |
| Skew at slow at most 0.35 ns, macros included | 0.243 ns | 0.250 ns | 0.337 ns | 0.255 ns |
| At most 10 levels of the core clock tree | 12 (builder), deepest sink 10 | 12 (builder), deepest sink 11 | 11 (builder), deepest sink 10 | 11 (builder), deepest sink 9 |
| Hold at fast no worse than +0.087 ns | +0.087 ns | +0.099 ns | +0.098 ns | +0.019 ns |
| Functional setup at least +0.670 ns | +0.670 ns | +0.663 ns | +0.993 ns | +0.696 ns |
| Global-route congestion markers, no overflow | 770 | 337 | 199, no overflow | 198, no overflow |

The skew, setup and congestion aims are met. Two are missed on this layout, which was placed and
routed again for the ring. The hold at fast is +0.019 ns, into ring macro 0's `A_ADDR[2]`, whose
clock pin comes 0.10 ns after the launching flop's: the routed layout's hold repair ended at
+0.014 ns in the flow's own extraction, from +0.050 ns before it. The insertion is 2.418 ns, 18 ps
over its aim, with the same tree settings as release 3.1. The specification's hold, skew and
insertion limits hold. We did not lay revision B out again for these aims. The builder still counts
11 levels, although no sink lies deeper than level 9.

## Status

Signed off: `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of 2c3620c rebuilt the
release 2.1 layout to its hashes, gave SIGNOFF PASS for revision B (30 checks, figures recorded into
`runs/signoff.csv`) and passed every own check, each bad-input run failing as it must (exit 0, 60
min); `make signoff-release` on that build then gave SIGNOFF PASS with the release bars (31 checks,
the recorded figures among them, 32 min). `make signoff CONFIG=fll_chip64_eco1` and `make signoff
CONFIG=fll_chip` from clean checkouts of b32e9f5 signed off the release 2.1 base, the release 2.2
ECO and the 48-channel part, each rebuilt to its hashes, with every own check passing (exit 0, 175
and 75 min). Since then the grid stage reads each configuration's layout settings, which changed
only revision B's, all three rebuilt to their hashes again at 3355a02, and their sign-off
configurations did not change.

Known limitations:

- The dies of the earlier releases keep the floored loop, as below.
- The dies of the earlier releases break the kit's recommended rule TM2.bR at two places each,
  where the core ring's TopMetal2 lines run side by side 4 um apart on the north and south sides:
  `fll_chip:drc:rule/TM2.bR` (2, at y 350.44 and 2378.72 um), `fll_chip64:drc:rule/TM2.bR` and
  `fll_chip64_eco1:drc:rule/TM2.bR` (2 each, at (1244.64, 350.44) and (1244.64, 2650.88)). Their
  layouts are frozen, and their sign-off does not run the own deck that finds these (run record
  "Revision B: space between the core ring's TopMetal2 lines").
- The kit's deck checks its rules on space beside wide lines with shielding on and misses two wide
  lines side by side; revision B's sign-off runs an own deck for them.
- The insertion aim of 2.4 ns and the hold aim at fast of +0.087 ns are missed, as above; the
  specification's limits hold.
- CI misses its aim of 20 minutes: 25 min 30 s at 2c3620c, beside the release runs. Sign-off's
  function checks of the four configurations run one after another, and their mutant checks alone
  took 234 to 401 s each, 20 min together, in that run.
- The logic that only a memory's read data reaches stays ATPG-untestable, as do the tie cells on
  the memories' constant input pins, which no tree reads.
- 198 congestion markers remain, most of them at the ring column beside the loop macro.
- The kit gives its current-density limits for 11 years at 105 C and none for 125 C (run record
  "Current density on the supply grid").
- The fill's effect on timing is bounded by our own timing runs, not by sign-off's extraction.
- The layout equivalence compares a copy of the final netlist without the observation flops' scan
  connections.
- Scan capture beyond one frame is not simulated, the timed netlist simulations ran at slow and
  fast only, and dynamic drop is not analysed.
- The 48-channel part keeps release 1.3's limitation: no test reaches its memories' functional
  inputs (design review row D1).

The release notes (Chuncheonite-FLL release notes) list what changed in each release and what each
note of sign-off leaves out. The integration notes (Chuncheonite-FLL integration) collect what the
customer needs to package the die, tell the dies apart by `REVISION` and move a revision bit in a
metal-only change. The hand-off views of every part name their cell `fll_chip`, so an integration
library holds one part's views at a time.

## Dies of the earlier releases

The dies of release 1.3 (48 channels), 2.1 and 2.2 keep the floored loop arithmetic that their
frozen sources hold: `rate' = rate + ((e * ki) >>> 12)` and `freq' = freq + rate' + ((e * kp) >>>
8)`. With `KI` > 0 a positive frequency error below 4096 / `KI` units of 2^-8 bin never moves
`rate`, so the loop can stand off a constant tone for ever on the positive side: up to 1,023 units,
about 4 bins (15.6 Hz), at the reset `KI` of 4, and 0.25 bins at `KI` = 64. In the bench's
closed-loop run with `KP` = 1024, `KI` = 64 and a tone 3.9 bins off, the floored RTL stays 0.074
bins above the tone, where revision B comes within 0.0044 bins. Their BIST enables had no timing
bound either; timed on their final databases they meet revision B's bound by 2.993 ns (2.1 and
2.2) and 3.188 ns (48 channels) at slow, and the enables' fall, which on these dies comes at the
edge that takes the memory clear's last write, reaches the macros 27 ps (2.1 and 2.2) and 125 ps
(48 channels) after that write's hold requirement at fast (`make bist-enable-timing`, run record
"Revision B: the loop's rest state and the BIST enables' bound").

## The release 2.2 part (`fll_chip64_eco1`) and its release 2.1 base (`fll_chip64`)

Release 2.2 is the loop hold as metal-only ECO 1 on the release 2.1 layout, with seven spare cells
that the die already held. Its sources are the release 2.1 RTL, model and bench in
`frozen/release-2.1` with the patches of `eco/eco1/` applied, and its layout is the release 2.1
final database with `flow/eco1.tcl` applied. `make signoff CONFIG=fll_chip64_eco1` rebuilds the
2.1 layout, signs it off, applies the ECO and signs that off. Each final target compares the final
DEF and netlist with the hashes recorded at release 2.1 and 2.2 (`frozen/hashes`) and fails on any
difference. Both time their modes with the mode files of their release, kept in
`frozen/release-2.1/constraints`. The run of `make signoff CONFIG=fll_chip64_eco1` from a clean
checkout of b32e9f5 rebuilt the 2.1 base and the ECO to their recorded hashes, both gave SIGNOFF
PASS (29 and 30 checks), and every own check passed with each bad-input run failing as it must
(exit 0 after 175 min; run record "Revision B: the loop's rest state and the BIST enables'
bound"). Its figures equal those of the release 2.2 runs (run record "Release 2.2"): setup
+0.670 ns, hold +0.087 ns at fast, skew 0.243 ns and insertion 2.874 ns at slow, IR drop VDD
1.103% and VSS 0.976%. Its test coverage, from the release 2.2 runs, is 96.63% collapsed and
96.90% uncollapsed. A die of
release 2.2 reads `REVISION` as 0 and `CTRL` bit 2 back as written; a die of release 2.1 reads
both as 0. The 2.2 part's functional pattern gains the core-reset
read of `CTRL` and a frame of zero subsums into the cleared ring (design review row B4); its
patterns of this release keep 96.63% and 96.90% of test coverage.

## The 48-channel part (`fll_chip`)

The 48-channel part is the same design at `NUM_CHANNELS` = 48, with 6 ring macros and 11 SRAMs in
the same pad ring on a shorter die. It is built with `make signoff CONFIG=fll_chip`. Its RTL,
constraints, layout and views are those of release 1.3: the release 2.0 run of `make signoff
CONFIG=fll_chip` from a clean checkout of 5453ed3 gave SIGNOFF PASS, with every own check passing,
and its final DEF and netlist byte for byte those of release 1.3 (run record "Release 2.0"). The
observation points are off in its settings, and its layout rebuilt with the release 2.1 flow is
again byte for byte that of release 1.3 (run record "Release 2.1"), and so it is with the release
2.2 scripts (run record "Release 2.2"). It now builds from the frozen release 2.1 sources, and its
final target checks the release 1.3 hashes; in the run of `make signoff CONFIG=fll_chip` from a
clean checkout of b32e9f5 it rebuilt to them, gave SIGNOFF PASS (30 checks) and passed every own
check, each bad-input run failing as it must (exit 0, 75 min). It times its modes with
the mode files of its release, kept in `frozen/release-2.1/constraints`. Its figures below come from
the release 1.3 runs (commit bc327d8), whose layout this is.

![Final layout of the 48-channel part](runs/layout.png)

| Target | Limit | Measured |
|---|---|---|
| Setup at slow with 5% OCV, every mode | 7.519 ns | +0.702 ns (func and mbist), +20.46 ns (scan modes) |
| Hold, slow and fast | 0 ns | +0.276 ns slow, +0.110 ns fast |
| Update interval / latency | 640 / 800 cycles | 550 / 628 cycles |
| Core clock skew / insertion (own script, slow) | 0.6 / 3.5 ns | 0.268 ns / 2.95 ns |
| Starting utilization | 52% | 52.1% at the floorplan, 55.4% final |
| Die | at most 6,800,000 um2, at most 1.3:1 | 2489.28 x 2729.16 um, 6,793,643 um2, 1.096:1 |
| Static IR drop at 1.25 x power virus | 2% per rail | VDD 0.965%, VSS 0.859% (165.0 mW at 1x) |
| DRC and LVS | no marker | 0 DRC markers, 0 with the kit's extra rules over the whole die, 26 of 26 LVS items |
| Synthesized cells | at most 60,000 | 37,398 |
| Stuck-at test coverage | 95% | 95.83% collapsed, met; 94.62% uncollapsed, missed by 0.38 points |
| Test program | | chain test, 582 capture patterns, 1 reset pattern, 1 functional pattern, 17.07 ms per die at 25 MHz |

## Building and testing

The test command is

    make ci

which runs the reference model's checks, the pattern generator on small circuits counted by hand
together with its runs on wrong counts, the vectors of the release 2.1 base, the ECO and revision B
against their generators, and sign-off's function checks (sources, bench, coverage, mutants) of the
ECO's patched copy and of the release 2.1 base. Then, for revision B and for the 48-channel part, it
runs sign-off's function checks, the flow through global placement with its constraint checks in
every mode, the equivalence of that netlist with the RTL (in two steps through the synthesized
netlist) together with its run on a netlist with one gate changed, sign-off's early checks on the
placed layout, and the floorplan check together with its run on a spoiled layout. `.ci/run` installs
what is missing and calls it. `.ci/run` from a clean clone of commit 2c3620c, which has this test
command, with an empty HOME passed in 25 min 30 s, beside the 8-thread `make signoff-release` and
the 2-thread extra DRC run of revision B.

Every target builds the released part, revision B (`fll_chip64b`), unless `CONFIG=fll_chip64_eco1`
(release 2.2), `CONFIG=fll_chip64` (its release 2.1 base) or `CONFIG=fll_chip` (the 48-channel
part) is given. Revision B builds from `rtl/`, `model/` and `tb/`. The older parts build from the
frozen release 2.1 copy in `frozen/release-2.1`, the ECO from a copy of it with the patches of
`eco/eco1/` applied, which make writes into `build/fll_chip64_eco1/src`, and each older part's
final target fails unless its final DEF and netlist have the hashes recorded at its release
(`frozen/hashes`). `make signoff` first rebuilds the release 2.1 layout that revision B's frozen
check compares pins and outline with, then builds revision B from an empty build folder to the
filled GDS and its hand-off views, runs the whole sign-off on it and then the project's own checks,
each with its bad-input run: scan, four-state, BIST and timed simulations of the final netlist,
clock skew, the floorplan and keep-out checks, antennas at the pads, the mutant proof, equivalence
of the final netlist, current density on the grid, timing with the metal fill, the IR report and
the check that every memory input's net feeds an observation tree. With `CONFIG=fll_chip64_eco1`
it rebuilds and signs off the 2.1 base, then applies the ECO and signs that off, with the ECO
script's run on a full clock leaf, which must stop, and the hash checks. With `CONFIG=fll_chip` it
runs the 48-channel part alone, with its mutant runs. `make signoff-release` then applies the
release bars to the same build, since sign-off records figures (`SIGNOFF_FLAGS=--record`) only in a
run without them. `make handoff check-handoff` builds and cross-checks the hand-off views, `make
views` copies them into `views/`, `make clock-levels` reports the clock tree level by level per
kind of sink, and `make drc-extra-rules` runs the kit's extra DRC rules over the whole GDS (over an
hour). `make atpg` makes the scan test patterns and the STIL file from the final netlist, fault
simulates the functional pattern, simulates the patterns at slow and fast, and runs the patterns on
netlists with planted faults, among them a `REVISION` bit moved to the other cell of its pair.
None of these runs in CI.

The project needs the machine's `signoff` command (the sign-off of this design; only its SIGNOFF
PASS counts as signed off), the IHP SG13G2 kit under `$PDK_ROOT`, OpenROAD with its flow
scripts' IHP platform under `$FLOW_HOME`, Yosys, Verilator, KLayout with its Python module
(`$PYTHON_EXE`), Python 3 with venv, g++ and GNU make. The pattern generator installs python-sat
from PyPI into a venv under `build/atpg-CONFIG` (`build/atpg` for the 48-channel part). Synthesis, layout, four-state simulation and equivalence
use the team's tools, which `tools/` names with their versions and the step each runs.

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file; `fll_chip` is the top with its pad ring |
| `designs/` | the design files of the 64-channel parts (`design.json` is the 48-channel part's) |
| `frozen/` | the release 2.1 RTL, model and bench that the older parts build from, and the hashes of their released layouts |
| `tb/` | the self-checking chip bench, own SRAM models, netlist benches |
| `model/` | the bit-exact reference model, the bank-map check and the vector generator |
| `tests/cases/` | generated bench vectors and their format note (`revb/` for revision B, `channels64/` for the release 2.1 base, `eco1/` for its ECO), and the hand-counted circuits of the pattern generator's self-test |
| `constraints/` | SDC by mode (`func`, `mbist`, `scan_shift`, `scan_capture`) |
| `flow/` | the layout flow, one script per stage, the ECO script, the floorplan and keep-out checks, and each configuration's layout settings in `flow/config/` |
| `eco/` | the patches of each metal-only ECO to the RTL, model and bench |
| `signoff/` | the sign-off configuration, its locked limits, the project's own check scripts and its own DRC deck (`signoff/rules/`) |
| `doc/` | specification, interface, review table, integration notes and the script of their tables |
| `atpg/` | the scan test pattern generator, the STIL writer and the testbench that reads the STIL file |
| `runs/` | the table of runs and a record of each run that decided something |
| `views/` | the committed hand-off views (LEF, Liberty, SDC), generated by `make handoff` |
| `tools/` | everything that names the team's tools |
