"""Bit-exact reference model of the frequency-tracking core."""

import math
from collections import deque

NUM_CHANNELS = 48
RING_DEPTH = 64
FFT_SIZE = 256

NH20 = [int(bit) for bit in "00000100110101001110"]

HEADER_TAG = 0b101
OUTPUT_TAG = 0b011

KP_RESET = 64
KI_RESET = 4
CHIP_ID = 0xF11C

# all-layer revision in bits 7:4, metal revision in bits 3:0
REVISION = 0x0020

# register addresses
REG_ID = 0x00
REG_CTRL = 0x01
REG_KP = 0x02
REG_KI = 0x03
REG_STATUS = 0x04
REG_BIST_CTRL = 0x05
REG_BIST_STATUS = 0x06
REG_BIST_FAIL = 0x07
REG_FRAMES_OK = 0x08
REG_FRAMES_BAD = 0x09
REG_FRAMES_RANGE = 0x0A
REG_UPDATES = 0x0B
REG_COALESCED = 0x0C
REG_TX_DROPPED = 0x0D
REG_CHANNELS = 0x0E
REG_REVISION = 0x0F
REG_CODE_PHASE = 0x80

COUNTER_REGISTERS = {
    REG_FRAMES_OK: "frames_ok",
    REG_FRAMES_BAD: "frames_bad",
    REG_FRAMES_RANGE: "frames_range",
    REG_UPDATES: "updates",
    REG_COALESCED: "coalesced",
    REG_TX_DROPPED: "tx_dropped",
}


def round_half_away(value):
    if value >= 0:
        return int(math.floor(value + 0.5))
    return -int(math.floor(-value + 0.5))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >= 1 << (bits - 1):
        value -= 1 << bits
    return value


def saturate16(value):
    return max(-32768, min(32767, value))


def bit_reverse8(value):
    result = 0
    for bit in range(8):
        if value & (1 << bit):
            result |= 1 << (7 - bit)
    return result


# twiddle table, m = 0..127
TWIDDLES = [
    (round_half_away(32767 * math.cos(2 * math.pi * m / FFT_SIZE)),
     round_half_away(-32767 * math.sin(2 * math.pi * m / FFT_SIZE)))
    for m in range(128)
]

# CORDIC angles in 2^-16 cycle
CORDIC_ANGLES = [
    round_half_away(math.atan(2.0 ** -i) / (2 * math.pi) * 65536)
    for i in range(14)
]


class OverflowError16(AssertionError):
    pass


def check16(value, where):
    if value < -32768 or value > 32767:
        raise OverflowError16("%s: %d does not fit in 16 bits" % (where, value))
    return value


def code_bit(code_phase, epoch):
    return NH20[(code_phase + epoch) % 20]


def strip_code(code_phase, epoch, i_value, q_value):
    if code_bit(code_phase, epoch):
        return saturate16(-i_value), saturate16(-q_value)
    return i_value, q_value


# FFT with block floating point

def block_shift(points):
    largest = 0
    for re, im in points:
        largest = max(largest, abs(re), abs(im))
    if largest < 8192:
        return 0
    if largest < 16384:
        return 1
    return 2


def fft256(window, trace=None):
    """Transform a 64-sample window; return (points, exponent).

    points[i] is the stored point i after pass 8, so X[k] = points[bit_reverse8(k)].
    """
    points = [(0, 0)] * FFT_SIZE
    for n, sample in enumerate(window):
        points[n] = (check16(sample[0], "window"), check16(sample[1], "window"))

    exponent = 0
    for stage in range(8):
        span = 128 >> stage
        shift = 1 if stage == 0 else block_shift(points)
        exponent += shift
        if trace is not None:
            trace.append(shift)
        result = list(points)
        for top in range(FFT_SIZE):
            if top & span:
                continue
            bottom = top + span
            twiddle_index = (top % span) << stage
            a_re = points[top][0] >> shift
            a_im = points[top][1] >> shift
            b_re = points[bottom][0] >> shift
            b_im = points[bottom][1] >> shift
            sum_re = a_re + b_re
            sum_im = a_im + b_im
            diff_re = a_re - b_re
            diff_im = a_im - b_im
            if stage == 7:
                out_re, out_im = diff_re, diff_im
            else:
                w_re, w_im = TWIDDLES[twiddle_index]
                out_re = (diff_re * w_re - diff_im * w_im + (1 << 14)) >> 15
                out_im = (diff_re * w_im + diff_im * w_re + (1 << 14)) >> 15
            where = "pass %d point %d" % (stage + 1, top)
            result[top] = (check16(sum_re, where), check16(sum_im, where))
            result[bottom] = (check16(out_re, where), check16(out_im, where))
        points = result
    return points, exponent


