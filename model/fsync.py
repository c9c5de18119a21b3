"""Clock-exact model of the fsync core.

We run the model in two passes over each stretch between core resets. The write
pass takes the captured symbols through the correlator, flywheel, decoder and
estimator, and records the buffer flags and every queue event with its clock.
The read pass replays the buffer words through the queues and the derotator at
the clock they reach the read register, 2,051 clocks after capture.
"""

import bisect

import numpy as np

from . import tables
from .tables import angle, wrap24

LATENCY = 2064
READ_DELAY = 2051
WRITE_DELAY = 3
DEPTH = 2048
HEADER_READY = 384
FOUND_READY = 1024
PILOT_READY = 128
DESCRIPTOR_SLOTS = 4
ESTIMATE_SLOTS = 8

# Lock loss empties both queues this many clocks after the write of the
# header's last symbol. Every entry of an earlier block is in the queue by then.
FLUSH_DELAY = HEADER_READY

# A found header is pushed only if its candidate is given within this many
# clocks of its last symbol's capture. Decode and estimate end within
# HEADER_READY clocks of the write of the candidate's pair, so both pushes meet
# FOUND_READY.
FOUND_GIVE = FOUND_READY - HEADER_READY

# Locked without a prediction, a miss counts every MISS_PERIOD stream symbols
# after the last header decoded, longer than any PL frame.
MISS_PERIOD = 1 << 16

# The first clock captured after a core reset is the fourth that sees rst_n
# high: two synchronizer stages, then the registered reset copy in each unit.
RELEASE_CLOCKS = 3

ID = 0x00
STATUS = 0x01
FREQ = 0x02
HEADERS = 0x03
MISSES = 0x04
TAG_ERRORS = 0x05
EST_ERRORS = 0x06
THRESHOLD = 0x08
WINDOW = 0x09
LOCK = 0x0A
SCRAMBLE_X0 = 0x0B
SCRAMBLE_X1 = 0x0C
LENGTH = 0x40

ID_VALUE = 0x46530200

WRITE_MASKS = {
    THRESHOLD: 0xFF,
    WINDOW: 0xF,
    LOCK: 0xF0F,
    SCRAMBLE_X0: 0x3FFFF,
    SCRAMBLE_X1: 0x3FFFF,
}
for _index in range(tables.LENGTH_ENTRIES):
    WRITE_MASKS[LENGTH + _index] = 0x1FF

RESET_VALUES = {
    ID: ID_VALUE,
    STATUS: 0,
    FREQ: 0,
    HEADERS: 0,
    MISSES: 0,
    TAG_ERRORS: 0,
    EST_ERRORS: 0,
    THRESHOLD: 72,
    WINDOW: 8,
    LOCK: 0x302,
    SCRAMBLE_X0: tables.X_RESET,
    SCRAMBLE_X1: 0x01008,
}
for _index in range(tables.LENGTH_ENTRIES):
    RESET_VALUES[LENGTH + _index] = tables.LENGTH_RESET[_index]

ADDRESSES = sorted(RESET_VALUES)

HADAMARD = np.array(
    [[1 - 2 * (bin(v & i).count("1") & 1) for i in range(32)] for v in range(32)],
    dtype=np.int64,
)
SOF_SIGN = 1 - 2 * np.array(tables.SOF_BITS, dtype=np.int64)
PLS_SIGN = 1 - 2 * np.array(tables.PLS_SCRAMBLE_BITS, dtype=np.int64)
PAIR_SIGN = [
    1 - 2 * (tables.PLS_SCRAMBLE_BITS[2 * i] ^ tables.PLS_SCRAMBLE_BITS[2 * i + 1])
    for i in range(32)
]
EVEN_HEADER = (np.arange(90) % 2) == 0


def signed12(value):
    value = np.asarray(value, dtype=np.int64) & 0xFFF
    return np.where(value >= 2048, value - 4096, value)


def wrap16_array(values):
    values = values & 0xFFFF
    return np.where(values >= 32768, values - 65536, values)


def magnitude(x, y):
    ax = np.abs(x)
    ay = np.abs(y)
    return np.maximum(ax, ay) + (np.minimum(ax, ay) >> 1)


def bit_reverse5(value):
    result = 0
    for k in range(5):
        result |= ((value >> k) & 1) << (4 - k)
    return result


def ready(last_address, here_address, margin):
    return (last_address - here_address) % DEPTH <= DEPTH - margin


# Register file history

