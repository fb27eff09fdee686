#!/usr/bin/env python3
"""Write the testbench vectors of every bench run."""

import argparse
import math
import os
import random
import sys

import fll_model as model
from fll_model import Chip, input_header, output_words, round_half_away

GENERATOR = "model/gen_cases.py"
MAX_ENTRIES = 4095

# control operations
OP_WAIT = 1
OP_DRAIN = 2
OP_CHECK = 3
OP_CORE_RESET = 4
OP_LINK_RESET = 5
OP_SPI = 6
OP_CONFIG = 7

SPI_WRITE = 0
SPI_READ = 1
SPI_POLL = 2

# clock ratio and the engine's shortest update, for the coalescing check
CORE_PER_LINK = 132.99 / 40.92
ENGINE_CYCLES_MIN = 448
SPI_LINK_CYCLES = 400

# workload pacing: one update per channel at 640 core cycles each
UPDATE_CORE_CYCLES = 640


class Run:
    """One bench run: config, stimulus script and expected outputs, built step by step."""

    def __init__(self, name, num_channels):
        self.name = name
        self.chip = Chip(num_channels)
        self.num_channels = num_channels
        self.config = []
        self.entries = []
        self.expect = []
        self.checking = True
        self.link_time = 0
        self.extra_files = {}
        self.other = []
        self.epoch = [0] * num_channels
        self.last_freq = [0] * num_channels
        self.outputs = []
        self.start_burst()

    # setup

    def set_config(self, writes):
        self.config = list(writes)
        assert self.config[-1][0] == model.REG_CTRL
        self.apply_config()

    def apply_config(self):
        for address, data in self.config:
            self.chip.write_register(address, data)

    def reconfigure(self):
        self.control(OP_CONFIG, 0)
        self.apply_config()

    # frames

    def frame(self, channel, i_value, q_value, epoch=None, gap=1, beats=3, tag=model.HEADER_TAG,
              header=None, seen=True):
        """Send one run; epoch defaults to the channel's next epoch."""
        if header is None:
            if epoch is None:
                epoch = self.epoch[channel]
                self.epoch[channel] += 1
            header = input_header(channel, epoch % 20 if tag == model.HEADER_TAG else epoch, tag)
        assert 1 <= beats <= 14
        assert 0 <= gap < 4096
        assert gap > 0 or self.entries[-1] >> 60 == 0xF
        run_length = 0 if beats == 3 else beats
        self.entries.append((run_length << 60) | (gap << 48) | (header << 32)
                            | ((i_value & 0xFFFF) << 16) | (q_value & 0xFFFF))
        self.link_time += gap + beats
        if not seen:
            return None
        queued_before = list(self.chip.queue)
        outcome = self.chip.receive_run(beats, header, i_value & 0xFFFF, q_value & 0xFFFF)
        if outcome == "written":
            channel = header >> 8
            self.burst_frames.setdefault(channel, []).append(self.link_time)
            if channel not in queued_before:
                self.burst_order.append(channel)
        return outcome

    def subsum(self, channel, i_value, q_value, **options):
        """Send a subsum whose stripped value is (i_value, q_value) where it can be."""
        epoch = self.epoch[channel]
        if model.code_bit(self.chip.code_phase[channel], epoch):
            i_value, q_value = model.saturate16(-i_value), model.saturate16(-q_value)
        return self.frame(channel, i_value, q_value, **options)

    # updates

    def start_burst(self):
        self.burst_frames = {}
        self.burst_order = []

    def check_burst(self):
        if not self.burst_order:
            return
        burst_start = self.burst_frames[self.burst_order[0]][0]
        for position, channel in enumerate(self.burst_order):
            times = self.burst_frames[channel]
            if len(times) == 1:
                continue
            spread = (times[-1] - burst_start) * CORE_PER_LINK + 64
            if position * ENGINE_CYCLES_MIN < 2 * spread:
                raise AssertionError(
                    "%s: channel %d gets %d subsums in one burst but only %d updates queue "
                    "ahead of it" % (self.name, channel, len(times), position))

    def settle(self, other_hold=None):
        """Every queued channel is dispatched; record the outputs."""
        self.check_burst()
        self.start_burst()
        for channel, result in self.chip.dispatch_all(other_hold):
            self.last_freq[channel] = result["freq"]
            self.outputs.append((channel, result))
            if self.checking:
                self.expect.append(output_words(channel, result))
                if "other" in result:
                    self.other.append((len(self.expect), output_words(channel, result["other"])))

    def drain(self):
        self.settle()
        self.control(OP_DRAIN, len(self.expect))

    def write_meets_update(self, wait, data):
        """A CTRL write whose handover meets the one queued update."""
        assert len(self.chip.queue) == 1 and self.checking
        old_hold = self.chip.loop_hold
        self.wait(wait)
        self.spi_write(model.REG_CTRL, data)
        self.settle(other_hold=old_hold)
        self.control(OP_DRAIN, len(self.expect))

    # control entries

    def control(self, operation, argument):
        assert 0 <= argument < 1 << 56
        self.entries.append((0xF << 60) | (operation << 56) | argument)

    def wait(self, cycles):
        self.control(OP_WAIT, cycles)
        self.link_time += cycles

    def check(self, enable):
        self.control(OP_CHECK, int(enable))
        self.checking = enable

    def core_reset(self, level, delay=0):
        self.control(OP_CORE_RESET, (delay << 16) | level)
        if not level:
            self.chip.reset_core()
            self.start_burst()

    def link_reset(self, level, delay=0):
        self.control(OP_LINK_RESET, (delay << 16) | level)

    def spi(self, kind, address, data=0, mask=0, flag=0, edges=0):
        self.control(OP_SPI, (edges << 48) | (kind << 44) | (flag << 40) | (address << 32)
                     | (mask << 16) | data)
        self.link_time += SPI_LINK_CYCLES

    def spi_write(self, address, data, edges=0, performed=True):
        self.spi(SPI_WRITE, address, data=data, edges=edges)
        if edges == 0 and performed:
            self.chip.write_register(address, data)

    def spi_read(self, address, expected=None, mask=0xFFFF, flag=0, edges=0):
        if expected is None:
            expected = self.chip.read_register(address)
        self.spi(SPI_READ, address, data=expected & mask, mask=mask, flag=flag, edges=edges)

    def spi_poll(self, address, mask, value):
        self.spi(SPI_POLL, address, data=value, mask=mask)

    def read_counters(self):
        for address in sorted(model.COUNTER_REGISTERS):
            self.spi_read(address)

    # output

    def finish(self):
        assert self.chip.idle()
        self.control(OP_DRAIN, len(self.expect))


