#!/usr/bin/env python3
"""Quick self-checks of the reference model."""

import filecmp
import math
import os
import random
import sys
import tempfile

import numpy

import check_banks
import fll_model as model
import gen_cases

failures = []


def expect(condition, message):
    if not condition:
        failures.append(message)
        print("FAIL " + message)


def scaled_spectrum(window):
    points, exponent = model.fft256(window)
    bins = model.spectrum(points)
    return numpy.array([complex(re, im) for re, im in bins]) * 2.0 ** exponent, exponent


def float_spectrum(window):
    padded = numpy.zeros(model.FFT_SIZE, dtype=complex)
    padded[:len(window)] = [complex(re, im) for re, im in window]
    return numpy.fft.fft(padded)


def tone_window(frequency, amplitude, phase=0.0):
    return [gen_cases.tone(frequency, amplitude, phase, n) for n in range(64)]


def phase_difference(phase, angle):
    reference = angle / (2 * math.pi) * 65536
    return abs((phase - reference + 32768) % 65536 - 32768)


def check_fft_against_float():
    generator = random.Random(11)
    worst = 0.0
    compared = 0
    for trial in range(200):
        kind = trial % 4
        amplitude = generator.choice([300, 3000, 20000, 32767])
        if kind == 0:
            window = [(generator.randint(-amplitude, min(amplitude, 32767)),
                       generator.randint(-amplitude, min(amplitude, 32767))) for _ in range(64)]
        else:
            window = tone_window(generator.uniform(-128, 128), amplitude, generator.random())
        fixed, exponent = scaled_spectrum(window)
        exact = float_spectrum(window)
        error = numpy.sqrt(numpy.mean(numpy.abs(fixed - exact) ** 2))
        scale = numpy.sqrt(numpy.mean(numpy.abs(exact) ** 2))
        relative = error / scale
        worst = max(worst, relative)
        expect(relative < 0.01, "FFT trial %d: relative error %.4f" % (trial, relative))

        # peak bin, where the float peak stands clear of the runner-up
        magnitude = numpy.abs(exact)
        order = numpy.argsort(-magnitude, kind="stable")
        if magnitude[order[0]] > 1.02 * magnitude[order[1]]:
            peak = int(numpy.argmax(numpy.abs(fixed) ** 2))
            expect(peak == order[0], "FFT trial %d: peak %d, float %d" % (trial, peak, order[0]))
            compared += 1
    print("FFT against float: 200 windows, %d peaks compared, worst relative error %.5f"
          % (compared, worst))


def check_discriminator_on_tones():
    generator = random.Random(12)
    worst = 0.0
    for trial in range(100):
        frequency = generator.uniform(-120, 120)
        window = tone_window(frequency, generator.choice([2000, 12000, 30000]), generator.random())
        points, exponent = model.fft256(window)
        error, phase, zero = model.discriminate(model.spectrum(points))
        offset = abs(error / 256.0 - frequency)
        worst = max(worst, offset)
        expect(not zero and offset < 0.3,
               "tone %.3f bins: error %d (%.3f bins)" % (frequency, error, error / 256.0))
    print("discriminator on 100 tones: worst frequency error %.3f bin" % worst)


