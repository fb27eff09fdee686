# Cycle sequences for the fault simulator: the chain test through the shift model, and reset patterns
import os
import random
import subprocess

CHAIN_TEST = "0011"
# detection numbers past every capture pattern
CHAIN_TEST_NUMBER = 1_000_000
RESET_NUMBER = 1_000_001
# The reset cycle is applied this many times, so that a reset that follows the state of other
# flops settles as it would while rst_n is held low.
RESET_SETTLE = 3

# Pins held in every scan cycle outside the pattern's own inputs, as the tester view's test_setup
# sets them; the other inputs are 0 until the first capture.
SETUP = {"link_clk": "0", "spi_sclk": "0"}


class Sequences:
    def __init__(self, work, info, fsim, log):
        self.work, self.info, self.fsim, self.log = work, info, fsim, log
        modes = info["modes"]
        capture_pis = [name for _, kind, name in info["sources"] if kind == "pi"]
        for mode in modes.values():
            if [name for _, kind, name in mode["sources"] if kind == "pi"] != capture_pis:
                raise SystemExit("atpg: the cycle models have different primary inputs")
        self.pis = capture_pis
        self.pos = {mode: [name for _, kind, name in data["observe"] if kind == "po"]
                    for mode, data in list(modes.items()) + [("capture", info)]}
        self.flops = [name for _, kind, name in info["sources"] if kind == "flop"]
        self.header = []
        for mode, model, faults, data in (("capture", "model.txt", "faults.txt", info),
                                          ("shift", "model_shift.txt", "faults_shift.txt", modes["shift"]),
                                          ("reset", "model_reset.txt", "faults_reset.txt", modes["reset"])):
            self.header.append(f"model {mode} {os.path.join(work, model)} {os.path.join(work, faults)}")
            self.header.append("".join("p" if kind == "pi" else "f" for _, kind, _ in data["sources"]))
            self.header.append("".join({"po": "p", "flop": "f"}.get(kind, "m") for _, kind, _ in data["observe"]))

    def inputs(self, values):
        return "".join(values.get(name, "0") for name in self.pis)

    def outputs(self, mode, values):
        return "".join(values.get(name, "X") for name in self.pos[mode])

    def run(self, steps, status_in, status_out, candidates, name):
        path = lambda suffix: os.path.join(self.work, f"{name}.{suffix}")  # noqa: E731
        with open(path("sequence"), "w") as out:
            out.write("\n".join(self.header + steps) + "\n")
        with open(path("candidates"), "w") as out:
            out.write("".join(f"{index}\n" for index in candidates))
        result = subprocess.run([self.fsim, "sequence", path("sequence"), status_in, status_out, path("candidates"),
                                 path("responses")], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        self.log.write(result.stdout)
        if result.returncode:
            raise SystemExit(f"atpg: the {name} sequence failed: {result.stdout.strip()}")
        with open(path("responses")) as source:
            return [tuple(line.split()) for line in source if line.strip()]

    def reset_cycles(self):
        return [f"frame reset {self.inputs(SETUP)} {self.outputs('reset', {})}"] * RESET_SETTLE

    def chain_test(self, chains, next_load):
        """Steps of the chain test and of the next load, which unloads it: the tester view's test_setup
        (with its reset), the chain test's shift and the shift of the first pattern's load, strobed at
        every scan-out pin"""
        length = shift_length(chains)
        loads = [pad_load(chain_test_bits(chain), length) for chain in chains]
        unloads = [pad_unload(chain_test_unload(chain), length) for chain in chains]
        next_loads = [pad_load(bits, length) for bits in next_load]
        steps = [f"sequence {CHAIN_TEST_NUMBER} chain_test"] + self.reset_cycles()
        for cycle in range(length):
            values = dict(SETUP, **{chain["scan_in"]: loads[index][cycle] for index, chain in enumerate(chains)})
            steps.append(f"frame shift {self.inputs(values)} {self.outputs('shift', {})}")
        for cycle in range(length):
            values = dict(SETUP, **{chain["scan_in"]: next_loads[index][cycle] for index, chain in enumerate(chains)})
            expected = {chain["scan_out"]: unloads[index][cycle] for index, chain in enumerate(chains)}
            steps.append(f"frame shift {self.inputs(values)} {self.outputs('shift', expected)}")
        return steps, unloads

    def reset_patterns(self, chains, count, seed):
        """Loads for the reset patterns: every flop 1 first, then random ones"""
        generator = random.Random(seed)
        loads = [{name: "1" for name in self.flops}]
        while len(loads) < count:
            loads.append({name: generator.choice("01") for name in self.flops})
        return loads

    def reset_steps(self, loads, expected=None):
        steps = []
        for number, load in enumerate(loads):
            steps.append(f"sequence {RESET_NUMBER + number} reset_{number}")
            steps.append("load " + "".join(load[name] for name in self.flops))
            steps += self.reset_cycles()
            steps.append("unload " + (expected[number] if expected else "X" * len(self.flops)))
        return steps


# Every load shifts for the longest chain. A shorter chain takes its bits in the last cycles, so its
# load is padded in front, and its unload leaves it first, so the cycles after it are not strobed.
def shift_length(chains):
    return max(len(chain["flops"]) for chain in chains)


def pad_load(bits, length):
    return "0" * (length - len(bits)) + bits


def pad_unload(bits, length):
    return bits + "X" * (length - len(bits))


def chain_test_bits(chain):
    length = len(chain["flops"])
    return (CHAIN_TEST * length)[:length]


def chain_test_unload(chain):
    """The chain test comes out as it went in, less any inversion along the chain."""
    return "".join(str(int(bit) ^ chain["inverted"]) for bit in chain_test_bits(chain))