def write_hex(path, words, comment):
    assert len(words) <= MAX_ENTRIES, path
    with open(path, "w") as handle:
        handle.write("// generated by %s; %s\n" % (GENERATOR, comment))
        handle.write("%016x\n" % len(words))
        for word in words:
            handle.write("%016x\n" % (word & (2 ** 64 - 1)))


def write_run(run, out_directory):
    directory = os.path.join(out_directory, run.name)
    os.makedirs(directory, exist_ok=True)
    write_hex(os.path.join(directory, "config.hex"),
              [(address << 16) | data for address, data in run.config],
              "register writes {address, data}")
    write_hex(os.path.join(directory, "frames.hex"), run.entries,
              "input frames and control entries")
    expect = [(h << 48) | (f_high << 32) | (f_low << 16) | phase
              for h, f_high, f_low, phase in run.expect]
    write_hex(os.path.join(directory, "expect.hex"), expect,
              "output frames {header, freq high, freq low, phase}")
    other = []
    for index, (h, f_high, f_low, phase) in run.other:
        other += [index, (h << 48) | (f_high << 32) | (f_low << 16) | phase]
    write_hex(os.path.join(directory, "other.hex"), other,
              "other outcome of updates met by a CTRL write {expect.hex entry}, {frame}")
    for name, (words, comment) in run.extra_files.items():
        write_hex(os.path.join(directory, name), words, comment)


# signals

def tone(frequency_bins, amplitude, phase_cycles, epoch):
    angle = 2 * math.pi * (frequency_bins * epoch / 256.0 + phase_cycles)
    return (round_half_away(amplitude * math.cos(angle)),
            round_half_away(amplitude * math.sin(angle)))


def noisy(value, generator, spread):
    return model.saturate16(value + generator.randint(-spread, spread))


def code_phase_writes(phases):
    return [(model.REG_CODE_PHASE + channel, phase) for channel, phase in sorted(phases.items())]