class RegisterLog:
    """Value of every register after each core clock edge."""

    def __init__(self):
        self.clocks = {address: [-1] for address in ADDRESSES}
        self.values = {address: [RESET_VALUES[address]] for address in ADDRESSES}

    def set(self, address, clock, value):
        clocks = self.clocks[address]
        values = self.values[address]
        if values[-1] == value:
            return
        if clocks[-1] == clock:
            values[-1] = value
            if len(values) > 1 and values[-2] == value:
                clocks.pop()
                values.pop()
            return
        clocks.append(clock)
        values.append(value)

    def reset(self, clock):
        for address in ADDRESSES:
            self.set(address, clock, RESET_VALUES[address])

    def value(self, address, clock):
        position = bisect.bisect_right(self.clocks[address], clock) - 1
        return self.values[address][max(position, 0)]

    def array(self, address, count):
        clocks = np.array(self.clocks[address][1:] + [count], dtype=np.int64)
        clocks = np.clip(clocks, 0, count)
        values = np.array(self.values[address], dtype=np.int64)
        lengths = np.diff(np.concatenate([[0], clocks]))
        return np.repeat(values, lengths)

    def changes(self, address):
        return list(zip(self.clocks[address][1:], self.values[address][1:]))

    def stable(self, address, clock, before, after):
        """True when the value does not change from clock - before to clock + after."""
        clocks = self.clocks[address]
        low = bisect.bisect_right(clocks, clock - before)
        high = bisect.bisect_right(clocks, clock + after)
        return low == high


# Correlator

PAD = 96

# Valid clocks in each third of a hypothesis
POWER_THIRD = 15


