# Chuncheonite-FLL

Chuncheonite-FLL is a frequency-tracking processor for GPS L5 receivers. Once per 1 ms epoch it
takes one prompt subsum per channel from the correlator chip, keeps each channel's last 64
subsums, transforms the window with a zero-padded 256-point FFT on two radix-2 butterfly lanes
with block floating point, interpolates the spectral peak into a frequency error, and closes a
second-order frequency loop per channel. The loop's frequency and phase words go back to the
correlator on a second link. It is a full IHP SG13G2 chip with 48 channels, 64 pads, 11 SRAM
macros and about 37,000 synthesized cells, clocked at 132.99 MHz.

![Routed layout, route 3](runs/route-2-layout.png)

## Targets and results

Figures name their run. Sign-off (the machine's `signoff` command) has run once on the whole
routed chip, on the first full pass; the clean route 3 has only the flow's own figures so far.
The RTL is frozen at commit 1c5dddf ("Register the ring read data twice on its way across the
die"); later RTL changes need a reason from a report, a review or a failing test.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 132.99 MHz (7.519 ns) | setup +0.028 ns at slow, func | flow, route 3 after ECO (runs/route-2-congestion.rst) |
| Hold, slow and fast | 0 ns, 50 ps uncertainty | func +0.239 / +0.080 ns; scan modes -0.66 ns at fast | flow, route 3 |
| Update interval | at most 640 cycles | 550 cycles | bench `workload`, sign-off bench check at 1c5dddf |
| Update latency | at most 800 cycles | 628 cycles | bench `latency`, same run |
| Core clock skew | 0.6 ns | 0.68 ns (first pass) | sign-off 1 (runs/signoff-1-first-pass.rst) |
| Insertion delay | 3.5 ns | 2.60 ns (first pass) | sign-off 1 |
| Starting utilization | 52% | 52.0% at the floorplan, 54.4% placed (plan's definition) | flow, placement 7 |
| IR drop at 1.25 x power virus | 2% per rail | not measured yet | sign-off 1 could not read the netlist |
| Mutants, all / control | 85% / 70% | 90% / 90% | sign-off function checks at 1c5dddf |
| Coverage, lines / branches | 90% / 90% | 99.7% / 99.6% | same run |
| Synthesized cells | 30,000 planned, ceiling 60,000 | 37,516 | sign-off 1 |
| Router / DRC violations | 0 | route 3: 0 router, 0 antenna; DRC not run on it | flow, route 3 |


## Status

The design is **not signed off**. Closed: the specification, the reference model, the RTL at 48
channels (frozen), the bench with 12 runs, coverage and mutants, the constraints of all four modes
(sign-off's early checks pass on the placed layout), the flow from synthesis to a filled GDS with
seal ring and an empty keep-out, a clean detailed route with met setup and functional hold, and
the equivalence of the CI netlist with the RTL (run record "Equivalence of the CI netlist").

Open, each with its figure in `signoff/pending`: the whole sign-off on route 3 (the first full pass
failed on an unclosed route and an unreadable netlist, both since fixed in the flow), DRC density
of the fill, clock-pin slew at the registers behind the clock gates, hold in the scan modes (the
flow repairs hold in the functional mode only), the crossing list, power and IR drop, and the
hand-off views. `make handoff` builds them from the final files, and `make check-handoff` found
them equal to sign-off 2 on route 3 under the constraints it read. The scan modes' constraints
have changed since, so the check waits for the next sign-off run (run record "Hand-off 1: views of
route 3 and their cross-check"). What the customer needs to package and bond the die is collected in the
integration notes (Chuncheonite-FLL integration).


## Building and testing

The test command is

    make ci

which runs the reference model's checks, sign-off's function checks (sources, bench, coverage,
mutants), the flow through global placement with its constraint checks in every mode, the
equivalence of that netlist with the RTL (in two steps through the synthesized netlist, about 15 s)
together with its run on a netlist with one gate changed, sign-off's early checks on the placed
layout, and the floorplan check together with its run on a spoiled layout. `.ci/run` installs what
is missing and calls it. `make signoff` rebuilds every stage from an empty build folder to the
filled GDS and runs the whole sign-off and the project's own checks (`make own-checks`); it runs
outside CI.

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