def check_directed():
    # twiddles and CORDIC table
    expect(model.TWIDDLES[0] == (32767, 0), "W[0]")
    expect(model.TWIDDLES[32] == (23170, -23170), "W[32]")
    expect(model.TWIDDLES[64] == (0, -32767), "W[64]")
    expect(model.CORDIC_ANGLES[0] == 8192, "T[0]")

    # code strip
    expect(model.NH20 == [0, 0, 0, 0, 0, 1, 0, 0, 1, 1, 0, 1, 0, 1, 0, 0, 1, 1, 1, 0], "NH20")
    expect(model.strip_code(0, 5, -32768, 100) == (32767, -100), "strip saturates -32768")
    expect(model.strip_code(3, 2, -32768, 100) == (32767, -100), "strip at code phase 3")
    expect(model.strip_code(0, 0, -32768, 100) == (-32768, 100), "strip with code bit 0")

    # all-zero window
    points, exponent = model.fft256([(0, 0)] * 64)
    error, phase, zero = model.discriminate(model.spectrum(points))
    expect((error, phase, zero, exponent) == (0, 0, True, 1), "all-zero window")
    state, freq = model.loop_update((1234, -5), error, zero, 64, 4)
    expect(state == (1234, -5) and freq == 1234, "loop holds on zero")

    # loop hold: state kept, Z set, the transform's exponent and phase
    window = tone_window(5.3, 9000)
    points, exponent = model.fft256(window)
    error, phase, zero = model.discriminate(model.spectrum(points))
    state, result = model.process_window(window, (1234, -5), 64, 4, hold=True)
    expect(state == (1234, -5) and result["freq"] == 1234 and result["zero"]
           and (result["exponent"], result["phase"]) == (exponent, phase) and phase != 0,
           "loop hold")
    state, result = model.process_window([(0, 0)] * 64, (1234, -5), 64, 4, hold=True)
    expect(state == (1234, -5) and result["zero"] and (result["exponent"], result["phase"])
           == (1, 0), "loop hold on an all-zero window")

    # a CTRL write met by an update gives both outcomes from then on
    chip = model.Chip()
    chip.write_register(model.REG_CTRL, 0x0005)
    expect(chip.read_register(model.REG_CTRL) == 0x0005, "CTRL loop_hold read back")
    chip.receive_run(3, model.input_header(9, 0), 3000, -2000)
    _, result = chip.dispatch(other_hold=False)
    other_freq = result["other"]["freq"]
    expect(result["zero"] and result["freq"] == 0 and not result["other"]["zero"]
           and other_freq != 0, "outcomes of the update met by the write")
    chip.receive_run(3, model.input_header(9, 1), 6000, -2000)
    _, result = chip.dispatch()
    expect(result["zero"] and result["other"]["zero"] and result["freq"] == 0
           and result["other"]["freq"] == other_freq, "both outcomes held")
    chip.write_register(model.REG_CTRL, 0x0001)
    chip.receive_run(3, model.input_header(9, 2), 500, 700)
    _, result = chip.dispatch()
    expect(not result["zero"] and not result["other"]["zero"]
           and result["freq"] != result["other"]["freq"], "both outcomes after the hold")
    chip.reset_core()
    expect(chip.read_register(model.REG_CTRL) == 0 and not chip.other_state,
           "core reset clears loop_hold")

    # revision, kept by a reset
    expect(chip.read_register(model.REG_REVISION) == 0x0020, "REVISION")
    chip.write_register(model.REG_REVISION, 0xFFFF)
    expect(chip.read_register(model.REG_REVISION) == 0x0020, "REVISION ignores writes")

    # The memory clear zeroes the ring, so one zero subsum after a core reset gives an all-zero
    # window, even on a channel that had history before the reset.
    chip = model.Chip(64)
    chip.write_register(model.REG_CTRL, 0x0001)
    for epoch, (i_value, q_value) in enumerate([(1000, 0), (0, 1000)]):
        chip.receive_run(3, model.input_header(9, epoch), i_value, q_value)
        _, result = chip.dispatch()
    expect(not result["zero"] and result["freq"] == 0x1DB7, "history before the reset")
    chip.reset_core()
    chip.write_register(model.REG_CTRL, 0x0001)
    chip.receive_run(3, model.input_header(9, 0), 0, 0)
    _, result = chip.dispatch()
    expect(result["zero"] and (result["exponent"], result["phase"], result["freq"]) == (1, 0, 0),
           "zero subsum after a core reset gives an all-zero window")

    # interpolation corners
    flat = [(100, 0)] * 256
    expect(model.discriminate(flat)[0] == 0, "flat spectrum: lowest bin, zero denominator")
    tie = [(0, 0)] * 256
    tie[7] = tie[8] = (1000, 0)
    expect(model.discriminate(tie)[0] == 7 * 256 + 128, "tie goes to the lower bin, delta 128")
    wrap = [(0, 0)] * 256
    wrap[128] = (1000, 0)
    wrap[127] = (500, 0)
    expect(model.discriminate(wrap)[0] == -128 * 256 - 18, "bin 128 is -128, delta truncated")

    # CORDIC against atan2
    generator = random.Random(13)
    worst = 0
    for _ in range(2000):
        x, y = generator.randint(-32768, 32767), generator.randint(-32768, 32767)
        if abs(x) + abs(y) < 1000:
            continue
        worst = max(worst, phase_difference(model.cordic_phase(x, y), math.atan2(y, x)))
    expect(worst <= 12, "CORDIC phase error %d LSB" % worst)
    expect(phase_difference(model.cordic_phase(-32768, 0), math.pi) <= 12, "CORDIC at -32768")
    expect(phase_difference(model.cordic_phase(0, -32768), -math.pi / 2) <= 12,
           "CORDIC at -90 degrees")
    print("CORDIC against atan2: worst %d LSB of 2^-16 cycle" % worst)

    # loop arithmetic: exact integral, one rounding, saturation and wrap
    expect(model.loop_update((0, 0), -1, False, 64, 4) == ((0, -4), 0), "loop integral exact")
    expect(model.loop_update((0, 0), 1, False, 0, 1) == ((0, 1), 0), "smallest error moves rate")
    expect(model.loop_update((0, 0), 1, False, 128, 0) == ((1, 0), 1), "half rounds up")
    expect(model.loop_update((0, 0), -1, False, 128, 0) == ((0, 0), 0), "minus half rounds up")
    expect(model.loop_update((0, 2048), 0, False, 0, 0) == ((1, 2048), 1), "rate half rounds up")
    expect(model.loop_update((0, 1024), 1, False, 64, 0) == ((1, 1024), 1), "steps rounded together")
    expect(model.loop_update((0, 0x7FFFFFF0), 1000, False, 0, 65535)[0][1] == 0x7FFFFFFF,
           "rate saturates")
    state, freq = model.loop_update((0x7FFFFFFF, 0), 256, False, 256, 0)
    expect(freq == -0x80000000 + 255, "loop wraps mod 2^32")

    # ring, window and coalescing
    chip = model.Chip()
    chip.intake_enable = True
    for n in range(70):
        chip.receive_run(3, model.input_header(9, n % 20), n, 0)
    window = chip.window(9)
    expected = [model.strip_code(0, n % 20, n, 0) for n in range(6, 70)]
    expect(window == expected, "window oldest first")
    expect(len(chip.queue) == 1 and chip.counters["coalesced"] == 69, "coalescing")
    chip.dispatch()
    expect(chip.idle() and not chip.pending[9], "dispatch clears pending")

    # intake errors
    chip = model.Chip()
    chip.intake_enable = True
    outcomes = [chip.receive_run(2, model.input_header(1, 0), 0, 0),
                chip.receive_run(3, model.input_header(1, 20), 0, 0),
                chip.receive_run(3, model.input_header(1, 0, 0b011), 0, 0),
                chip.receive_run(3, model.input_header(model.NUM_CHANNELS, 0), 0, 0),
                chip.receive_run(3, model.input_header(model.NUM_CHANNELS - 1, 19), 0, 0)]
    expect(outcomes == ["bad", "bad", "bad", "range", "written"], "intake outcomes %s" % outcomes)

    # fresh channel: 63 zeros and the newest subsum
    chip = model.Chip()
    chip.intake_enable = True
    chip.receive_run(3, model.input_header(4, 0), 1000, -1000)
    expect(chip.window(4)[-1] == (1000, -1000) and not any(map(any, chip.window(4)[:-1])),
           "fresh window")