def tone_epoch(run, channels, signals, generator=None, noise=0, first_gap=1):
    """One frame per channel, a sample of its tone."""
    for index, channel in enumerate(channels):
        frequency, amplitude, phase = signals[channel]
        i_value, q_value = tone(frequency, amplitude, phase, run.epoch[channel])
        if noise:
            i_value, q_value = noisy(i_value, generator, noise), noisy(q_value, generator, noise)
        run.subsum(channel, i_value, q_value, gap=first_gap if index == 0 else 1)


def random_signals(channels, generator):
    signals = {}
    for channel in channels:
        signals[channel] = (generator.uniform(-40.0, 40.0), generator.randint(2000, 20000),
                            generator.random())
    return signals


def random_code_phases(channels, generator):
    return {channel: generator.randrange(20) for channel in channels}


# runs

def make_smoke(num_channels):
    run = Run("smoke", num_channels)
    generator = random.Random(101)
    channels = [0, 9, 34, num_channels - 1]
    phases = {0: 0, 9: 3, 34: 11, num_channels - 1: 19}
    run.set_config([(model.REG_KP, 0x0400), (model.REG_KI, 0x0010)]
                   + code_phase_writes(phases) + [(model.REG_CTRL, 0x0001)])
    signals = {0: (2.25, 12000, 0.0), 9: (-7.6, 3000, 0.3),
               34: (30.1, 20000, 0.7), num_channels - 1: (-100.4, 800, 0.5)}
    for epoch in range(8):
        tone_epoch(run, channels, signals, generator, noise=100, first_gap=5)
        run.drain()
    run.read_counters()
    run.finish()
    return run


def make_latency(num_channels):
    run = Run("latency", num_channels)
    channel = 5
    run.set_config([(model.REG_CODE_PHASE + channel, 6), (model.REG_CTRL, 0x0001)])
    signals = {channel: (4.5, 9000, 0.1)}
    for epoch in range(8):
        tone_epoch(run, [channel], signals, first_gap=10)
        run.drain()
    run.wait(400)
    tone_epoch(run, [channel], signals)
    run.drain()
    run.finish()
    return run


def workload_epoch_link_cycles(num_channels):
    return math.ceil(num_channels * UPDATE_CORE_CYCLES / CORE_PER_LINK)


def make_workload(num_channels, epochs=3):
    run = Run("workload", num_channels)
    generator = random.Random(202)
    channels = list(range(num_channels))
    phases = random_code_phases(channels, generator)
    run.set_config([(model.REG_KP, 0x0100), (model.REG_KI, 0x0004)]
                   + code_phase_writes(phases) + [(model.REG_CTRL, 0x0003)])
    epoch_frames = 4 * num_channels
    for epoch in range(epochs):
        for channel in channels:
            run.frame(channel, generator.randrange(65536), generator.randrange(65536))
        run.settle()
        if epoch + 1 < epochs:
            run.wait(workload_epoch_link_cycles(num_channels) - epoch_frames)
    run.drain()
    run.read_counters()
    run.finish()
    return run


# tracking correlator model

SINE_TABLE = [round_half_away(16384 * math.sin(2 * math.pi * t / 256)) for t in range(256)]

TRACKING_CHANNELS = [
    # channel, amplitude, initial phase, true frequency (2^-16 bin), drift per epoch
    (6, 12000, 0x30000000, int(6.30 * 65536), 0),
    (45, 4000, 0xC8000000, int(-3.70 * 65536), 150),
]
TRACKING_EPOCHS = 64
TRACKING_HOLD = range(24, 32)
TRACKING_KP = 0x0600
TRACKING_KI = 0x0004


class Correlator:
    """The bench's integer correlator for one channel."""

    def __init__(self, channel, amplitude, phase, frequency, drift):
        self.channel = channel
        self.amplitude = amplitude
        self.phase = phase
        self.frequency = frequency
        self.drift = drift

    def subsum(self, nco_frequency):
        index = self.phase >> 24
        i_value = (self.amplitude * SINE_TABLE[(index + 64) % 256]) >> 14
        q_value = (self.amplitude * SINE_TABLE[index]) >> 14
        self.phase = (self.phase + ((self.frequency - nco_frequency) << 8)) % (1 << 32)
        self.frequency = model.to_signed(self.frequency + self.drift, 32)
        return i_value, q_value


