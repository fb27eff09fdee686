# Chuncheonite-FLL

Chuncheonite-FLL is a frequency-tracking processor for GPS L5 receivers. Once per 1 ms epoch it
takes one prompt subsum per channel from the correlator chip, keeps each channel's last 64
subsums, transforms the window with a zero-padded 256-point FFT on two radix-2 butterfly lanes
with block floating point, interpolates the spectral peak into a frequency error, and closes a
second-order frequency loop per channel. The loop's frequency and phase words go back to the
correlator on a second link. It is a full IHP SG13G2 chip with 64 channels, 64 pads, 13 SRAM
macros and about 39,000 synthesized cells, clocked at 132.99 MHz. This part, configuration
`fll_chip64`, is released from release 2.0 on. The same design at 48 channels with 11 SRAM macros,
configuration `fll_chip`, was released at 1.3 and is still built and signed off (see below). From
release 2.1 the 64-channel part observes its memories' inputs by scan: observation flops at the end
of XOR trees read every net that ends at a memory's input pin, so the production test reaches the
logic that drives the memories. From release 2.2 the 64-channel part has a loop hold (`CTRL` bit 2),
made as metal-only ECO 1 on the release 2.1 layout with spare cells that the die already held:
configuration `fll_chip64_eco1`, the released part and the default of every make target.

![Final layout of the 64-channel part, which ECO 1 leaves as it is but for a few wires: the eight ring macros in four pairs down the west side, the loop macro below the empty north-east keep-out, the four FFT banks in the south, and the placed cells between them](runs/fll_chip64-layout.png)

## Targets and results

This table is the released part, the 64-channel chip with metal-only ECO 1. Every figure comes from
the release 2.2 runs, `make signoff` and `make atpg`, each from its own clean checkout of commit
adb1edf (run record "Release 2.2"), unless the table names another run. Sign-off is the machine's
`signoff` command. Its verdict on that run is **SIGNOFF PASS** for both configurations that it
signs off, the release 2.1 base `fll_chip64` and the ECO `fll_chip64_eco1`, so the part is signed
off.

