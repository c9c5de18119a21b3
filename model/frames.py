# PL frame builder, channel and port stimulus for fsync test cases

import math

import numpy as np

from . import tables

LATENCY = 2064


def _ring(count, radius, offset=0.0):
    angles = 2 * math.pi * (np.arange(count) + offset) / count
    return radius * np.exp(1j * angles)


def _normalize(points):
    return points / math.sqrt(np.mean(np.abs(points) ** 2))


CONSTELLATIONS = {
    "qpsk": _normalize(_ring(4, 1.0, 0.5)),
    "8psk": _normalize(_ring(8, 1.0)),
    "16apsk": _normalize(np.concatenate([_ring(4, 1.0, 0.5), _ring(12, 2.7, 0.5)])),
    "32apsk": _normalize(np.concatenate([_ring(4, 1.0, 0.5), _ring(12, 2.6, 0.5), _ring(16, 4.2)])),
}


def constellation(modcod):
    if modcod >= 32:
        return CONSTELLATIONS["qpsk"]
    if 12 <= modcod <= 17:
        return CONSTELLATIONS["8psk"]
    if 18 <= modcod <= 23:
        return CONSTELLATIONS["16apsk"]
    if 24 <= modcod <= 28:
        return CONSTELLATIONS["32apsk"]
    return CONSTELLATIONS["qpsk"]


def header_symbols(modcod, type_bits):
    bits = np.array(tables.header_bits(modcod, type_bits))
    sign = 1 - 2 * bits
    base = np.where(np.arange(90) % 2 == 0, 1 + 1j, -1 + 1j)
    if modcod >= 32:
        base[26:] *= 1j
    return sign * base / math.sqrt(2)


class Frame:
    """One PL frame: MODCOD (b0 in bit 5), TYPE (bit 1 short frame, bit 0 pilots), slot count."""

    def __init__(self, modcod, type_bits=0, slots=None):
        self.modcod = modcod
        self.type_bits = type_bits
        if slots is None:
            slots = tables.dvbs2_slots(modcod, (type_bits >> 1) & 1)
        if slots <= 0:
            raise ValueError("MODCOD %d needs a slot count" % modcod)
        self.slots = slots

    @property
    def pilots(self):
        return tables.has_pilots(self.modcod, self.type_bits)

    @property
    def length(self):
        return tables.frame_length(self.slots, self.pilots)

    def pilot_positions(self):
        positions = []
        if self.pilots:
            for j in range(1, tables.pilot_blocks(self.slots) + 1):
                start = tables.pilot_block_start(j)
                positions.extend(range(start, start + 36))
        return positions

    def symbols(self, scramble, rng):
        length = self.length
        body = np.empty(length - 90, complex)
        if self.modcod == 0:
            body[:] = (1 + 1j) / math.sqrt(2)
        else:
            points = constellation(self.modcod)
            body[:] = points[rng.integers(0, len(points), length - 90)]
            pilot = np.array(self.pilot_positions(), dtype=np.int64) - 90
            if len(pilot):
                body[pilot] = (1 + 1j) / math.sqrt(2)
        rotations = tables.scramble_r(scramble[0], scramble[1], length - 90)
        body *= (1j) ** rotations
        return np.concatenate([header_symbols(self.modcod, self.type_bits), body])


class Stream:
    """Symbols of a frame sequence and where each frame starts."""

    def __init__(self, frames, code=0, lead=0, seed=1):
        rng = np.random.default_rng(seed)
        self.scramble = tables.scramble_states(code)
        self.frames = list(frames)
        parts = [CONSTELLATIONS["qpsk"][rng.integers(0, 4, lead)]]
        self.starts = []
        position = lead
        for frame in self.frames:
            self.starts.append(position)
            parts.append(frame.symbols(self.scramble, rng))
            position += frame.length
        self.symbols = np.concatenate(parts)

    def pilot_symbols(self):
        marks = np.zeros(len(self.symbols), bool)
        for start, frame in zip(self.starts, self.frames):
            for position in frame.pilot_positions():
                marks[start + position] = True
        return marks