def closed_loop_files(run, tracked):
    """channels.hex and sine.hex, from which the bench rebuilds the tracked channels' frames."""
    channel_words = []
    for channel, amplitude, phase, frequency, drift in tracked:
        channel_words.append((channel << 56) | (amplitude << 32) | phase)
        channel_words.append(((frequency & 0xFFFFFFFF) << 32) | (drift & 0xFFFFFFFF))
    run.extra_files["channels.hex"] = (
        channel_words, "tracked channels {channel, 0, amplitude, phase}, {frequency, drift}")
    run.extra_files["sine.hex"] = ([value & 0xFFFF for value in SINE_TABLE],
                                   "S[t] = round(16384 sin(2 pi t / 256))")
    return [Correlator(*parameters) for parameters in tracked]


def closed_loop_epoch(run, correlators, residuals):
    """One frame per tracked channel from its latest frequency word, then a DRAIN."""
    for correlator in correlators:
        channel = correlator.channel
        nco = run.last_freq[channel]
        residuals[channel].append((correlator.frequency - nco) / 65536.0)
        i_value, q_value = correlator.subsum(nco)
        if model.code_bit(run.chip.code_phase[channel], run.epoch[channel]):
            i_value, q_value = -i_value, -q_value
        run.frame(channel, i_value, q_value)
    run.drain()


def make_tracking(num_channels):
    run = Run("tracking", num_channels)
    phases = {6: 4, 45: 17}
    run.set_config([(model.REG_KP, TRACKING_KP), (model.REG_KI, TRACKING_KI)]
                   + code_phase_writes(phases) + [(model.REG_CTRL, 0x0001)])
    correlators = closed_loop_files(run, TRACKING_CHANNELS)

    residuals = {correlator.channel: [] for correlator in correlators}
    for epoch in range(TRACKING_EPOCHS):
        if epoch == TRACKING_HOLD.start:
            run.spi_write(model.REG_CTRL, 0x0005)
        if epoch == TRACKING_HOLD.stop:
            run.spi_write(model.REG_CTRL, 0x0001)
        closed_loop_epoch(run, correlators, residuals)
    run.residuals = residuals
    run.finish()
    return run


# Pull-in from a constant tone on one channel. The tone lies on the positive side, where the
# floored integral of releases 2.1 and 2.2 leaves an error below 4096 / KI standing for ever.
PULL_IN_CHANNEL = 22
PULL_IN_CODE_PHASE = 13
PULL_IN_TONE = (PULL_IN_CHANNEL, 12000, 0x9C000000, int(3.9 * 65536), 0)
PULL_IN_KP = 0x0400
PULL_IN_EPOCHS = 1500

# The bench holds the same two numbers.
PULL_IN_SETTLED_EPOCH = 1300
PULL_IN_RESIDUAL_LIMIT = 0.02


def pull_in(name, num_channels, ki):
    run = Run(name, num_channels)
    run.set_config([(model.REG_KP, PULL_IN_KP), (model.REG_KI, ki),
                    (model.REG_CODE_PHASE + PULL_IN_CHANNEL, PULL_IN_CODE_PHASE),
                    (model.REG_CTRL, 0x0001)])
    correlators = closed_loop_files(run, [PULL_IN_TONE])

    residuals = {PULL_IN_CHANNEL: []}
    for epoch in range(PULL_IN_EPOCHS):
        closed_loop_epoch(run, correlators, residuals)
    run.residuals = residuals
    run.finish()

    settled = residuals[PULL_IN_CHANNEL][PULL_IN_SETTLED_EPOCH:]
    worst = max(settled, key=abs)
    run.worst_residual = worst
    if abs(worst) >= PULL_IN_RESIDUAL_LIMIT:
        epoch = PULL_IN_SETTLED_EPOCH + settled.index(worst)
        raise AssertionError("%s: the model's residual is %.4f bin at epoch %d, limit %.2f bin "
                             "from epoch %d on" % (name, worst, epoch, PULL_IN_RESIDUAL_LIMIT,
                                                   PULL_IN_SETTLED_EPOCH))
    return run


def make_pull_in(num_channels):
    return pull_in("pull_in", num_channels, 0x0040)


def make_pull_in_ki0(num_channels):
    return pull_in("pull_in_ki0", num_channels, 0x0000)


