#!/usr/bin/env python3
# Tester view of the scan patterns: STIL (IEEE 1450-1999) from the pattern generator's output
import argparse
import json
import sys

import functional
from sequence import chain_test_bits, chain_test_unload, pad_load, pad_unload

WAVEFORM_TABLE = "scan_40ns"
PERIOD_NS = 40
INPUT_NS = 0
STROBE_NS = 30
CLOCK_RISE_NS = 35
CLOCK_FALL_NS = 39

# every input but clk, in the order of the pads on the floorplan's south and west edges
INPUTS = ["rst_n", "link_clk", "link_rst_n", "spi_sclk", "spi_cs_n", "spi_mosi", "scan_en", "test_mode",
          "in_valid"] + [f"in_data[{bit}]" for bit in range(16)]
OUTPUTS = ["out_valid", "spi_miso"] + [f"out_data[{bit}]" for bit in range(16)]
SETUP = {"test_mode": "1", "rst_n": "1", "scan_en": "1", "link_clk": "0", "spi_sclk": "0"}

# The functional pattern runs both clocks at the tester rate, the link clock 20 ns ahead of the core
# clock, so that every crossing has half a period. Outputs launched by the link clock at 15 ns are
# strobed at 38 ns.
FUNCTIONAL_TABLE = "functional_40ns"
LINK_RISE_NS = 15
LINK_FALL_NS = 27
FUNCTIONAL_STROBE_NS = 38
FUNCTIONAL_PATTERN = "functional_link"


def signal_lines():
    lines = ["Signals {", '    "clk" In;']
    lines += [f'    "{name}" In;' for name in INPUTS]
    lines += [f'    "{name}" Out;' for name in OUTPUTS]
    return lines + ["}"]


def functional_table():
    return [f'    WaveformTable "{FUNCTIONAL_TABLE}" {{',
            f"        Period '{PERIOD_NS}ns';",
            "        Waveforms {",
            f"            \"all_inputs\" {{ 01 {{ '{INPUT_NS}ns' D/U; }} }}",
            f"            \"link_clk\" {{ P {{ '0ns' D; '{LINK_RISE_NS}ns' U; '{LINK_FALL_NS}ns' D; }} }}",
            "            \"clk\" { 0 { '0ns' D; } }",
            f"            \"clk\" {{ P {{ '0ns' D; '{CLOCK_RISE_NS}ns' U; '{CLOCK_FALL_NS}ns' D; }} }}",
            "            \"all_outputs\" { X { '0ns' X; } }",
            f"            \"all_outputs\" {{ LH {{ '0ns' X; '{FUNCTIONAL_STROBE_NS}ns' L/H; }} }}",
            "        }",
            "    }"]


def functional_pattern(cycles, strobes):
    """One V per tester cycle with both clocks pulsed; strobes are 0/1/X per output, or None to
    strobe every output as L for a recording run"""
    lines = [f'Pattern "{FUNCTIONAL_PATTERN}" {{', f'    W "{FUNCTIONAL_TABLE}";']
    for number, bits in enumerate(cycles):
        values = dict(zip(functional.INPUTS, bits), link_clk="P")
        driven = "".join(values[name] for name in INPUTS)
        expected = "L" * len(OUTPUTS) if strobes is None else expect(strobes[number])
        lines.append(f'    V {{ "all_inputs" = {driven}; "clk" = P; "all_outputs" = {expected}; }}')
    return lines + ["}"]


def read_cycles(path):
    with open(path) as source:
        cycles = [line.strip() for line in source if line.strip() and not line.startswith("#")]
    if not cycles or any(len(line) != len(functional.INPUTS) or set(line) - set("01") for line in cycles):
        raise SystemExit(f"STIL: FAIL (unparsed functional stimulus {path})")
    return cycles


def read_patterns(path):
    chains, inputs, outputs, patterns = [], [], [], []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "chain" and len(fields) == 5:
                chains.append({"scan_in": fields[2], "scan_out": fields[3], "length": int(fields[4])})
            elif fields[0] == "inputs":
                inputs = fields[1:]
            elif fields[0] == "outputs":
                outputs = fields[1:]
            elif fields[0] == "pattern" and len(fields) == 2 and int(fields[1]) == len(patterns):
                patterns.append({"load": {}, "unload": {}, "reset": False})
            elif fields[0] == "reset" and len(fields) == 1 and patterns:
                patterns[-1]["reset"] = True
            elif fields[0] in ("L", "U") and len(fields) == 3 and patterns:
                patterns[-1]["load" if fields[0] == "L" else "unload"][int(fields[1])] = fields[2]
            elif fields[0] in ("I", "O") and len(fields) == 2 and patterns:
                patterns[-1][fields[0]] = fields[1]
            else:
                raise SystemExit(f"STIL: FAIL (unparsed line {number} of {path})")
    for index, pattern in enumerate(patterns):
        complete = len(pattern["load"]) == len(chains) == len(pattern["unload"]) and \
            (pattern["reset"] or ("I" in pattern and "O" in pattern))
        if not complete:
            raise SystemExit(f"STIL: FAIL (pattern {index} is incomplete)")
    return chains, inputs, outputs, patterns