def spectrum(points):
    return [points[bit_reverse8(k)] for k in range(FFT_SIZE)]


# discriminator

def power(point):
    return point[0] * point[0] + point[1] * point[1]


def cordic_phase(x, y):
    if x < 0:
        x, y, angle = -x, -y, 0x8000
    else:
        angle = 0
    for i in range(14):
        if y >= 0:
            x, y, angle = x + (y >> i), y - (x >> i), angle + CORDIC_ANGLES[i]
        else:
            x, y, angle = x - (y >> i), y + (x >> i), angle - CORDIC_ANGLES[i]
        assert -(1 << 19) <= x < (1 << 19) and -(1 << 19) <= y < (1 << 19)
    return angle & 0xFFFF


def discriminate(bins):
    """Return (error, phase, zero) for the 256 output bins X[k]."""
    powers = [power(point) for point in bins]
    peak_power = max(powers)
    peak = powers.index(peak_power)

    if peak_power == 0:
        return 0, 0, True

    lower = power(bins[(peak - 1) % FFT_SIZE])
    upper = power(bins[(peak + 1) % FFT_SIZE])
    numerator = upper - lower
    denominator = 2 * (2 * peak_power - lower - upper)
    if denominator == 0:
        delta = 0
    else:
        quotient = abs(numerator) * 256 // denominator
        assert 0 <= quotient <= 128
        delta = quotient if numerator >= 0 else -quotient

    signed_peak = peak if peak < 128 else peak - 256
    error = signed_peak * 256 + delta
    assert -(1 << 17) <= error < (1 << 17)

    phase = cordic_phase(bins[peak][0], bins[peak][1])
    return error, phase, False


# frequency loop

def loop_update(state, error, zero, kp, ki, hold=False):
    """Return (new_state, output_freq) for state = (freq, rate)."""
    freq, rate = state
    if zero or hold:
        return state, freq
    rate = max(-(1 << 31), min((1 << 31) - 1, rate + error * ki))
    freq = to_signed(freq + ((rate + 16 * error * kp + (1 << 11)) >> 12), 32)
    return (freq, rate), freq


def process_window(window, state, kp, ki, hold=False):
    """One update: return (new_state, output) with output a dict.

    The loop hold keeps the state and sets Z as an all-zero window does, but the exponent and
    the phase stay the transform's.
    """
    points, exponent = fft256(window)
    error, phase, zero = discriminate(spectrum(points))
    new_state, freq = loop_update(state, error, zero, kp, ki, hold)
    return new_state, {
        "exponent": exponent,
        "error": error,
        "phase": phase,
        "zero": zero or hold,
        "freq": freq,
    }


def output_words(channel, result):
    """The four output beats of a result frame."""
    header = ((channel & 0xFF) << 8) | (int(result["zero"]) << 7) \
        | ((result["exponent"] & 0xF) << 3) | OUTPUT_TAG
    freq = result["freq"] & 0xFFFFFFFF
    return header, freq >> 16, freq & 0xFFFF, result["phase"] & 0xFFFF


def input_header(channel, epoch, tag=HEADER_TAG):
    return ((channel & 0xFF) << 8) | ((epoch & 0x1F) << 3) | (tag & 0x7)