def check_overflow_assertion():
    # worst-case windows must pass, and a planted missing shift must trip the check
    windows = [[(32767, 32767)] * 64, [(-32768, -32768)] * 64,
               [[(1, 1), (-1, 1), (-1, -1), (1, -1)][n % 4] for n in range(64)]]
    windows[2] = [(32767 * re, 32767 * im) for re, im in windows[2]]
    generator = random.Random(14)
    for _ in range(300):
        windows.append([(generator.choice([-32768, 32767]), generator.choice([-32768, 32767]))
                        for _ in range(64)])
    try:
        for window in windows:
            model.fft256(window)
    except model.OverflowError16 as problem:
        expect(False, "overflow on a legal window: %s" % problem)

    original = model.block_shift
    model.block_shift = lambda points: 0
    try:
        model.fft256(windows[0])
        expect(False, "planted missing shift was not caught")
    except model.OverflowError16:
        pass
    finally:
        model.block_shift = original
    print("overflow check: %d full-scale windows clean, planted fault caught" % len(windows))


def check_banks_map():
    quiet = []
    failures_design, _ = check_banks.check(check_banks.bank_design, quiet.append)
    expect(failures_design == 0, "design bank map conflicts")
    odd_start_conflicts = []
    check_banks.check(check_banks.bank_plain_parity, odd_start_conflicts.append)
    expect(any("pass 1 start 1 " in line for line in odd_start_conflicts),
           "plain parity map not caught in pass 1 at an odd start")