def channel(symbols, amplitude=1024.0, frequency=0.0, phase=0.0, esn0_db=None, seed=2):
    """12-bit I and Q after gain, carrier offset (turns per symbol), phase (turns) and noise.

    An amplitude of 1,024 puts unit-power symbols at 724 on each axis.
    """
    k = np.arange(len(symbols))
    values = amplitude * symbols * np.exp(2j * math.pi * (frequency * k + phase))
    if esn0_db is not None:
        rng = np.random.default_rng(seed)
        sigma = amplitude * math.sqrt(0.5 / 10 ** (esn0_db / 10))
        values = values + sigma * (rng.standard_normal(len(k)) + 1j * rng.standard_normal(len(k)))
    i_value = np.clip(np.round(values.real), -2048, 2047).astype(np.int64)
    q_value = np.clip(np.round(values.imag), -2048, 2047).astype(np.int64)
    return i_value, q_value


def valid_pattern(pairs, rate, seed=3, even=False):
    """in_valid for a number of symbol pairs at an average rate in symbols per clock."""
    probability = min(rate / 2.0, 1.0)
    if probability >= 1.0:
        return np.ones(pairs, np.int64)
    if even:
        clocks = int(math.ceil(pairs / probability)) + 1
        steps = np.floor(np.arange(clocks + 1) * probability)
        pattern = np.diff(steps).astype(np.int64)
    else:
        rng = np.random.default_rng(seed)
        pattern = (rng.random(int(pairs / probability * 1.2) + 64) < probability).astype(np.int64)
        while pattern.sum() < pairs:
            pattern = np.concatenate([pattern, (rng.random(pairs) < probability).astype(np.int64)])
    last = np.nonzero(pattern)[0][pairs - 1]
    return pattern[:last + 1]


class Stimulus:
    """Per-clock values of rst_n, in_valid and the four sample ports."""

    def __init__(self, count):
        self.rst_n = np.ones(count, np.int64)
        self.in_valid = np.zeros(count, np.int64)
        self.in_i0 = np.zeros(count, np.int64)
        self.in_q0 = np.zeros(count, np.int64)
        self.in_i1 = np.zeros(count, np.int64)
        self.in_q1 = np.zeros(count, np.int64)

    def __len__(self):
        return len(self.rst_n)

    def ports(self):
        return (self.rst_n, self.in_valid, self.in_i0, self.in_q0, self.in_i1, self.in_q1)


def clock_stimulus(i_value, q_value, rate=2.0, seed=4, reset_clocks=8, idle_clocks=4,
                   tail_clocks=LATENCY + 8, even=False, idle_samples="random"):
    """Place a symbol sequence on the ports after a core reset.

    The first reset_clocks clocks hold rst_n low. Symbols start
    idle_clocks + 2 clocks after the first clock that sees rst_n high, which
    leaves idle_clocks - 1 captured clocks without a symbol. Sample ports on
    invalid clocks carry seeded random values or hold the last symbol.
    """
    if len(i_value) % 2:
        i_value = np.append(i_value, 0)
        q_value = np.append(q_value, 0)
    pairs = len(i_value) // 2
    pattern = valid_pattern(pairs, rate, seed, even)
    first = reset_clocks + 2 + idle_clocks
    count = first + len(pattern) + tail_clocks
    stimulus = Stimulus(count)
    stimulus.rst_n[:reset_clocks] = 0
    valid_clocks = np.nonzero(pattern)[0] + first
    stimulus.in_valid[valid_clocks] = 1

    rng = np.random.default_rng(seed + 1)
    if idle_samples == "random":
        for port in ("in_i0", "in_q0", "in_i1", "in_q1"):
            getattr(stimulus, port)[:] = rng.integers(0, 4096, count)
    stimulus.in_i0[valid_clocks] = i_value[0::2] & 0xFFF
    stimulus.in_q0[valid_clocks] = q_value[0::2] & 0xFFF
    stimulus.in_i1[valid_clocks] = i_value[1::2] & 0xFFF
    stimulus.in_q1[valid_clocks] = q_value[1::2] & 0xFFF
    if idle_samples == "hold":
        held = np.maximum.accumulate(np.where(stimulus.in_valid == 1, np.arange(count), -1))
        for port in ("in_i0", "in_q0", "in_i1", "in_q1"):
            values = getattr(stimulus, port)
            values[:] = np.where(held >= 0, values[np.maximum(held, 0)], 0)
    stimulus.valid_clocks = valid_clocks
    return stimulus


def scramble_writes(code, clock):
    """Register writes that program PL scrambling code n."""
    x0, x1 = tables.scramble_states(code)
    return [(clock, 0x0B, x0), (clock, 0x0C, x1)]


def length_write(clock, modcod, frame_size_bit, slots):
    """Register write that loads one LENGTH entry of a 6-bit MODCOD (b0 in bit 5)."""
    return (clock, 0x40 + 2 * modcod + frame_size_bit, slots)
