# Chuncheonite-FLL

Chuncheonite-FLL is a frequency-tracking processor for GPS L5 receivers. Once per 1 ms epoch it
takes one prompt subsum per channel from the correlator chip, keeps each channel's last 64
subsums, transforms the window with a zero-padded 256-point FFT on two radix-2 butterfly lanes
with block floating point, interpolates the spectral peak into a frequency error, and closes a
second-order frequency loop per channel. The loop's frequency and phase words go back to the
correlator on a second link. It is a full IHP SG13G2 chip with 48 channels, 64 pads, 11 SRAM
macros and about 37,000 synthesized cells, clocked at 132.99 MHz.

![Final layout: ring macros in the north-west column, the four FFT banks in the south, the loop macro below the empty north-east keep-out, cells under the TopMetal straps](runs/layout.png)

## Targets and results

Every figure comes from the release run, `make signoff` from a clean checkout at commit afbe02a
(run record "Release 1.0"), unless the table names another run. Sign-off is the machine's
`signoff` command; its verdict on that run is SIGNOFF OPEN: 28 checks pass and one item is open,
so the design is **not signed off** (see Status). The RTL froze at 1c5dddf; the one later RTL
change (482906e, the reset selects on kit mux cells) came from sign-off's crossing report.

| Target | Limit | Measured |
|---|---|---|
| Core clock, setup at slow with 5% OCV, every mode | 132.99 MHz (7.519 ns) | +1.051 ns (func and mbist), +21.33 ns (scan modes, 40 ns) |
| Hold, slow and fast, every mode | 0 ns with 50 ps uncertainty | +0.322 ns slow, +0.066 ns fast (worst of all modes) |
| Update interval | at most 640 cycles | 550 cycles (bench `workload`) |
| Update latency | at most 800 cycles | 628 cycles (bench `latency`) |
| Core clock skew, macros included | 0.6 ns | 0.399 ns slow, 0.182 ns fast (own skew script) |
| Insertion delay | 3.5 ns | 2.13 ns at slow (own skew script); sign-off's latency 1.96 ns |
| Clock-pin slew at typical | 150 ps | 102 ps |
| Starting utilization | 52% | 52.2% at the floorplan, 54.6% placed (plan's definition); sign-off 51.2% |
| Die | at most 6,800,000 um2, at most 1.3:1 | 2489.28 x 2729.16 um, 6,793,643 um2, 1.096:1 |
| Static IR drop at 1.25 x power virus | 2% per rail | VDD 0.957%, VSS 0.855% (163.5 mW at 1x) |
| DRC and LVS | no marker | 0 DRC markers, 26 of 26 LVS items |
| Mutants, all / control | 85% / 70% | 90% / 90% |
| Coverage, lines / branches | 90% / 90% | 99.7% / 99.6% |
| Synthesized cells | 30,000 planned, at most 60,000 | 37,570 |
| Scan and memory BIST on the final netlist | pass | 8 chains of 725 flops shifted through; BIST clean and each of 11 faulty macros found alone |

The memories' power and the drop rest on their typical Liberty data and are estimates (run record
"IR drop under the power-virus workload").


## Status

Open, in `signoff/pending`: sign-off's top-layer item counts the bond pads of the 44 signal pads,
which are the chip's ports and lie on TopMetal2 in the pad cells' own layout, as signal nets above
Metal5. No router wire of a signal net lies above Metal5; the floorplan check of the final DEF
holds that and stands in for the item. The row's reason starts with 'tool:', because the item
cannot be met by a chip whose ports are bond pads. This one item keeps the verdict at OPEN.

Known limitations: the fill is not part of the extracted parasitics in the flow or in sign-off; the
kit's extra DRC rules ran on four cut-outs of the die, not the whole die (sign-off leaves them out
above 10,000 cells); current density on the grid is written by sign-off but judged by no check;
the flow times with the kit's newer standard-cell Liberty and reads setup about 0.3 ns worse than
sign-off, which times with the platform's copy.

Closed: the specification, the reference model, the RTL and its bench, coverage and mutants, the
constraints of all four modes, equivalence in CI (two steps, about 12 s), the clock trees, timing
in every mode and corner, electrical rules, crossings, routing, antennas, DRC, LVS, power and IR
drop, the netlist simulations, and the hand-off views, which agree with sign-off to the picosecond
in every mode and corner. The integration notes (Chuncheonite-FLL integration) collect what the
customer needs to package the die, and the release notes (Chuncheonite-FLL release 1.0) list the
contents of the release.


## Building and testing

The test command is

    make ci

which runs the reference model's checks, sign-off's function checks (sources, bench, coverage,
mutants), the flow through global placement with its constraint checks in every mode, the
equivalence of that netlist with the RTL (in two steps through the synthesized netlist, about 15 s)
together with its run on a netlist with one gate changed, sign-off's early checks on the placed
layout, and the floorplan check together with its run on a spoiled layout. `.ci/run` installs what
is missing and calls it. `make signoff` rebuilds every stage from an empty build folder to the
filled GDS and runs the whole sign-off and the project's own checks on the final netlist, DEF and
GDS, each with its bad-input run, and writes the IR report (about 25 minutes on 8 threads); it runs
outside CI. `make handoff check-handoff` then builds and cross-checks the hand-off views.

The project needs the machine's `signoff` command (the sign-off of this design; only its SIGNOFF
PASS counts as signed off), the IHP SG13G2 kit under `$PDK_ROOT`, OpenROAD with its flow
scripts' IHP platform under `$FLOW_HOME`, Yosys, Verilator, KLayout with its Python module
(`$PYTHON_EXE`), Python 3 and GNU make. Synthesis, layout, four-state simulation and equivalence
use the team's tools, which `tools/` names with their versions and the step each runs.

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file; `fll_chip` is the top with its pad ring |
| `tb/` | the self-checking chip bench, own SRAM models, netlist benches |
| `model/` | the bit-exact reference model, the bank-map check and the vector generator |
| `tests/cases/` | generated bench vectors and their format note |
| `constraints/` | SDC by mode (`func`, `mbist`, `scan_shift`, `scan_capture`) |
| `flow/` | the layout flow, one script per stage, and the floorplan and keep-out checks |
| `signoff/` | the sign-off configuration, its locked limits and the project's own check scripts |
| `doc/` | specification, interface, review table, integration notes and the script of their tables |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the team's tools |
