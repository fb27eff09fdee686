# Chuncheonite-FLL

Chuncheonite-FLL is a frequency-tracking processor for GPS L5 receivers. Once per 1 ms epoch it
takes one prompt subsum per channel from the correlator chip, keeps each channel's last 64
subsums, transforms the window with a zero-padded 256-point FFT on two radix-2 butterfly lanes
with block floating point, interpolates the spectral peak into a frequency error, and closes a
second-order frequency loop per channel. The loop's frequency and phase words go back to the
correlator on a second link. It is a full IHP SG13G2 chip with 48 channels, 64 pads, 11 SRAM
macros and about 37,000 synthesized cells, clocked at 132.99 MHz. The same design also builds at 64
channels with 13 SRAM macros, as the derivative `fll_chip64` (see below), which is not signed off
yet.

![Final layout: ring macros in the north-west column, the four FFT banks in the south, the loop macro below the empty north-east keep-out, cells under the TopMetal straps](runs/layout.png)

## Targets and results

This table is the released 48-channel chip, configuration `fll_chip`. Every figure comes from the
release 1.3 runs, `make signoff` and `make atpg`, each from its own clean checkout of commit
bc327d8 (run record "Release 1.3"), unless the table names another run.
Sign-off is the machine's `signoff` command. Its verdict on that run is **SIGNOFF PASS**, so the
design is signed off. The run with the release bars passed with nothing open at commit b1ae8ed
(release 1.1), whose final layout the release 1.2 and 1.3 runs rebuilt byte for byte. The RTL froze at 1c5dddf.
The one later RTL change (482906e, the reset selects on kit mux cells) came from sign-off's
crossing report.