def make_spi(num_channels):
    run = Run("spi", num_channels)
    run.set_config([(model.REG_CTRL, 0x0000)])

    # reset values
    for address in range(0x00, 0x10):
        if address == model.REG_BIST_CTRL:
            continue
        mask = 0x001F if address == model.REG_STATUS else 0xFFFF
        run.spi_read(address, mask=mask)
    for address in (0x7F, 0x80, 0x80 + num_channels - 1, 0x80 + num_channels, 0xFF):
        run.spi_read(address)

    # writes and read back
    run.spi_write(model.REG_KP, 0xA5C3)
    run.spi_read(model.REG_KP)
    run.spi_write(model.REG_KI, 0x5A3C)
    run.spi_read(model.REG_KI)
    for value in (0xFFFC, 0x0005, 0x0003, 0x0002):
        run.spi_write(model.REG_CTRL, value)
        run.spi_read(model.REG_CTRL)
    for address in (model.REG_ID, model.REG_FRAMES_OK, model.REG_CHANNELS, 0x0F,
                    0x80 + num_channels):
        run.spi_write(address, 0xFFFF)
        run.spi_read(address)
    run.spi_write(0x80 + 7, 19)
    run.spi_read(0x80 + 7)
    for ignored in (20, 31):
        run.spi_write(0x80 + 7, ignored)
        run.spi_read(0x80 + 7)
    run.spi_write(0x80 + num_channels - 1, 7)
    run.spi_write(0x80 + 40, 12)
    run.spi_read(0x80 + num_channels - 1)
    run.spi_read(0x80 + 40)

    # traffic with the code phases written over SPI
    run.spi_write(model.REG_KP, 0x0300)
    run.spi_write(model.REG_KI, 0x0010)
    run.spi_write(model.REG_CTRL, 0x0001)
    channels = [7, num_channels - 1, 40]
    signals = {7: (11.2, 10000, 0.2), num_channels - 1: (-0.4, 7000, 0.9), 40: (63.5, 15000, 0.0)}
    for epoch in range(5):
        tone_epoch(run, channels, signals, first_gap=4)
        run.drain()
    loop_hold_traffic(run, channels, signals)
    run.read_counters()
    run.spi_read(model.REG_STATUS, mask=0x001F)
    run.finish()
    return run


# A CTRL write that starts w link cycles after a subsum is handed over about 3.25 w + 423 core
# cycles after its last beat, and the loop step of its update comes about 600 cycles after it. These
# waits sweep the handover across the loop step.
RACE_WAITS = range(46, 63)


def loop_hold_traffic(run, channels, signals):
    """Loop hold set and cleared in mid-traffic, and CTRL writes that meet an update."""
    generator = random.Random(808)
    num_channels = run.num_channels
    blocker_channels = [channel for channel in range(0, num_channels, 8)
                        if channel not in channels][:8]
    zero_channel = channels[-1]
    used = set(channels) | set(blocker_channels)
    race_channels = [channel for channel in range(1, num_channels)
                     if channel not in used][:len(RACE_WAITS)]
    signals = dict(signals)
    signals.update(random_signals(blocker_channels + race_channels, generator))

    # set while the epoch's updates are in the engine, well before their loop steps
    tone_epoch(run, channels, signals, first_gap=4)
    run.spi_write(model.REG_CTRL, 0x0005)
    run.drain()
    tone_epoch(run, channels, signals, first_gap=4)
    run.drain()

    # all-zero window of a channel with history, during the hold
    blockers(run, blocker_channels, signals)
    for n in range(64):
        run.frame(zero_channel, 0, 0)
    run.drain()
    run.spi_read(model.REG_CTRL)

    # cleared the same way, the loops go on from their held states
    tone_epoch(run, channels, signals, first_gap=4)
    run.spi_write(model.REG_CTRL, 0x0001)
    run.drain()
    for epoch in range(2):
        tone_epoch(run, channels, signals, first_gap=4)
        run.drain()

    # Each write meets the update of a channel of its own and comes one link cycle later after
    # the subsum than the write before. The writes set and clear the hold in turn.
    tone_epoch(run, race_channels, signals, first_gap=4)
    run.drain()
    for k, channel in enumerate(race_channels):
        setting = k % 2 == 0
        if not setting:
            run.spi_write(model.REG_CTRL, 0x0005)
        tone_epoch(run, [channel], signals, first_gap=4)
        run.write_meets_update(RACE_WAITS[k], 0x0005 if setting else 0x0001)
        if setting:
            run.spi_write(model.REG_CTRL, 0x0001)
    for epoch in range(2):
        tone_epoch(run, race_channels, signals, first_gap=4)
        run.drain()