def group(names):
    return "'" + " + ".join(f'"{name}"' for name in names) + "'"


def expect(bits):
    return "".join({"0": "L", "1": "H", "X": "X"}[bit] for bit in bits)


def probe(cycles_path, out_path, design, record_path=None):
    """The functional pattern alone: with every output strobed, for the recording run on the RTL, or
    with the recorded outputs as expected values, for its fault simulation on the netlist"""
    cycles = read_cycles(cycles_path)
    if record_path is None:
        title, note, strobes = "recording run", "its strobes are recorded, not compared", None
    else:
        title, note = "fault simulation", "its expected values are those of the scan patterns' file"
        strobes = functional.read_record(record_path, len(cycles))
    lines = ["STIL 1.0;", "", "Header {", f'    Title "{design} functional pattern, {title}";',
             f"    Ann {{* Generated by make atpg (atpg/stil.py); {note}. *}}", "}", ""]
    lines += signal_lines() + ["", "SignalGroups {", f'    "all_inputs" = {group(INPUTS)};',
                               f'    "all_outputs" = {group(OUTPUTS)};', "}", "", "Timing {"]
    lines += functional_table() + ["}", ""]
    lines += functional_pattern(cycles, strobes)
    with open(out_path, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"STIL: {out_path}, functional pattern for {title}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patterns", nargs="?")
    parser.add_argument("--model", help="model.json, for the chains' inversion")
    parser.add_argument("--functional", required=True, help="the functional pattern's stimulus")
    parser.add_argument("--functional-record", help="its outputs from the recording run on the RTL")
    parser.add_argument("--design", default="fll_chip", help="the configuration, for the title")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    if options.functional_record is None or options.patterns is None:
        return probe(options.functional, options.out, options.design, options.functional_record)
    if options.patterns is None or options.model is None:
        raise SystemExit("STIL: FAIL (no pattern file or model)")
    functional_cycles = read_cycles(options.functional)
    functional_strobes = functional.read_record(options.functional_record, len(functional_cycles))

    chains, inputs, outputs, patterns = read_patterns(options.patterns)
    model_chains = json.load(open(options.model))["chains"]
    if [(chain["scan_in"], chain["scan_out"], chain["length"]) for chain in chains] != \
       [(chain["scan_in"], chain["scan_out"], len(chain["flops"])) for chain in model_chains]:
        raise SystemExit("STIL: FAIL (the pattern file's chains differ from the model's)")
    if sorted(inputs) != sorted(name for name in INPUTS if name not in SETUP) or sorted(outputs) != sorted(OUTPUTS):
        raise SystemExit("STIL: FAIL (the pattern file's pins differ from the chip's)")
    for index, pattern in enumerate(patterns):
        for chain, chain_data in enumerate(chains):
            if len(pattern["load"][chain]) != chain_data["length"] or len(pattern["unload"][chain]) != chain_data["length"]:
                raise SystemExit(f"STIL: FAIL (pattern {index} does not fit the length of chain {chain})")
    length = max(chain["length"] for chain in chains)
    shortest = min(chain["length"] for chain in chains)
    scan_in = [chain["scan_in"] for chain in chains]
    scan_out = [chain["scan_out"] for chain in chains]

    chain_test = [pad_load(chain_test_bits(chain), length) for chain in model_chains]
    chain_test_out = [pad_unload(chain_test_unload(chain), length) for chain in model_chains]
    shift_pairs = "#" * len(chains)

    lines = []
    add = lines.append
    add("STIL 1.0;")
    add("")
    add("Header {")
    add(f'    Title "{options.design} stuck-at scan test";')
    add("    Ann {* Generated by make atpg (atpg/stil.py) from the pattern generator's output; not edited by hand. *}")
    add("}")
    add("")
    add("Signals {")
    add('    "clk" In;')
    for name in INPUTS:
        add(f'    "{name}" In' + (" { ScanIn; }" if name in scan_in else ";"))
    for name in OUTPUTS:
        add(f'    "{name}" Out' + (" { ScanOut; }" if name in scan_out else ";"))
    add("}")
    add("")
    add("SignalGroups {")
    add(f'    "all_inputs" = {group(INPUTS)};')
    add(f'    "all_outputs" = {group(OUTPUTS)};')
    add(f'    "_pi" = {group(inputs)};')
    add(f'    "_po" = {group(outputs)};')
    add(f'    "_si" = {group(scan_in)} {{ ScanIn; }}')
    add(f'    "_so" = {group(scan_out)} {{ ScanOut; }}')
    add("}")
    add("")
    add("ScanStructures {")
    for index, (chain, model_chain) in enumerate(zip(chains, model_chains)):
        add(f'    ScanChain "chain{index}" {{')
        add(f"        ScanLength {chain['length']};")
        add(f'        ScanIn "{chain["scan_in"]}";')
        add(f'        ScanOut "{chain["scan_out"]}";')
        add(f"        ScanInversion {model_chain['inverted']};")
        add('        ScanMasterClock "clk";')
        add("    }")
    add("}")
    add("")
    add("Timing {")
    add(f'    WaveformTable "{WAVEFORM_TABLE}" {{')
    add(f"        Period '{PERIOD_NS}ns';")
    add("        Waveforms {")
    add(f"            \"all_inputs\" {{ 01 {{ '{INPUT_NS}ns' D/U; }} }}")
    add("            \"clk\" { 0 { '0ns' D; } }")
    add(f"            \"clk\" {{ P {{ '0ns' D; '{CLOCK_RISE_NS}ns' U; '{CLOCK_FALL_NS}ns' D; }} }}")
    add("            \"all_outputs\" { X { '0ns' X; } }")
    add(f"            \"all_outputs\" {{ LH {{ '0ns' X; '{STROBE_NS}ns' L/H; }} }}")
    add("        }")
    add("    }")
    lines.extend(functional_table())
    add("}")
    add("")
    add('PatternBurst "scan_burst" {')
    add(f'    PatList {{ "scan_patterns"; "{FUNCTIONAL_PATTERN}"; }}')
    add("}")
    add("")
    add("PatternExec {")
    add('    PatternBurst "scan_burst";')
    add("}")
    add("")
    add("Procedures {")
    add('    "load_unload" {')
    add(f'        W "{WAVEFORM_TABLE}";')
    add(f'        V {{ "scan_en" = 1; "clk" = 0; "all_outputs" = \\r{len(OUTPUTS)} X; }}')
    add(f'        Shift {{ V {{ "_si" = {shift_pairs}; "_so" = {shift_pairs}; "clk" = P; }} }}')
    add("    }")
    add('    "capture" {')
    add(f'        W "{WAVEFORM_TABLE}";')
    add(f'        V {{ "scan_en" = 0; "_pi" = \\r{len(inputs)} #; "_po" = \\r{len(outputs)} #; "clk" = P; }}')
    add("    }")
    # rst_n low for one period with the test clock stopped, as the test-mode reset allows
    add('    "reset" {')
    add(f'        W "{WAVEFORM_TABLE}";')
    add(f'        V {{ "scan_en" = 0; "rst_n" = 0; "_pi" = \\r{len(inputs)} 0; "clk" = 0; "all_outputs" = \\r{len(OUTPUTS)} X; }}')
    add('        V { "rst_n" = 1; }')
    add("    }")
    add("}")
    add("")
    add("MacroDefs {")
    add('    "test_setup" {')
    add(f'        W "{WAVEFORM_TABLE}";')
    setup = " ".join(f'"{name}" = {value};' for name, value in SETUP.items())
    add(f'        V {{ {setup} "_pi" = \\r{len(inputs)} 0; "clk" = 0; "all_outputs" = \\r{len(OUTPUTS)} X; }}')
    add('        V { "scan_en" = 0; "rst_n" = 0; }')
    add('        V { "scan_en" = 1; "rst_n" = 1; }')
    add("    }")
    add("}")
    add("")
    add('Pattern "scan_patterns" {')
    add(f'    W "{WAVEFORM_TABLE}";')
    add('    Macro "test_setup";')
    add('    "chain test": Call "load_unload" {')
    for name in scan_out:
        add(f'        "{name}" = \\r{length} X;')
    for index, name in enumerate(scan_in):
        add(f'        "{name}" = {chain_test[index]};')
    add("    }")
    unload = chain_test_out
    for number, pattern in enumerate(patterns):
        add(f'    "pattern {number}": Call "load_unload" {{')
        for index, name in enumerate(scan_out):
            add(f'        "{name}" = {expect(unload[index])};')
        for index, name in enumerate(scan_in):
            add(f'        "{name}" = {pad_load(pattern["load"][index], length)};')
        add("    }")
        if pattern["reset"]:
            add('    Call "reset";')
        else:
            add('    Call "capture" {')
            add(f'        "_pi" = {pattern["I"]};')
            add(f'        "_po" = {expect(pattern["O"])};')
            add("    }")
        unload = [pad_unload(pattern["unload"][index], length) for index in range(len(chains))]
    add('    "unload": Call "load_unload" {')
    for index, name in enumerate(scan_out):
        add(f'        "{name}" = {expect(unload[index])};')
    for name in scan_in:
        add(f'        "{name}" = {"0" * length};')
    add("    }")
    add("}")
    add("")
    lines.extend(functional_pattern(functional_cycles, functional_strobes))

    with open(options.out, "w") as out:
        out.write("\n".join(lines) + "\n")

    loads = len(patterns) + 2
    resets = sum(1 for pattern in patterns if pattern["reset"])
    cycles = 3 + loads * (length + 1) + len(patterns) + resets
    sizes = f"{length}" if shortest == length else f"{shortest} to {length} flops, shifted in {length} cycles"
    print(f"STIL: {options.out}, {len(chains)} chains of {sizes}, chain test and {len(patterns)} patterns "
          f"({resets} of them reset patterns), "
          f"{cycles} cycles, {cycles * PERIOD_NS * 1e-6:.3f} ms per die at 25 MHz; functional pattern "
          f"{len(functional_cycles)} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