def load_hex(path):
    with open(path) as handle:
        words = [int(line, 16) for line in handle if not line.startswith("//")]
    assert words[0] == len(words) - 1, path
    return words[1:]


def check_generated(directory):
    """Rebuild the tracking frames from the folder alone, as the testbench would."""
    tracking = os.path.join(directory, "tracking")
    sine = [model.to_signed(word, 16) for word in load_hex(os.path.join(tracking, "sine.hex"))]
    parameters = load_hex(os.path.join(tracking, "channels.hex"))
    config = {word >> 16: word & 0xFFFF for word in load_hex(os.path.join(tracking, "config.hex"))}
    outputs = load_hex(os.path.join(tracking, "expect.hex"))
    entries = load_hex(os.path.join(tracking, "frames.hex"))

    channels = []
    for index in range(0, len(parameters), 2):
        first, second = parameters[index], parameters[index + 1]
        channels.append({"channel": first >> 56, "amplitude": (first >> 32) & 0xFFFF,
                         "phase": first & 0xFFFFFFFF, "frequency": second >> 32,
                         "drift": second & 0xFFFFFFFF, "nco": 0})
    received = {}
    for word in outputs:
        received.setdefault(word >> 56, []).append((word >> 16) & 0xFFFFFFFF)

    frames = [entry for entry in entries if entry >> 60 != 0xF]
    rebuilt = []
    residuals = []
    epoch = 0
    while len(rebuilt) < len(frames):
        residuals.append([abs(model.to_signed(state["frequency"] - state["nco"], 32))
                          for state in channels])
        for state in channels:
            index = state["phase"] >> 24
            i_value = (state["amplitude"] * sine[(index + 64) % 256]) >> 14
            q_value = (state["amplitude"] * sine[index]) >> 14
            code_phase = config.get(0x80 + state["channel"], 0)
            if model.NH20[(code_phase + epoch) % 20]:
                i_value, q_value = -i_value, -q_value
            header = model.input_header(state["channel"], epoch % 20)
            rebuilt.append((1 << 48) | (header << 32) | ((i_value & 0xFFFF) << 16)
                           | (q_value & 0xFFFF))
            state["phase"] = (state["phase"] + ((state["frequency"] - state["nco"]) << 8)) \
                % (1 << 32)
            state["frequency"] = (state["frequency"] + state["drift"]) % (1 << 32)
        for state in channels:
            state["nco"] = received[state["channel"]].pop(0)
        epoch += 1
    expect(rebuilt == frames, "tracking frames rebuilt from the folder differ")

    # the loop pulls in
    for first, last in zip(residuals[0], residuals[-1]):
        expect(last < first / 4, "tracking residual %d at the end, %d at the start"
               % (last, first))


def check_determinism():
    with tempfile.TemporaryDirectory() as first, tempfile.TemporaryDirectory() as second:
        for directory in (first, second):
            for name, make in gen_cases.RUNS.items():
                gen_cases.write_run(make(model.NUM_CHANNELS), directory)
        comparison = filecmp.dircmp(first, second)
        different = []
        for name in gen_cases.RUNS:
            files = sorted(os.listdir(os.path.join(first, name)))
            match, mismatch, errors = filecmp.cmpfiles(os.path.join(first, name),
                                                       os.path.join(second, name), files,
                                                       shallow=False)
            different += mismatch + errors
        expect(not different and not comparison.left_only, "generator not deterministic")
        check_generated(first)
    print("generator: two runs identical, tracking frames rebuilt from the files")


def main():
    check_fft_against_float()
    check_discriminator_on_tones()
    check_directed()
    check_overflow_assertion()
    check_banks_map()
    check_determinism()
    if failures:
        print("%d self-checks failed" % len(failures))
        return 1
    print("all self-checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