def standard_config(run, channels, generator, kp=0x0200, ki=0x0008):
    phases = random_code_phases(channels, generator)
    run.set_config([(model.REG_KP, kp), (model.REG_KI, ki)]
                   + code_phase_writes(phases) + [(model.REG_CTRL, 0x0001)])


def make_reset_core(num_channels):
    run = Run("reset_core", num_channels)
    generator = random.Random(303)
    checked = [1, 10, 19, 28]
    standard_config(run, list(range(num_channels)), generator)
    signals = random_signals(range(num_channels), generator)

    for epoch in range(3):
        tone_epoch(run, checked, signals, first_gap=3)
        run.drain()

    # reset in mid-frame, during unchecked traffic
    run.check(False)
    for channel in range(1, 4):
        run.frame(channel, *tone(*signals[channel], run.epoch[channel]))
    run.core_reset(0, delay=2)
    for channel in range(4, 9):
        run.frame(channel, *tone(*signals[channel], run.epoch[channel]), seen=False)
    run.wait(20)
    run.spi_read(model.REG_ID, expected=0, flag=1)
    run.spi_write(model.REG_KP, 0x7777, performed=False)
    run.core_reset(1)

    # a frame whose I beat looks like a header must still be lost
    run.frame(2, input_header(2, 0), 0x1234, epoch=0, gap=0, seen=False)
    run.spi_poll(model.REG_STATUS, 0x0001, 0x0001)
    run.spi_read(model.REG_KP)
    run.check(True)
    run.reconfigure()
    run.epoch = [0] * num_channels

    for epoch in range(3):
        tone_epoch(run, checked, signals, first_gap=3)
        run.drain()
    run.read_counters()

    # loop hold, then a core reset that clears it
    run.spi_write(model.REG_CTRL, 0x0005)
    tone_epoch(run, checked, signals, first_gap=3)
    run.drain()
    run.spi_read(model.REG_CTRL)

    # SPI access in the first cycle after a reset
    run.core_reset(0)
    run.wait(40)
    run.core_reset(1)
    run.spi_read(model.REG_KP)
    run.spi_poll(model.REG_STATUS, 0x0001, 0x0001)
    run.spi_read(model.REG_CTRL)
    run.spi_read(model.REG_REVISION)
    run.reconfigure()
    run.epoch = [0] * num_channels
    for epoch in range(2):
        tone_epoch(run, checked[:2], signals, first_gap=3)
        run.drain()
    run.read_counters()
    run.finish()
    return run


def make_reset_link(num_channels):
    run = Run("reset_link", num_channels)
    generator = random.Random(404)
    checked = [0, 1, 2, 3]
    standard_config(run, list(range(num_channels)), generator)
    signals = random_signals(range(num_channels), generator)

    for epoch in range(3):
        tone_epoch(run, checked, signals, first_gap=3)
        run.drain()

    # reset asserted and released in mid-frame, outputs unchecked
    run.check(False)
    for channel in range(8, 11):
        run.frame(channel, *tone(*signals[channel], 0), epoch=0, seen=False)
    run.link_reset(0, delay=2)
    for channel in range(11, 14):
        run.frame(channel, *tone(*signals[channel], 0), epoch=0, seen=False)
    run.wait(30)
    run.link_reset(1, delay=2)
    for epoch in range(2):
        for channel in range(8, 16):
            if epoch == 0 and channel < 14:
                continue
            run.frame(channel, *tone(*signals[channel], epoch), epoch=epoch, seen=False)
    run.wait(6000)
    run.check(True)

    for epoch in range(3):
        tone_epoch(run, checked, signals, first_gap=3)
        run.drain()

    # frame in the first cycle after a quiet reset
    run.link_reset(0)
    run.wait(40)
    run.link_reset(1)
    run.frame(0, input_header(0, 5), 0x2222, epoch=5, gap=0, seen=False)
    run.wait(20)
    for epoch in range(2):
        tone_epoch(run, checked, signals, first_gap=3)
        run.drain()
    run.spi_read(model.REG_FRAMES_BAD, expected=0)
    run.spi_read(model.REG_FRAMES_RANGE, expected=0)
    run.spi_read(model.REG_STATUS, mask=0x001F)
    run.finish()
    return run