class Chip:
    """Chip state from the input link to the output link, one update at a time."""

    def __init__(self, num_channels=NUM_CHANNELS):
        self.num_channels = num_channels
        self.reset_core()

    # resets

    def reset_core(self):
        self.ring = [[(0, 0)] * RING_DEPTH for _ in range(self.num_channels)]
        self.write_position = [0] * self.num_channels
        self.loop_state = [(0, 0)] * self.num_channels
        self.pending = [False] * self.num_channels
        self.queue = deque()
        self.kp = KP_RESET
        self.ki = KI_RESET
        self.code_phase = [0] * self.num_channels
        self.intake_enable = False
        self.clock_gate_force = False
        self.loop_hold = False
        self.other_state = {}
        self.bist_status = 0
        self.counters = dict.fromkeys(COUNTER_REGISTERS.values(), 0)

    def memory_clear(self):
        # the clear after a BIST run leaves the write pointers alone
        self.ring = [[(0, 0)] * RING_DEPTH for _ in range(self.num_channels)]
        self.loop_state = [(0, 0)] * self.num_channels
        self.other_state = {}

    def count(self, name):
        self.counters[name] = (self.counters[name] + 1) & 0xFFFF

    # input link and intake

    def receive_run(self, beats, header, i_value, q_value):
        """A run of in_valid beats; return what became of it."""
        channel = header >> 8
        epoch = (header >> 3) & 0x1F
        tag = header & 0x7
        if beats != 3 or tag != HEADER_TAG or epoch >= 20:
            self.count("frames_bad")
            return "bad"
        if channel >= self.num_channels:
            self.count("frames_range")
            return "range"
        if not self.intake_enable:
            return "discarded"
        self.write_subsum(channel, epoch, to_signed(i_value, 16), to_signed(q_value, 16))
        return "written"

    def write_subsum(self, channel, epoch, i_value, q_value):
        sample = strip_code(self.code_phase[channel], epoch, i_value, q_value)
        position = self.write_position[channel]
        self.ring[channel][position] = sample
        self.write_position[channel] = (position + 1) % RING_DEPTH
        self.count("frames_ok")
        if self.pending[channel]:
            self.count("coalesced")
        else:
            self.pending[channel] = True
            self.queue.append(channel)

    def window(self, channel):
        start = self.write_position[channel]
        return [self.ring[channel][(start + n) % RING_DEPTH] for n in range(RING_DEPTH)]

    # dispatch and update

    def dispatch(self, other_hold=None):
        """Pop one channel, run its update; return (channel, result).

        A CTRL write that meets the update may take effect before or after it. other_hold is then
        the loop hold of the outcome in which the update saw the old value. From there on the
        channel has a second loop state, and result["other"] gives that outcome's frame for this
        update and each later one of the channel.
        """
        channel = self.queue.popleft()
        self.pending[channel] = False
        window = self.window(channel)
        state, result = process_window(window, self.loop_state[channel], self.kp, self.ki,
                                       self.loop_hold)
        hold = self.loop_hold
        if other_hold is not None:
            assert channel not in self.other_state, "second write met on channel %d" % channel
            self.other_state[channel] = self.loop_state[channel]
            hold = other_hold
        if channel in self.other_state:
            self.other_state[channel], result["other"] = process_window(
                window, self.other_state[channel], self.kp, self.ki, hold)
        self.loop_state[channel] = state
        self.count("updates")
        return channel, result

    def dispatch_all(self, other_hold=None):
        assert other_hold is None or len(self.queue) == 1
        results = []
        while self.queue:
            results.append(self.dispatch(other_hold))
        return results

    def idle(self):
        return not self.queue

    # registers

    def read_register(self, address):
        if address == REG_ID:
            return CHIP_ID
        if address == REG_CTRL:
            return int(self.intake_enable) | (int(self.clock_gate_force) << 1) \
                | (int(self.loop_hold) << 2)
        if address == REG_KP:
            return self.kp
        if address == REG_KI:
            return self.ki
        if address == REG_STATUS:
            # only read while idle: mem_ready set, nothing busy
            return 0x0001
        if address == REG_BIST_STATUS:
            return self.bist_status
        if address == REG_BIST_FAIL:
            return 0
        if address in COUNTER_REGISTERS:
            return self.counters[COUNTER_REGISTERS[address]]
        if address == REG_CHANNELS:
            return self.num_channels
        if address == REG_REVISION:
            return REVISION
        if REG_CODE_PHASE <= address < REG_CODE_PHASE + self.num_channels:
            return self.code_phase[address - REG_CODE_PHASE]
        return 0

    def write_register(self, address, data):
        if address == REG_CTRL:
            self.intake_enable = bool(data & 1)
            self.clock_gate_force = bool(data & 2)
            self.loop_hold = bool(data & 4)
        elif address == REG_KP:
            self.kp = data & 0xFFFF
        elif address == REG_KI:
            self.ki = data & 0xFFFF
        elif address == REG_BIST_CTRL:
            if data & 1:
                self.start_bist()
        elif REG_CODE_PHASE <= address < REG_CODE_PHASE + self.num_channels:
            if (data & 0x1F) < 20:
                self.code_phase[address - REG_CODE_PHASE] = data & 0x1F

    def start_bist(self, engine_busy=False):
        if self.intake_enable or engine_busy or not self.idle():
            self.bist_status = (self.bist_status & 0x0001) | 0x0004
            return False
        # a good memory: done, no fail, then the memory clear
        self.bist_status = 0x0001
        self.memory_clear()
        return True