class Correlation:
    """Metric, C_1 and P of every hypothesis, and E after every valid clock.

    Hypothesis u is stored at index u + 89, the stream index of the symbol
    that completes it.
    """

    def __init__(self, a, b, spans):
        count = len(a)
        padded_a = np.concatenate([np.zeros(PAD, np.int64), a])
        padded_b = np.concatenate([np.zeros(PAD, np.int64), b])
        products = {}
        for n in range(1, spans + 1):
            real = np.zeros(PAD + count, np.int64)
            imag = np.zeros(PAD + count, np.int64)
            real[n:] = (padded_a[n:] * padded_a[:-n] + padded_b[n:] * padded_b[:-n]) >> 7
            imag[n:] = (padded_b[n:] * padded_a[:-n] - padded_a[n:] * padded_b[:-n]) >> 7
            products[n] = (real, imag)

        base = PAD - 89
        sign = SOF_SIGN
        metric = np.zeros(count, np.int64)
        for n in range(1, spans + 1):
            real, imag = products[n]
            c_real = np.zeros(count, np.int64)
            c_imag = np.zeros(count, np.int64)
            for k in range(n, 26):
                part_real = real[base + k:base + k + count]
                part_imag = imag[base + k:base + k + count]
                pattern = int(sign[k] * sign[k - n])
                if n % 2 == 0:
                    c_real += pattern * part_real
                    c_imag += pattern * part_imag
                else:
                    pattern *= 1 if k % 2 else -1
                    c_real += pattern * part_imag
                    c_imag -= pattern * part_real
            c_real = wrap16_array(c_real)
            c_imag = wrap16_array(c_imag)
            metric += magnitude(c_real, c_imag)
            if n == 1:
                self.c1_real = c_real
                self.c1_imag = c_imag

        real, imag = products[1]
        p_real = np.zeros(count, np.int64)
        p_imag = np.zeros(count, np.int64)
        for i in range(32):
            start = base + 27 + 2 * i
            p_real += PAIR_SIGN[i] * imag[start:start + count]
            p_imag -= PAIR_SIGN[i] * real[start:start + count]
        self.p_real = wrap16_array(p_real)
        self.p_imag = wrap16_array(p_imag)
        metric += magnitude(self.p_real, self.p_imag)
        self.metric = metric

        end = PAD + 2 * (count // 2)
        power = (np.abs(real[PAD:end:2]) + np.abs(imag[PAD:end:2])
                 + np.abs(real[PAD + 1:end:2]) + np.abs(imag[PAD + 1:end:2]))
        # E is 17 times the largest power of the hypothesis's three thirds
        clocks = len(power)
        total = np.concatenate([np.zeros(3 * POWER_THIRD, np.int64), np.cumsum(power)])
        largest = np.zeros(clocks, np.int64)
        for third in range(3):
            end = (3 - third) * POWER_THIRD
            section = total[end:end + clocks] - total[end - POWER_THIRD:end - POWER_THIRD + clocks]
            largest = np.maximum(largest, section)
        self.power = 17 * largest
        self.padded_a = padded_a
        self.padded_b = padded_b

    def header(self, u):
        start = PAD + u
        return self.padded_a[start:start + 90], self.padded_b[start:start + 90]

    def c1(self, u):
        return int(self.c1_real[u + 89]), int(self.c1_imag[u + 89])

    def pair(self, u):
        return int(self.p_real[u + 89]), int(self.p_imag[u + 89])


# Header decoder

def derotate_header(a, b, theta, offset, positions):
    psi = (theta * positions + offset) % 65536
    index = psi >> 6
    c = tables.COS_NP[index]
    s = tables.SIN_NP[index]
    g_real = (a * c + b * s) >> 8
    g_imag = (b * c - a * s) >> 8
    return g_real, g_imag


def tracked_theta(frequency):
    """F[23:8] of the 24-bit tracked frequency as a 16-bit phase step."""
    return (frequency & 0xFFFFFF) >> 8


def decode_header(a, b, c1, pair, theta=None):
    """MODCOD (b0 in bit 5) and TYPE of a header.

    theta is the tracked frequency step of a predicted header. Without it the
    step comes from C_1 and P, as for a header found by the correlator.
    """
    c1_real, c1_imag = c1
    p_real, p_imag = pair
    pilot_bit = 1 if p_real * c1_real + p_imag * c1_imag < 0 else 0
    if theta is None:
        if pilot_bit:
            theta = angle(c1_real - p_real, c1_imag - p_imag)
        else:
            theta = angle(c1_real + p_real, c1_imag + p_imag)

    positions = np.arange(26, dtype=np.int64)
    g_real, g_imag = derotate_header(a[:26], b[:26], theta, 0, positions)
    even = EVEN_HEADER[:26]
    u_real = np.where(even, g_real + g_imag, g_imag - g_real)
    u_imag = np.where(even, g_imag - g_real, -(g_real + g_imag))
    phi0 = angle(int(np.sum(SOF_SIGN * u_real)), int(np.sum(SOF_SIGN * u_imag)))

    positions = np.arange(26, 90, dtype=np.int64)
    g_real, g_imag = derotate_header(a[26:], b[26:], theta, phi0, positions)
    even = EVEN_HEADER[26:]
    axes = (np.where(even, g_real + g_imag, g_imag - g_real),
            np.where(even, g_imag - g_real, -(g_real + g_imag)))
    spectra = []
    for soft in axes:
        descrambled = soft * PLS_SIGN
        if pilot_bit:
            combined = descrambled[0::2] - descrambled[1::2]
        else:
            combined = descrambled[0::2] + descrambled[1::2]
        spectra.append(HADAMARD @ combined)

    # argmax keeps the first of equal magnitudes: axis 0 before axis 1, v rising
    spectrum = np.concatenate(spectra)
    winner = int(np.argmax(np.abs(spectrum)))
    size_bit = 1 if spectrum[winner] < 0 else 0
    axis, v = divmod(winner, 32)
    return (axis << 5) | bit_reverse5(v), (size_bit << 1) | pilot_bit


# Estimator

# PLS code symbols of a DVB-S2X header take one more -j
TURNS_S2 = np.arange(90) % 2
TURNS_S2X = TURNS_S2 + (np.arange(90) >= 26)


def header_estimate(a, b, modcod, type_bits):
    sign = 1 - 2 * np.array(tables.header_bits(modcod, type_bits), dtype=np.int64)
    v_real = (a + b) * sign
    v_imag = (b - a) * sign
    turns = TURNS_S2X if modcod >= 32 else TURNS_S2
    x_real = np.select([turns == 0, turns == 1], [v_real, v_imag], -v_real)
    x_imag = np.select([turns == 0, turns == 1], [v_imag, -v_real], -v_imag)
    phase = angle(int(x_real.sum()), int(x_imag.sum()))

    sum_real = np.concatenate([[0], np.cumsum(x_real)])
    sum_imag = np.concatenate([[0], np.cumsum(x_imag)])
    k = np.arange(1, 90)
    first = np.maximum(k - 31, 0)
    w_real = sum_real[k] - sum_real[first]
    w_imag = sum_imag[k] - sum_imag[first]
    q_real = int(np.sum(x_real[1:] * w_real + x_imag[1:] * w_imag))
    q_imag = int(np.sum(x_imag[1:] * w_real - x_real[1:] * w_imag))
    turn = tables.signed16(angle(q_real >> 9, q_imag >> 9))
    return phase, (turn * 4393) >> 8


def pilot_estimate(a, b, rotations):
    v_real = a + b
    v_imag = b - a
    x_real = np.select([rotations == 0, rotations == 1, rotations == 2], [v_real, v_imag, -v_real], -v_imag)
    x_imag = np.select([rotations == 0, rotations == 1, rotations == 2], [v_imag, -v_real, -v_imag], v_real)
    return angle(int(x_real.sum()), int(x_imag.sum()))


def truncating_divide(numerator, denominator):
    quotient = abs(numerator) // denominator
    return -quotient if numerator < 0 else quotient


class Entry:
    __slots__ = ("kind", "found", "first", "lane", "last", "block_phase", "block_slope",
                 "data_phase", "has_prev", "prev_phase", "prev_slope")

    def __init__(self, kind, first, lane, last, found=False):
        self.kind = kind
        self.found = found
        self.first = first
        self.lane = lane
        self.last = last
        self.has_prev = False
        self.prev_phase = 0
        self.prev_slope = 0


class Descriptor:
    __slots__ = ("modcod", "type_bits", "found", "first", "lane", "last")

    def __init__(self, modcod, type_bits, found, first, lane, last):
        self.modcod = modcod
        self.type_bits = type_bits
        self.found = found
        self.first = first
        self.lane = lane
        self.last = last

    @property
    def margin(self):
        return FOUND_READY if self.found else HEADER_READY


class Chain:
    """Tracked frequency F and the block-to-block filter."""

    def __init__(self):
        self.frequency = 0
        self.previous = None

    def restart(self):
        self.previous = None

    def add(self, kind, start, length, phase, header_frequency, with_pilots):
        frequency = self.frequency
        has_prev = False
        slope_prev = 0
        previous = self.previous
        if previous is None:
            frequency = header_frequency
        else:
            p_kind, p_start, p_length, p_phase, p_pilots = previous
            delta = (start - p_start) + (length - p_length) // 2
            if delta <= 2047:
                difference = wrap24((phase << 8) - (p_phase << 8) - frequency * delta)
                q = truncating_divide(difference, delta)
                slope_prev = wrap24(frequency + q)
                frequency = wrap24(frequency + (q >> 2))
                has_prev = p_kind == "pilot" or p_pilots
            else:
                frequency = wrap24(frequency + ((header_frequency - frequency) >> 2))
        self.frequency = frequency
        self.previous = (kind, start, length, phase, with_pilots)

        values = {
            "block_phase": wrap24((phase << 8) - ((frequency * (length - 1)) >> 1)) & 0xFFFFFF,
            "block_slope": frequency,
            "data_phase": wrap24((phase << 8) + ((frequency * (length + 1)) >> 1)) & 0xFFFFFF,
            "has_prev": has_prev,
        }
        if has_prev:
            values["prev_slope"] = slope_prev
            values["prev_phase"] = wrap24((p_phase << 8) + ((slope_prev * (p_length + 1)) >> 1)) & 0xFFFFFF
        return values


# Results

class Result:
    def __init__(self, count):
        self.count = count
        self.out_valid = np.zeros(count, np.int64)
        self.out_i0 = np.zeros(count, np.int64)
        self.out_q0 = np.zeros(count, np.int64)
        self.out_i1 = np.zeros(count, np.int64)
        self.out_q1 = np.zeros(count, np.int64)
        self.out_frame = np.zeros(count, np.int64)
        self.out_pilot = np.zeros(count, np.int64)
        self.out_modcod = np.zeros(count, np.int64)
        self.out_type = np.zeros(count, np.int64)
        self.in_reset = np.zeros(count, bool)
        self.registers = RegisterLog()
        self.probe = {}
        self.events = []
        self.flag_writes = {"frame": [], "pilot": []}
        self.stretches = {"interpolated": 0, "extrapolated": 0, "kept": 0}

    PORTS = ("out_valid", "out_i0", "out_q0", "out_i1", "out_q1",
             "out_frame", "out_pilot", "out_modcod", "out_type")

    def read(self, address, clock):
        return self.registers.value(address, clock)

    def register(self, address):
        return self.registers.array(address, self.count)


# Write side of one stretch out of reset

class WriteSide:
    def __init__(self, result, valid_clocks, a, b, writes, spans):
        self.result = result
        self.log = result.registers
        self.clocks = valid_clocks
        self.writes = writes
        self.write_position = 0
        self.correlation = Correlation(a, b, spans)
        self.registers = dict(RESET_VALUES)
        count = len(a)
        self.frame_flag = np.zeros(count, bool)
        self.pilot_flag = np.zeros(count, bool)
        self.queue_events = []
        self.symbol_a = a
        self.symbol_b = b

        self.locked = False
        self.prediction = None
        self.flagged = False
        self.hits = 0
        self.misses = 0
        self.last_header = 0
        self.activation = None
        self.headers = 0
        self.missed = 0
        self.frame = None
        self.pilot_blocks = []
        self.held = None
        self.age = 0
        self.chain = Chain()
        self.activate()

    # settings

    def activate(self):
        registers = self.registers
        self.threshold = registers[THRESHOLD] & 0xFF
        self.window = (registers[WINDOW] & 0xF) or 1
        self.lock_count = (registers[LOCK] & 0xF) or 1
        self.unlock_count = ((registers[LOCK] >> 8) & 0xF) or 1
        self.scramble = (registers[SCRAMBLE_X0] & 0x3FFFF, registers[SCRAMBLE_X1] & 0x3FFFF)

    def apply_writes(self, last_clock):
        writes = self.writes
        while self.write_position < len(writes) and writes[self.write_position][0] <= last_clock:
            clock, address, value = writes[self.write_position]
            self.write_position += 1
            if address not in WRITE_MASKS:
                continue
            value &= WRITE_MASKS[address]
            self.registers[address] = value
            self.log.set(address, clock, value)

    def status(self, clock):
        value = int(self.locked) | (int(self.prediction is not None) << 1)
        value |= (self.hits << 4) | (self.misses << 8)
        self.log.set(STATUS, clock, value)

    def address_of(self, symbol):
        return (int(self.clocks[symbol >> 1]) + WRITE_DELAY) % DEPTH

    # main loop

    def run(self):
        correlation = self.correlation
        metric = correlation.metric
        power = correlation.power
        for v in range(len(self.clocks)):
            clock = int(self.clocks[v])
            self.advance(clock - 1)
            if self.prediction is None:
                self.activate()
            symbol = 2 * v
            energy = int(power[v])

            for lane in (0, 1):
                index = symbol + lane
                if self.prediction is not None and not self.flagged and index == self.prediction:
                    self.frame_flag[index] = True
                    self.flagged = True
                    self.frame = {"start": index, "lane": lane, "first": (clock + WRITE_DELAY) % DEPTH,
                                  "clock": clock}
                    self.pilot_blocks = []
                    self.activation = clock + 1
                elif self.pilot_blocks:
                    block_start = self.pilot_blocks[0]
                    if index >= block_start:
                        self.pilot_flag[index] = True
                        if index == block_start + 35:
                            self.pilot_blocks.pop(0)
                            self.pilot_done(block_start, clock)

            if self.locked and self.prediction is None:
                self.quiet_miss(symbol, clock)

            if self.flagged and self.prediction + 89 in (symbol, symbol + 1):
                self.predicted_header(clock, energy)

            m0 = int(metric[symbol + 1])
            m1 = int(metric[symbol])
            if m0 >= m1:
                best, best_metric = symbol - 88, m0
            else:
                best, best_metric = symbol - 89, m1
            passes = 1024 * best_metric > self.threshold * energy
            if passes and (self.held is None or best_metric > self.held[1]):
                self.held = (best, best_metric)
                self.age = 0
            elif self.held is not None:
                self.age += 1
                if self.age >= self.window:
                    candidate = self.held[0]
                    self.held = None
                    self.candidate(candidate, clock)

            self.advance(clock)
        return self

    def advance(self, clock):
        if self.activation is not None and self.activation <= clock:
            self.apply_writes(self.activation)
            self.activate()
            self.frame["scramble"] = self.scramble
            self.activation = None
        self.apply_writes(clock)

    # flywheel

    def length_of(self, modcod, type_bits):
        slots = self.registers[LENGTH + tables.length_index(modcod, type_bits)] & 0x1FF
        return slots, tables.has_pilots(modcod, type_bits)

    def count_header(self, clock, position):
        self.headers = (self.headers + 1) & 0xFFFF
        self.log.set(HEADERS, clock, self.headers)
        self.last_header = position

    def quiet_miss(self, symbol, clock):
        # A miss at the pair that holds u_last + k MISS_PERIOD, k >= 1
        ahead = (self.last_header - symbol) % MISS_PERIOD
        if ahead > 1 or symbol + ahead <= self.last_header:
            return
        self.misses = min(self.misses + 1, 15)
        if self.misses >= self.unlock_count:
            self.locked = False
            self.hits = 0
            self.misses = 0
        self.status(clock)

    def candidate(self, u, clock):
        if self.prediction is not None:
            return
        # Stream indices here do not wrap, so an outage of any length clears the rule.
        if u - self.last_header < 1024:
            return
        correlation = self.correlation
        a, b = correlation.header(u)
        modcod, type_bits = decode_header(a, b, correlation.c1(u), correlation.pair(u))
        self.count_header(clock, u)
        slots, with_pilots = self.length_of(modcod, type_bits)
        event = {"kind": "found", "clock": clock, "start": u, "modcod": modcod, "type": type_bits,
                 "slots": slots, "pushed": False}
        self.result.events.append(event)
        if slots:
            first_clock = int(self.clocks[u >> 1])
            last_clock = int(self.clocks[(u + 89) >> 1])
            self.frame = {"start": u, "lane": u & 1, "first": (first_clock + WRITE_DELAY) % DEPTH,
                          "clock": first_clock, "scramble": self.scramble}
            timely = last_clock - first_clock <= DEPTH - FOUND_READY and clock - last_clock <= FOUND_GIVE
            last = (last_clock + WRITE_DELAY) % DEPTH

            # A found frame is marked from its descriptor, which must be queued
            # before the frame's first word is read.
            if timely and clock > first_clock + READ_DELAY:
                raise AssertionError("found header at %d decoded after its first word is read" % u)
            event["pushed"] = timely
            self.hand_on(clock, u, a, b, modcod, type_bits, slots, with_pilots, True, timely, last)
        self.status(clock)

    def predicted_header(self, clock, energy):
        correlation = self.correlation
        h = self.prediction
        a, b = correlation.header(h)
        theta = tracked_theta(self.chain.frequency)
        modcod, type_bits = decode_header(a, b, correlation.c1(h), correlation.pair(h), theta)
        hit = 1024 * int(correlation.metric[h + 89]) > self.threshold * energy
        self.count_header(clock, h)
        slots, with_pilots = self.length_of(modcod, type_bits)
        event = {"kind": "predicted", "clock": clock, "start": h, "modcod": modcod, "type": type_bits,
                 "slots": slots, "hit": hit, "theta": theta, "pushed": False}
        self.result.events.append(event)

        drop = False
        lose_lock = False
        if slots and hit:
            self.hits = min(self.hits + 1, 15)
            self.misses = 0
            if not self.locked and self.hits >= self.lock_count:
                self.locked = True
        else:
            self.missed = (self.missed + 1) & 0xFFFF
            self.log.set(MISSES, clock, self.missed)
            if self.locked:
                self.misses = min(self.misses + 1, 15)
                self.hits = 0
                lose_lock = self.misses >= self.unlock_count
            drop = lose_lock or not self.locked or not slots

        # An unloaded entry leaves no next start, but lock waits for the miss count.
        if drop:
            if lose_lock:
                self.queue_events.append((clock + WRITE_DELAY + FLUSH_DELAY, "flush", None))
                self.locked = False
            if not self.locked:
                self.hits = 0
                self.misses = 0
            self.prediction = None
            self.flagged = False
            self.pilot_blocks = []
            self.chain.restart()
            self.status(clock)
            return

        # A header that took longer than its readiness margin to arrive could never be
        # popped, so neither its descriptor nor its estimate enters a queue.
        timely = clock - self.frame["clock"] <= DEPTH - HEADER_READY
        event["pushed"] = timely
        last = (clock + WRITE_DELAY) % DEPTH
        self.hand_on(clock, h, a, b, modcod, type_bits, slots, with_pilots, False, timely, last)
        self.status(clock)

    def hand_on(self, clock, h, a, b, modcod, type_bits, slots, with_pilots, found, timely, last):
        frame = self.frame
        phase, frequency = header_estimate(a, b, modcod, type_bits)
        values = self.chain.add("header", h, 90, phase, frequency, with_pilots)
        if timely:
            descriptor = Descriptor(modcod, type_bits, found, frame["first"], frame["lane"], last)
            self.queue_events.append((clock, "descriptor", descriptor))
            self.push_entry(clock, "header", frame["first"], frame["lane"], last, values, found)
        else:
            self.log.set(FREQ, clock, self.chain.frequency & 0xFFFFFFFF)

        if with_pilots:
            self.pilot_blocks = [h + tables.pilot_block_start(j)
                                 for j in range(1, tables.pilot_blocks(slots) + 1)]
        self.prediction = h + tables.frame_length(slots, with_pilots)
        self.flagged = False

    def pilot_done(self, block_start, clock):
        frame = self.frame
        position = block_start - frame["start"] - 90
        rotations = tables.scramble_r(*frame["scramble"])[position:position + 36]
        a = self.symbol_a[block_start:block_start + 36]
        b = self.symbol_b[block_start:block_start + 36]
        phase = pilot_estimate(a, b, rotations)
        values = self.chain.add("pilot", block_start, 36, phase, 0, True)
        first = self.address_of(block_start)
        last = (clock + WRITE_DELAY) % DEPTH
        self.push_entry(clock, "pilot", first, frame["lane"], last, values)

    def push_entry(self, clock, kind, first, lane, last, values, found=False):
        entry = Entry(kind, first, lane, last, found)
        entry.block_phase = values["block_phase"]
        entry.block_slope = values["block_slope"]
        entry.data_phase = values["data_phase"]
        if values["has_prev"]:
            entry.has_prev = True
            entry.prev_phase = values["prev_phase"]
            entry.prev_slope = values["prev_slope"]
        self.queue_events.append((clock, "estimate", entry))
        self.log.set(FREQ, clock, self.chain.frequency & 0xFFFFFFFF)


# Read side: delay buffer, queues and derotator

class ReadSide:
    def __init__(self, result, write, end, samples):
        self.result = result
        self.write = write
        self.end = end
        self.samples = samples

    def run(self):
        result = self.result
        log = result.registers
        write = self.write
        clocks = write.clocks
        frame_flag = write.frame_flag
        pilot_flag = write.pilot_flag
        events = sorted(write.queue_events, key=lambda item: item[0])
        event_position = 0
        descriptors = []
        estimates = []
        tag_errors = 0
        est_errors = 0

        phase = 0
        slope = 0
        block = None
        remaining = 0
        current = None
        previous_pilot = False
        pending_type = None

        stretches = result.stretches
        count = len(clocks)
        phases = np.zeros(2 * count, np.int64)
        marks = np.zeros(2 * count, bool)
        last_output = 0
        type_changes = []

        for v in range(count):
            capture = int(clocks[v])
            read_clock = capture + READ_DELAY
            if read_clock >= self.end:
                last_output = v
                break
            last_output = v + 1
            while event_position < len(events) and events[event_position][0] <= read_clock:
                _, kind, item = events[event_position]
                event_position += 1
                if kind == "flush":
                    descriptors.clear()
                    estimates.clear()
                elif kind == "descriptor":
                    if len(descriptors) < DESCRIPTOR_SLOTS:
                        descriptors.append(item)
                elif len(estimates) < ESTIMATE_SLOTS:
                    estimates.append(item)

            here = (capture + WRITE_DELAY) % DEPTH
            output_clock = capture + LATENCY
            if pending_type is not None:
                type_changes.append((output_clock, pending_type))
                pending_type = None

            for lane in (0, 1):
                index = 2 * v + lane
                is_pilot = pilot_flag[index]

                # A found frame has no flag in the buffer and starts at its descriptor.
                front = descriptors[0] if descriptors else None
                is_found = (front is not None and front.found and front.first == here and front.lane == lane
                            and ready(front.last, here, FOUND_READY))
                is_frame = frame_flag[index] or is_found
                if is_found:
                    marks[index] = True

                if is_frame:
                    front = estimates[0] if estimates else None
                    if (front is not None and front.kind == "header" and front.first == here
                            and front.lane == lane
                            and ready(front.last, here, FOUND_READY if front.found else HEADER_READY)):
                        estimates.pop(0)
                        phase = front.block_phase
                        slope = front.block_slope
                        current = front
                    else:
                        est_errors = (est_errors + 1) & 0xFFFF
                        log.set(EST_ERRORS, read_clock, est_errors)
                        current = None
                    block = "header"
                    remaining = 90

                    front = descriptors[0] if descriptors else None
                    if (front is not None and front.first == here and front.lane == lane
                            and ready(front.last, here, front.margin)):
                        descriptors.pop(0)
                        new_type = (front.modcod, front.type_bits)
                    else:
                        tag_errors = (tag_errors + 1) & 0xFFFF
                        log.set(TAG_ERRORS, read_clock, tag_errors)
                        new_type = (0, 0)
                    if lane == 0:
                        type_changes.append((output_clock, new_type))
                    else:
                        pending_type = new_type

                elif is_pilot and not previous_pilot:
                    front = estimates[0] if estimates else None
                    if (front is not None and front.kind == "pilot" and front.first == here
                            and front.lane == lane and ready(front.last, here, PILOT_READY)):
                        estimates.pop(0)
                        phase = front.block_phase
                        slope = front.block_slope
                        current = front
                    else:
                        est_errors = (est_errors + 1) & 0xFFFF
                        log.set(EST_ERRORS, read_clock, est_errors)
                        current = None
                    block = "pilot"

                elif (block == "pilot" and not is_pilot) or (block == "header" and remaining == 0):
                    front = estimates[0] if estimates else None
                    margin = HEADER_READY if front is not None and front.kind == "header" else PILOT_READY
                    if front is not None and front.has_prev and ready(front.last, here, margin):
                        phase = front.prev_phase
                        slope = front.prev_slope
                        stretches["interpolated"] += 1
                    elif current is not None:
                        phase = current.data_phase
                        slope = current.block_slope
                        stretches["extrapolated"] += 1
                    else:
                        stretches["kept"] += 1
                    block = None

                phases[index] = phase
                phase = (phase + slope) & 0xFFFFFF
                if block == "header":
                    remaining -= 1
                previous_pilot = is_pilot

        used = slice(0, last_output)
        capture_clocks = clocks[used].astype(np.int64)
        output_clocks = capture_clocks + LATENCY
        inside = output_clocks < self.end
        output_clocks = output_clocks[inside]
        positions = np.nonzero(inside)[0]
        result.out_valid[output_clocks] = 1
        for lane in (0, 1):
            symbols = 2 * positions + lane
            i_value = self.samples[lane][0][positions]
            q_value = self.samples[lane][1][positions]
            index = phases[symbols] >> 14
            c = tables.COS_NP[index]
            s = tables.SIN_NP[index]
            out_i = np.clip((i_value * c + q_value * s + 1024) >> 11, -2048, 2047)
            out_q = np.clip((q_value * c - i_value * s + 1024) >> 11, -2048, 2047)
            getattr(result, "out_i%d" % lane)[output_clocks] = out_i & 0xFFF
            getattr(result, "out_q%d" % lane)[output_clocks] = out_q & 0xFFF
            result.out_frame[output_clocks] |= (frame_flag[symbols] | marks[symbols]).astype(np.int64) << lane
            result.out_pilot[output_clocks] |= pilot_flag[symbols].astype(np.int64) << lane
        self.type_changes = [item for item in type_changes if item[0] < self.end]
        return self


# Top level

def active_clocks(rst_n):
    """Clocks whose inputs are captured: the fourth clock that sees rst_n high, and on."""
    high = np.asarray(rst_n, dtype=np.int64) != 0
    active = high.copy()
    for shift in range(1, RELEASE_CLOCKS + 1):
        active[shift:] &= high[:-shift]
        active[:shift] = False
    return active


def run(rst_n, in_valid, in_i0, in_q0, in_i1, in_q1, writes=(), probe=(), spans=1):
    """Run the model on per-clock port values.

    writes is a list of (core clock, address, value), each landing in the
    register file at that clock edge. Returns a Result with per-clock arrays of
    every symbol output, in_reset, and the register history.
    """
    count = len(rst_n)
    in_valid = np.asarray(in_valid, dtype=np.int64) != 0
    samples_i0 = signed12(in_i0)
    samples_q0 = signed12(in_q0)
    samples_i1 = signed12(in_i1)
    samples_q1 = signed12(in_q1)
    active = active_clocks(rst_n)
    result = Result(count)
    result.in_reset = ~active
    writes = sorted((int(c), int(a), int(v)) for c, a, v in writes)

    edges = np.diff(np.concatenate([[0], active.astype(np.int8), [0]]))
    starts = np.nonzero(edges == 1)[0]
    ends = np.nonzero(edges == -1)[0]

    all_type_changes = []
    for start, end in zip(starts.tolist(), ends.tolist()):
        valid = np.nonzero(in_valid[start:end])[0] + start
        segment_writes = [w for w in writes if start <= w[0] < end]
        a = np.empty(2 * len(valid), np.int64)
        b = np.empty(2 * len(valid), np.int64)
        a[0::2] = samples_i0[valid] >> 4
        a[1::2] = samples_i1[valid] >> 4
        b[0::2] = samples_q0[valid] >> 4
        b[1::2] = samples_q1[valid] >> 4
        write = WriteSide(result, valid, a, b, segment_writes, spans).run()
        write.advance(end)
        for kind, flags in (("frame", write.frame_flag), ("pilot", write.pilot_flag)):
            result.flag_writes[kind].extend((valid[np.nonzero(flags)[0] // 2] + WRITE_DELAY).tolist())
        samples = ((samples_i0[valid], samples_q0[valid]), (samples_i1[valid], samples_q1[valid]))
        read = ReadSide(result, write, end, samples).run()
        all_type_changes.append((start, end, read.type_changes))
        # The units still run at the first clock that sees rst_n low and take
        # their defaults from the next one.
        if end + 1 < count:
            result.registers.reset(end + 1)

    for start, end, changes in all_type_changes:
        modcod = 0
        type_bits = 0
        previous = start
        for clock, (new_modcod, new_type) in changes:
            result.out_modcod[previous:clock] = modcod
            result.out_type[previous:clock] = type_bits
            modcod, type_bits = new_modcod, new_type
            previous = clock
        result.out_modcod[previous:end] = modcod
        result.out_type[previous:end] = type_bits

    for clock in probe:
        result.probe[int(clock)] = {address: result.registers.value(address, int(clock))
                                    for address in ADDRESSES}
    return result