def make_reset_spi(num_channels):
    run = Run("reset_spi", num_channels)
    generator = random.Random(505)
    channels = [3, 12, 45]
    standard_config(run, channels, generator)
    signals = random_signals(channels, generator)

    aborted = [
        lambda: (run.spi_write(model.REG_KP, 0x1234, edges=31), run.spi_read(model.REG_KP)),
        lambda: (run.spi_read(model.REG_ID, edges=20), run.spi_read(model.REG_ID)),
        lambda: (run.spi_write(0x80 + 3, 5, edges=16), run.spi_read(0x80 + 3)),
        lambda: (run.spi_write(model.REG_CTRL, 0, edges=1), run.spi_read(model.REG_CTRL)),
        lambda: (run.spi_read(model.REG_KP, edges=39), run.spi_read(model.REG_KI)),
    ]
    for epoch in range(6):
        tone_epoch(run, channels[:1], signals, first_gap=3)
        if epoch < len(aborted):
            aborted[epoch]()
        tone_epoch(run, channels[1:], signals)
        run.drain()
    run.read_counters()
    run.finish()
    return run


def make_mbist(num_channels):
    run = Run("mbist", num_channels)
    generator = random.Random(606)
    channels = [2, 11, 20, 29]
    busy_channels = channels + [33, 42, num_channels - 9, num_channels - 1]
    standard_config(run, busy_channels, generator)
    signals = random_signals(busy_channels, generator)

    tone_epoch(run, channels, signals, first_gap=3)
    run.drain()

    # start refused with the intake enabled
    tone_epoch(run, channels[:2], signals, first_gap=3)
    run.spi_write(model.REG_BIST_CTRL, 0x0001)
    tone_epoch(run, channels[2:], signals)
    run.spi_read(model.REG_BIST_STATUS, expected=0x0004, mask=0x0006)
    run.drain()

    # start refused with the engine busy
    tone_epoch(run, busy_channels, signals, first_gap=3)
    run.spi_write(model.REG_CTRL, 0x0000)
    run.spi_write(model.REG_BIST_CTRL, 0x0001)
    run.spi_read(model.REG_BIST_STATUS, expected=0x0004, mask=0x0006)
    run.drain()

    # accepted run, then the function resumes from cleared memories
    run.spi_write(model.REG_BIST_CTRL, 0x0001)
    run.spi_poll(model.REG_STATUS, 0x0011, 0x0001)
    run.spi_read(model.REG_BIST_STATUS, expected=0x0001)
    run.spi_read(model.REG_BIST_FAIL, expected=0x0000)
    run.spi_write(model.REG_CTRL, 0x0001)
    for epoch in range(3):
        tone_epoch(run, busy_channels if epoch == 0 else channels, signals, first_gap=3)
        run.drain()
    run.read_counters()
    run.finish()
    return run


def blockers(run, channels, signals):
    """One subsum each for channels that queue ahead of a coalescing channel."""
    tone_epoch(run, channels, signals, first_gap=2)


# Strong constant tones far above and below 0 bins at KI = 0xFFFF, on two channels that the run does
# not use otherwise. The generator refuses to write vectors in which rate does not reach both
# limits and stay there for at least one more update.
RATE_LIMIT_TONES = {36: (100.3, 20000, 0.1), 37: (-100.3, 20000, 0.6)}
RATE_LIMIT_EPOCHS = 5
RATE_MAX = (1 << 31) - 1
RATE_MIN = -(1 << 31)


def rate_limits(run):
    """Drive one channel's rate into each limit; return the updates limited per channel."""
    channels = list(RATE_LIMIT_TONES)
    high, low = channels
    limit = {high: RATE_MAX, low: RATE_MIN}
    run.spi_write(model.REG_KI, 0xFFFF)

    rate = {channel: run.chip.loop_state[channel][1] for channel in channels}
    limited = dict.fromkeys(channels, 0)
    for epoch in range(RATE_LIMIT_EPOCHS):
        first = len(run.outputs)
        tone_epoch(run, channels, RATE_LIMIT_TONES, first_gap=2)
        run.drain()
        for channel, result in run.outputs[first:]:
            unlimited = rate[channel] + result["error"] * run.chip.ki
            rate[channel] = run.chip.loop_state[channel][1]
            if unlimited != rate[channel] == limit[channel]:
                limited[channel] += 1

    if rate != limit or min(limited.values()) < 2:
        raise AssertionError("%s: rate ends at %d and %d after %d and %d limited updates, "
                             "expected %d and %d after at least 2 each"
                             % (run.name, rate[high], rate[low], limited[high], limited[low],
                                RATE_MAX, RATE_MIN))
    return limited