| Target | Limit | Measured |
|---|---|---|
| Core clock, setup at slow with 5% OCV, every mode | 132.99 MHz (7.519 ns) | +0.670 ns (func and mbist), +20.390 ns (scan modes, 40 ns) |
| Hold, slow and fast, every mode | 0 ns | +0.295 ns slow, +0.087 ns fast (worst of all modes) |
| Paths of the ECO's new logic, setup / hold | 0 ns | into `loop_hold` +4.528 / +0.226 ns, into `ack_data[2]` +2.769 / +0.294 ns, into `u_loop.zero` +5.474 / +0.327 ns (the ECO script's extraction) |
| Clock uncertainty | setup 0.23 ns, hold 50 ps | applied to every clock in every mode (constraints, checked by sign-off) |
| Setup and hold with the metal fill's load | 0 ns | +0.597 ns and +0.087 ns (own fill timing, worst of two bounds) |
| Update interval | at most 640 cycles | 550 cycles (bench `workload`) |
| Update latency | at most 800 cycles | 628 cycles (bench `latency`) |
| Core clock skew, macros included | 0.6 ns | 0.243 ns slow, 0.175 ns fast (own skew script) |
| Insertion delay | 3.5 ns | 2.874 ns at slow (own skew script); sign-off's latency 2.73 ns |
| Clock-pin slew at typical | 150 ps | 101.5 ps; the leaf that clocks the new register 72 ps |
| Metal-only change | no cell added, removed, moved or resized; base layers, pins and outline kept | 0 / 0 / 0 / 0 (sign-off's frozen check against the 2.1 layout); Metal1 to Metal5 and Via1 to Via4 changed, with their fill; no base layer or top metal changed (layer-by-layer GDS comparison) |
| Starting utilization | 52% | 52.0% at the floorplan (at most 53.4% with the observation points); 55.4% in the final layout, 56.5% with the observation points (plan's definition); sign-off 52.9% |
| Die | at most 7,480,000 um2, at most 1.3:1, taller than wide | 2489.28 x 3001.32 um, 7,471,126 um2, 1.206:1 |
| North-east keep-out, one sixteenth of the core | clear on every layer | 497.28 x 498.96 um, no shape on any layer of the final GDS (own keep-out check) |
| Signal routing | Metal1 to Metal5 | no signal wire above Metal5 in the final DEF (own floorplan check) |
| Static IR drop at 1.25 x power virus | 2% per rail | VDD 1.103%, VSS 0.976% (189.0 mW at 1x) |
| Current density at 1.25 x power virus | the kit's limits | smallest margin 35.7%, a Metal1 rail (own grid current check) |
| DRC and LVS | no marker | 0 DRC markers, LVS clean (26 of 26 items); 0 with the kit's extra rules over the whole die (run on the pre-release GDS, equal to the release GDS record for record) |
| Antennas at the pads (own check) | the kit's ratios | worst margin 2.06x |
| Mutants, all / control | 85% / 70% | 100% / 95% on the patched RTL; no mutant of the draw fell in the new logic, and nine written for it were all caught |
| Coverage, lines / branches | 90% / 90% | 99.7% / 99.6% |
| Synthesized cells | about 39,400 planned, at most 60,000 | 39,339 for the patched RTL (53,228 placed with scan, observation, tree, repair and spare cells, as in 2.1) |
| Spare cells | 1 to 2% of the cells | 53 groups, 901 cells; 7 of them now carry the loop hold |
| Scan and memory BIST on the final netlist | pass | 8 chains of 819 or 820 flops shifted through; BIST clean and each of 13 faulty macros found alone |
| Memory inputs observed by scan (own observation check) | every live input pin | 2,431 pins on 1,487 nets read by 307 XOR trees of at most 8 inputs into observation flops |
| Stuck-at test coverage | 95% | 96.63% of the collapsed faults and 96.90% of the uncollapsed ones, met (fault coverage 93.27% and 94.18%); the new register's 22 classes on a line of their own, 20 detected by the functional pattern |
| Test program | | chain test, 743 capture patterns, 1 reset pattern, 1 functional pattern with `test_mode` low that sets, reads back and clears the loop hold (3,318 cycles); 613,214 scan cycles, 24.53 ms per die at 25 MHz (`make atpg`) |
| Scan and functional patterns on the final netlist | pass | every pattern from the STIL file passes at slow and fast with SDF, no timing-check violation; the load enable of the new register stuck so that it never loads fails the functional pattern, as does a planted stuck output of the hold padding cell at a ring macro's address pin |

The memories' power and the drop rest on their typical Liberty data and are estimates (run record
"IR drop of the 64-channel part").

## Status

Signed off: the release 2.2 run of `make signoff` gave SIGNOFF PASS for the release 2.1 base and for
the ECO, every own check passed with each bad-input run failing as it must, and the run with the
release bars (`make signoff-release`) on the ECO build gave SIGNOFF PASS with nothing open. No
pending list is left. The signal-layer rule is held by the project's floorplan check of the final
DEF, which `make signoff` runs together with its run on a copy with one signal wire moved to
TopMetal1.

Against release 2.1 the timing, skew, insertion delay, power and IR drop are unchanged to the
reported digits, but for hold at slow (+0.295 ns against +0.297 ns) and skew at fast (0.175 ns
against 0.176 ns). The ECO took seven spare cells in two groups near the `CTRL` registers and the
loop's hold register, and routed 21 nets: the 7 new ones, 7 tapped ones, the 5 tie nets that let go
of the spares' inputs and 2 neighbours that the router jogged aside near the spares' pins.

Known limitations:

- The logic that only a memory's read data reaches stays ATPG-untestable (3,107 collapsed classes),
  as do the tie cells on the memories' constant input pins, which no tree reads.
- Two faults of the new register are left undetected in the denominator: its `RESET_B` stuck at
  1 and the zero-window input of the new OR stuck at 0, which the functional pattern can't reach.
- 2,914 classes on the scan path that capture can't see and the chain test does not detect stay
  undetected, on their own line of the pattern report.
- The new register is a plain flop on no scan chain, so only the functional pattern with
  `test_mode` low tests it, with zero-delay fault simulation of that pattern alone.
- The kit gives its current-density limits for 11 years at 105 C and none for 125 C (run record
  "Current density on the supply grid").
- The fill's effect on timing is bounded by our own timing runs, not by sign-off's extraction.
- The layout equivalence compares a copy of the final netlist without the observation flops' scan
  connections and with the spare flop named after its register.
- Sign-off's rtl check leaves 595 of 22,541 compare points of the ECO to 20,000 random cycles. Our
  equivalence chain proves the ECO's netlist equal to the patched RTL's synthesis register by
  register, and that one equal to the patched RTL.
- Scan capture beyond one frame is not simulated, the timed netlist simulations ran at slow and
  fast only, and dynamic drop is not analysed.
- The 48-channel part keeps release 1.3's limitation: no test reaches its memories' functional
  inputs (design review row D1).

The release notes (Chuncheonite-FLL release notes) list what changed in each release and what each
note of sign-off leaves out. The integration notes (Chuncheonite-FLL integration) collect what the
customer needs to package the die, for both parts, and list the mask layers that ECO 1 changed.
The hand-off views of every part name their cell `fll_chip`, so an integration library holds one
part's views at a time.

## The release 2.1 base (`fll_chip64`)

The 64-channel layout of release 2.1 is the base of the ECO and stays buildable as `CONFIG=fll_chip64`.
Its RTL, model, bench and vectors are those of release 2.1, and `make signoff` rebuilds it and signs
it off before it applies the ECO. In the release 2.2 run its final DEF and netlist were byte for
byte those of release 2.1, and it gave SIGNOFF PASS (run record "Release 2.2"). A die of release 2.1
or earlier reads `CTRL` bit 2 back as 0.

## The 48-channel part (`fll_chip`)

The 48-channel part is the same design at `NUM_CHANNELS` = 48, with 6 ring macros and 11 SRAMs in
the same pad ring on a shorter die. It is built with `make signoff CONFIG=fll_chip`. Its RTL,
constraints, layout and views are those of release 1.3: the release 2.0 run of `make signoff
CONFIG=fll_chip` from a clean checkout of 5453ed3 gave SIGNOFF PASS, with every own check passing,
and its final DEF and netlist byte for byte those of release 1.3 (run record "Release 2.0"). The
observation points are off in its settings, and its layout rebuilt with the release 2.1 flow is
again byte for byte that of release 1.3 (run record "Release 2.1"), and so it is with the release
2.2 scripts (run record "Release 2.2"). Its figures below come from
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
together with its runs on wrong counts, the 64-channel vectors and the ECO's vectors against their
generators, and sign-off's function checks (sources, bench, coverage, mutants) of the ECO's patched
copy of the RTL and bench. Then, for each configuration with a layout of its own, the 64-channel
one first, it runs sign-off's function checks, the flow through global placement with its
constraint checks in every mode, the equivalence of that netlist with the RTL (in two steps through
the synthesized netlist, about 15 s) together with its run on a netlist with one gate changed,
sign-off's early checks on the placed layout, and the floorplan check together with its run on a
spoiled layout. `.ci/run` installs what is missing and calls it. `.ci/run` from a clean clone of
commit 535a352 with an empty HOME passed in 16 min on a loaded machine.

Every target builds the released part, `fll_chip64_eco1`, unless `CONFIG=fll_chip64` (its release
2.1 base) or `CONFIG=fll_chip` (the 48-channel part) is given. The ECO's sources are the release
RTL, model and bench with the patches of `eco/eco1/` applied, a copy that make writes into
`build/fll_chip64_eco1/src`, and its layout is the base's final database with `flow/eco1.tcl`
applied. `make signoff` rebuilds the base from an empty build folder to the filled GDS and signs it
off, then applies the ECO, builds the ECO's GDS and hand-off views, runs the whole sign-off on it
and then the project's own checks, each with its bad-input run: scan, four-state, BIST and timed
simulations of the final netlist, clock skew, the floorplan and keep-out checks, antennas at the
pads, the mutant proof, equivalence of the final netlist, current density on the grid, timing with
the metal fill, the IR report, the check that every memory input's net feeds an observation tree,
and the ECO script's run on a full clock leaf, which must stop. With `CONFIG=fll_chip` it runs the
48-channel part alone, with its mutant runs. `make gds-layers` compares the base's GDS and the
ECO's layer by layer. `make signoff-release` then applies the release bars to the same build,
since sign-off records figures (`SIGNOFF_FLAGS=--record`) only in a run without them. `make handoff
check-handoff` builds and cross-checks the hand-off views, `make views` copies them into `views/`,
and `make drc-extra-rules` runs the kit's extra DRC rules over the whole GDS (over an hour). `make
atpg` makes the scan test patterns and the STIL file from the final netlist, fault simulates the
functional pattern for the ECO's register, and simulates the patterns at slow and fast. None of
these runs in CI.

The project needs the machine's `signoff` command (the sign-off of this design; only its SIGNOFF
PASS counts as signed off), the IHP SG13G2 kit under `$PDK_ROOT`, OpenROAD with its flow
scripts' IHP platform under `$FLOW_HOME`, Yosys, Verilator, KLayout with its Python module
(`$PYTHON_EXE`), Python 3 with venv, g++ and GNU make. The pattern generator installs python-sat
from PyPI into a venv under `build/atpg-CONFIG` (`build/atpg` for the 48-channel part). Synthesis, layout, four-state simulation and equivalence
use the team's tools, which `tools/` names with their versions and the step each runs.

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file; `fll_chip` is the top with its pad ring |
| `designs/` | the design files of the 64-channel part and its ECO (`design.json` is the 48-channel part's) |
| `tb/` | the self-checking chip bench, own SRAM models, netlist benches |
| `model/` | the bit-exact reference model, the bank-map check and the vector generator |
| `tests/cases/` | generated bench vectors and their format note (`channels64/` for the 64-channel part, `eco1/` for its ECO), and the hand-counted circuits of the pattern generator's self-test |
| `constraints/` | SDC by mode (`func`, `mbist`, `scan_shift`, `scan_capture`) |
| `flow/` | the layout flow, one script per stage, the ECO script, the floorplan and keep-out checks, and each configuration's layout settings in `flow/config/` |
| `eco/` | the patches of each metal-only ECO to the RTL, model and bench |
| `signoff/` | the sign-off configuration, its locked limits and the project's own check scripts |
| `doc/` | specification, interface, review table, integration notes and the script of their tables |
| `atpg/` | the scan test pattern generator, the STIL writer and the testbench that reads the STIL file |
| `runs/` | the table of runs and a record of each run that decided something |
| `views/` | the committed hand-off views (LEF, Liberty, SDC), generated by `make handoff` |
| `tools/` | everything that names the team's tools |