| Target | Limit | Measured |
|---|---|---|
| Core clock, setup at slow with 5% OCV, every mode | 132.99 MHz (7.519 ns) | +0.702 ns (func and mbist), +20.46 ns (scan modes, 40 ns) |
| Hold, slow and fast, every mode | 0 ns with 50 ps uncertainty | +0.276 ns slow, +0.110 ns fast (worst of all modes) |
| Setup and hold with the metal fill's load | 0 ns | +0.638 ns and +0.108 ns (own fill timing, worst of two bounds) |
| Update interval | at most 640 cycles | 550 cycles (bench `workload`) |
| Update latency | at most 800 cycles | 628 cycles (bench `latency`) |
| Core clock skew, macros included | 0.6 ns | 0.268 ns slow, 0.166 ns fast (own skew script) |
| Insertion delay | 3.5 ns | 2.95 ns at slow (own skew script); sign-off's latency 2.75 ns |
| Clock-pin slew at typical | 150 ps | 98 ps |
| Starting utilization | 52% | 52.1% at the floorplan, 55.4% in the final layout (plan's definition); sign-off 51.9% |
| Die | at most 6,800,000 um2, at most 1.3:1 | 2489.28 x 2729.16 um, 6,793,643 um2, 1.096:1 |
| Static IR drop at 1.25 x power virus | 2% per rail | VDD 0.965%, VSS 0.859% (165.0 mW at 1x) |
| Current density at 1.25 x power virus | the kit's limits | smallest margin 42.8%, a Metal1 rail (own grid current check) |
| DRC and LVS | no marker | 0 DRC markers, 0 with the kit's extra rules over the whole die, 26 of 26 LVS items |
| Antennas at the pads (own check) | the kit's ratios | worst margin 2.06x |
| Mutants, all / control | 85% / 70% | 93.3% / 90.0% with the release bars (design's own bench); 100% / 95% in `make signoff`, with the bench's checks inside the chip |
| Coverage, lines / branches | 90% / 90% | 99.7% / 99.6% |
| Synthesized cells | 30,000 planned, at most 60,000 | 37,398 |
| Spare cells | 1 to 2% of the cells | 60 groups, 1,020 cells, 2.1% of the 47,520 placed cells |
| Scan and memory BIST on the final netlist | pass | 8 chains of 725 flops shifted through; BIST clean and each of 11 faulty macros found alone |
| Stuck-at test coverage | 95% | 95.83% of the collapsed faults, met; **94.62% of the uncollapsed faults, missed** by 0.38 points, because the memories' shadow (14,325 faults) and 2,844 faults blocked in capture that the chain test can't be shown to detect (mostly scan-enable pins) stay in the denominator (fault coverage 92.36% and 91.84%) |
| Test program | | chain test, 582 capture patterns, 1 reset pattern, 1 functional pattern with `test_mode` low, 17.07 ms per die at 25 MHz (`make atpg`) |
| Scan and functional patterns on the final netlist | pass | every pattern from the STIL file passes at slow and fast with SDF, no timing-check violation |

The memories' power and the drop rest on their typical Liberty data and are estimates (run record
"IR drop under the power-virus workload").


## Status

Signed off: the release 1.3 run gave SIGNOFF PASS, the run with the release bars passed on the same
layout at b1ae8ed, and every own check of `make signoff` passed with each bad-input run failing as
it must. No pending list is
left. The signal-layer rule (signals on Metal1 to Metal5 only) is held by the project's floorplan
check of the final DEF, which `make signoff` runs together with its run on a copy with one signal
wire moved to TopMetal1.

Known limitations:

- The kit gives its current-density limits for 11 years at 105 C and none for 125 C. The grid holds
  the 105 C limits with a smallest margin of 42.8% (run record "Current density on the supply
  grid").
- The fill's effect on timing is bounded by our own timing runs, not by sign-off's extraction (run
  record "Timing with the metal fill").
- Sign-off's rtl check leaves 580 compare points to random cycles. Our equivalence chain proves the
  routed netlist equal to the synthesized one register by register and the synthesized one equal
  to the RTL at the pins, so only the registers' own next state against the RTL rests on
  simulation (run record "Sign-off notes on the spare-cell layout").
- Scan capture beyond one frame is not simulated, and the timed netlist simulations ran at slow and
  fast only. Dynamic drop is not analysed.

Test patterns (release 1.3): `make atpg` classes every stuck-at fault of the final netlist by the
usual definition, fault simulates the capture patterns, the chain test and a reset pattern, writes
them and a functional pattern as a STIL file for the tester, and simulates that file on the final
netlist at slow and fast (run record "Scan test patterns: fault classes, chain test, reset and
functional patterns"). The aim of 95% test coverage is met on the collapsed faults and missed on
the uncollapsed ones (94.62%). No pattern reaches the memories' functional inputs: the record
proposes observation flops on them (about 1,100 to 2,000 cells), which would lift the coverage
above the aim in both counts. The functional pattern is not fault simulated.

The release notes (Chuncheonite-FLL release notes) list what changed since release 1.0 and why, and
what each note of sign-off leaves out. The integration notes (Chuncheonite-FLL integration)
collect what the customer needs to package the die, the spare cells included.


## Derivative at 64 channels (`fll_chip64`)

The customer's planned part is the same design at `NUM_CHANNELS` = 64: 8 ring macros in four
facing pairs, 13 SRAMs, the same 64-pad ring. It is a second configuration of the one design
(`make signoff CONFIG=fll_chip64`, sign-off configuration `signoff/fll_chip64.toml`), not a second
design. Its RTL is the released RTL with the channel count taken from its design file, and it is
frozen at ff8e180. Its figures come from its second whole run, `make signoff CONFIG=fll_chip64` at
78e1300 in the working checkout (run record "First full pass at 64 channels"), and its function
figures from sign-off's function checks of that configuration.

**The derivative is not yet signed off.** Its run gave SIGNOFF PASS on its locked limits, but those
limits hold no outline goal yet: the outline below has to join them, and the derivative's closure
review, release runs from a clean checkout and release bars follow after that.

| Target | Limit | Measured |
|---|---|---|
| Setup at slow with 5% OCV | 7.519 ns | +0.806 ns (func and mbist), +20.824 ns (scan modes) |
| Hold, slow and fast | 0 ns | +0.356 ns slow, +0.102 ns fast |
| Update interval / latency | 640 / 800 cycles | 550 / 628 cycles (bench at 64 channels) |
| Core clock skew / insertion (own script, slow) | 0.6 / 3.5 ns | 0.559 ns (41 ps inside the target) / 2.623 ns |
| Die (derived by the plan's rule) | at most 1.3:1 | 2489.28 x 3001.32 um, 7,471,126 um2, 1.206:1; 52.0% utilization at the floorplan |
| Static IR drop at 1.25 x power virus | 2% per rail | VDD 1.074%, VSS 0.947% (184.4 mW at 1x) |
| Current density | the kit's limits | smallest margin 38.2% |
| DRC and LVS | no marker | 0 DRC markers, LVS clean |
| Mutants, all / control | 85% / 70% | 100% / 95% |
| Synthesized cells / registers | at most 60,000 | 39,391 / 6,250; 51,105 placed cells |
| Scan chains | 8 balanced | 8 chains of 781 or 782 flops |

The derivative's function checks and its flow through global placement (constraint, early and
floorplan checks) run in CI. Its whole flow, sign-off and own checks run only in `make signoff
CONFIG=fll_chip64` (about 36 minutes). No scan test patterns are made for it yet.

## Building and testing

The test command is

    make ci

which runs the reference model's checks, the pattern generator on a small circuit counted by hand
together with its run on a wrong count, sign-off's function checks (sources, bench, coverage,
mutants), the flow through global placement with its constraint checks in every mode, the
equivalence of that netlist with the RTL (in two steps through the synthesized netlist, about 15 s)
together with its run on a netlist with one gate changed, sign-off's early checks on the placed
layout, and the floorplan check together with its run on a spoiled layout, and then for the
64-channel configuration its vectors against the model, sign-off's function checks and its flow
through global placement with the same layout checks. `.ci/run` installs what is missing and calls
it.

`make signoff` rebuilds every stage from an empty build folder to the filled GDS, builds the
hand-off views, runs the whole sign-off and then the project's own checks, each with its bad-input
run: scan, four-state, BIST and timed simulations of the final netlist, clock skew, the floorplan
and keep-out checks, antennas at the pads, the mutant runs and proof, equivalence of the final
netlist, current density on the grid, timing with the metal fill, and the IR report (about 30
minutes on 8 threads). `make signoff-release` then applies the release bars to the same build,
since sign-off records figures (`SIGNOFF_FLAGS=--record`) only in a run without them. `make handoff
check-handoff` builds and cross-checks the hand-off views, `make views` copies them into `views/`,
and `make drc-extra-rules` runs the kit's extra DRC rules over the whole GDS (over an hour). `make
atpg` makes the scan test patterns and the STIL file from the final netlist and simulates them at
slow and fast (about 30 minutes, 14 simulations side by side). None of these runs in CI.

The project needs the machine's `signoff` command (the sign-off of this design; only its SIGNOFF
PASS counts as signed off), the IHP SG13G2 kit under `$PDK_ROOT`, OpenROAD with its flow
scripts' IHP platform under `$FLOW_HOME`, Yosys, Verilator, KLayout with its Python module
(`$PYTHON_EXE`), Python 3 with venv, g++ and GNU make. The pattern generator installs python-sat
from PyPI into a venv under `build/atpg`. Synthesis, layout, four-state simulation and equivalence
use the team's tools, which `tools/` names with their versions and the step each runs.

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file; `fll_chip` is the top with its pad ring |
| `designs/` | the design file of the 64-channel configuration (`design.json` is the released one's) |
| `tb/` | the self-checking chip bench, own SRAM models, netlist benches |
| `model/` | the bit-exact reference model, the bank-map check and the vector generator |
| `tests/cases/` | generated bench vectors and their format note (`channels64/` for the derivative), and the hand-counted circuit of the pattern generator's self-test |
| `constraints/` | SDC by mode (`func`, `mbist`, `scan_shift`, `scan_capture`) |
| `flow/` | the layout flow, one script per stage, the floorplan and keep-out checks, and each configuration's layout settings in `flow/config/` |
| `signoff/` | the sign-off configuration, its locked limits and the project's own check scripts |
| `doc/` | specification, interface, review table, integration notes and the script of their tables |
| `atpg/` | the scan test pattern generator, the STIL writer and the testbench that reads the STIL file |
| `runs/` | the table of runs and a record of each run that decided something |
| `views/` | the committed hand-off views (LEF, Liberty, SDC), generated by `make handoff` |
| `tools/` | everything that names the team's tools |