def make_errors(num_channels):
    run = Run("errors", num_channels)
    generator = random.Random(707)
    standard_config(run, list(range(num_channels)), generator)
    signals = random_signals(range(num_channels), generator)
    lost, neighbours = 20, [21, 22]
    blocker_channels = list(range(0, num_channels, 8))

    # a lost frame, and malformed and out-of-range runs between good frames
    malformed = {
        1: [dict(beats=1), dict(beats=2)],
        2: [dict(beats=4), dict(beats=7)],
        3: [dict(tag=0b000), dict(tag=0b111), dict(tag=model.OUTPUT_TAG)],
        4: [dict(epoch=20), dict(epoch=31)],
        5: [dict(channel=num_channels), dict(channel=255), dict(channel=num_channels + 7)],
    }
    for round_number in range(12):
        if round_number == 6:
            run.epoch[lost] += 1
        else:
            run.subsum(lost, *tone(*signals[lost], run.epoch[lost]), gap=2)

        for options in malformed.get(round_number, []):
            options = dict(options)
            target = options.pop("channel", neighbours[0])
            header = input_header(target, options.pop("epoch", 3),
                                  options.pop("tag", model.HEADER_TAG))
            run.frame(target, 0x1111, 0x2222, header=header, **options)

        for channel in neighbours:
            run.subsum(channel, *tone(*signals[channel], run.epoch[channel]), gap=2)
        run.drain()

    # full-scale windows through 64 coalesced subsums
    quarter_tone = [(1, 1), (-1, 1), (-1, -1), (1, -1)]
    for channel, pattern in ((num_channels - 3, "tone"), (num_channels - 2, "negative"),
                             (num_channels - 1, "extremes")):
        blockers(run, blocker_channels, signals)
        for n in range(64):
            if pattern == "tone":
                sign_i, sign_q = quarter_tone[n % 4]
                run.subsum(channel, 32767 * sign_i, 32767 * sign_q)
            elif pattern == "negative":
                run.frame(channel, -32768, -32768)
            else:
                run.frame(channel, generator.choice([-32768, -32767, 32767]),
                          generator.choice([-32768, -32767, 32767]))
        run.drain()

    # all-zero windows: a fresh channel, and a channel with history
    run.frame(30, 0, 0, gap=2)
    run.drain()
    blockers(run, blocker_channels, signals)
    for n in range(64):
        run.frame(21, 0, 0)
    run.drain()
    run.frame(21, 0, 0, gap=2)
    run.drain()

    run.read_counters()

    run.rate_limited = rate_limits(run)
    run.finish()
    return run


RUNS = {
    "smoke": make_smoke,
    "latency": make_latency,
    "workload": make_workload,
    "tracking": make_tracking,
    "spi": make_spi,
    "reset_core": make_reset_core,
    "reset_link": make_reset_link,
    "reset_spi": make_reset_spi,
    "mbist": make_mbist,
    "errors": make_errors,
    "pull_in": make_pull_in,
    "pull_in_ki0": make_pull_in_ki0,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", help="default tests/cases/revb/channels<N>")
    parser.add_argument("--channels", type=int, default=64, choices=(48, 56, 64, 72))
    parser.add_argument("--only", nargs="*", choices=sorted(RUNS))
    parser.add_argument("--verbose", action="store_true")
    arguments = parser.parse_args()
    out = arguments.out or "tests/cases/revb/channels%d" % arguments.channels

    for name in arguments.only or RUNS:
        run = RUNS[name](arguments.channels)
        write_run(run, out)
        zero = sum(1 for _, result in run.outputs if result["zero"])
        print("%-11s %4d entries %4d checked outputs %4d updates %3d zero"
              % (name, len(run.entries), len(run.expect), len(run.outputs), zero))
        if name == "tracking" and arguments.verbose:
            for channel, values in run.residuals.items():
                print("  channel %d residual (bins): %s"
                      % (channel, " ".join("%.2f" % value for value in values[::4])))
        if name == "errors":
            print("  rate limited: %s" % ", ".join("channel %d %d updates" % item
                                                   for item in run.rate_limited.items()))
        if name.startswith("pull_in"):
            print("  worst residual from epoch %d on: %+.4f bin"
                  % (PULL_IN_SETTLED_EPOCH, run.worst_residual))
    return 0


if __name__ == "__main__":
    sys.exit(main())
