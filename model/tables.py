# Sine table, CORDIC, header bits, frame lengths and PL scrambling sequences

import functools
import math

import numpy as np


def round_half_away(value):
    return int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1)


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def wrap24(value):
    return wrap(value, 24)


# Sine table

QUARTER = [round_half_away(2047 * math.sin(2 * math.pi * t / 1024)) for t in range(257)]


def _full_tables():
    cosine = []
    sine = []
    for t in range(1024):
        quadrant = t >> 8
        r = t & 255
        if quadrant == 0:
            s, c = QUARTER[r], QUARTER[256 - r]
        elif quadrant == 1:
            s, c = QUARTER[256 - r], -QUARTER[r]
        elif quadrant == 2:
            s, c = -QUARTER[r], -QUARTER[256 - r]
        else:
            s, c = -QUARTER[256 - r], QUARTER[r]
        cosine.append(c)
        sine.append(s)
    return cosine, sine


COS, SIN = _full_tables()
COS_NP = np.array(COS, dtype=np.int64)
SIN_NP = np.array(SIN, dtype=np.int64)


# CORDIC

ATAN_STEPS = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0]


def angle(x, y):
    x = wrap24(x)
    y = wrap24(y)
    result = 0
    if x < 0:
        x, y = -x, -y
        result = 32768
    for i in range(16):
        if y >= 0:
            x, y = wrap(x + (y >> i), 27), wrap(y - (x >> i), 27)
            result += ATAN_STEPS[i]
        else:
            x, y = wrap(x - (y >> i), 27), wrap(y + (x >> i), 27)
            result -= ATAN_STEPS[i]
    return result & 0xFFFF


def signed16(phase):
    return phase - 65536 if phase >= 32768 else phase


# Header bits

SOF = 0x18D2E82
PLS_SCRAMBLE = 0x719D83C953422DFA

SOF_BITS = [(SOF >> (25 - k)) & 1 for k in range(26)]
PLS_SCRAMBLE_BITS = [(PLS_SCRAMBLE >> (63 - m)) & 1 for m in range(64)]


def rm_code(modcod, frame_size_bit):
    bits = [(modcod >> (4 - j)) & 1 for j in range(5)]
    code = []
    for i in range(32):
        c = frame_size_bit
        for j in range(5):
            c ^= bits[j] & ((i >> j) & 1)
        code.append(c)
    return code


def pls_bits(modcod, type_bits):
    """The 64 scrambled PLS bits of header positions 26 to 89.

    modcod carries b0 in bit 5, which the bits do not show. A DVB-S2X code is
    sent by turning its PLS symbols instead.
    """
    frame_size_bit = (type_bits >> 1) & 1
    pilot_bit = type_bits & 1
    code = rm_code(modcod, frame_size_bit)
    raw = []
    for c in code:
        raw.append(c)
        raw.append(c ^ pilot_bit)
    return [raw[m] ^ PLS_SCRAMBLE_BITS[m] for m in range(64)]


def header_bits(modcod, type_bits):
    return SOF_BITS + pls_bits(modcod, type_bits)


# Frame lengths

def dvbs2_slots(modcod, short):
    if modcod >= 32:
        return 0
    if modcod == 0:
        return 36
    if modcod <= 11:
        return 90 if short else 360
    if modcod <= 17:
        return 60 if short else 240
    if modcod <= 23:
        return 45 if short else 180
    if modcod <= 28:
        return 36 if short else 144
    return 0


LENGTH_ENTRIES = 128
LENGTH_RESET = [dvbs2_slots(i >> 1, i & 1) for i in range(LENGTH_ENTRIES)]


def length_index(modcod, type_bits):
    """Length table entry of a 6-bit MODCOD (b0 in bit 5) and TYPE: 64 b0 + 2 MODCOD + b6."""
    return 2 * modcod + ((type_bits >> 1) & 1)


def has_pilots(modcod, type_bits):
    """Pilot bit of TYPE, except for the DVB-S2 dummy frame."""
    return bool(type_bits & 1) and modcod != 0


def pls_code(modcod, type_bits):
    """8-bit PLS code, b0 the MSB, from a 6-bit MODCOD and TYPE."""
    return ((modcod >> 5) << 7) | ((modcod & 31) << 2) | type_bits


def pilot_blocks(slots):
    return (slots - 1) // 16 if slots > 0 else 0


def frame_length(slots, pilots):
    length = 90 + 90 * slots
    if pilots:
        length += 36 * pilot_blocks(slots)
    return length


def pilot_block_start(j):
    return 90 + 1476 * j - 36


# PL scrambling

MAX_FRAME = frame_length(511, True)

X_RESET = 0x00001
Y0 = 0x3FFFF
Y1 = 0x2FAA8
X_TAPS = (0, 7)
Y_TAPS = (0, 5, 7, 10)
HALF_PERIOD = 131072


def state_bits(state):
    return np.array([(state >> k) & 1 for k in range(18)], dtype=np.uint8)


def sequence(state, count, taps):
    """count bits of an 18-stage generator whose bit k is the sequence at offset k."""
    bits = np.zeros(count + 36, dtype=np.uint8)
    bits[:18] = state_bits(state)
    step = 18 - max(taps)
    for i in range(0, count, step):
        feedback = np.zeros(step, dtype=np.uint8)
        for tap in taps:
            feedback ^= bits[i + tap:i + tap + step]
        bits[i + 18:i + 18 + step] = feedback
    return bits[:count]


def state_at(bits, offset):
    value = 0
    for k in range(18):
        value |= int(bits[offset + k]) << k
    return value


@functools.lru_cache(maxsize=64)
def scramble_states(code):
    """SCRAMBLE_X0 and SCRAMBLE_X1 for PL scrambling code n."""
    bits = sequence(X_RESET, code + HALF_PERIOD + 18, X_TAPS)
    return state_at(bits, code), state_at(bits, code + HALF_PERIOD)


_Y_CACHE = []


def _y_sequences():
    if not _Y_CACHE:
        _Y_CACHE.append((sequence(Y0, MAX_FRAME, Y_TAPS), sequence(Y1, MAX_FRAME, Y_TAPS)))
    return _Y_CACHE[0]


_R_CACHE = {}


def scramble_r(x0, x1, count=MAX_FRAME):
    """R(i) for i = 0..count-1 from the two programmed x states."""
    key = (x0, x1)
    if key not in _R_CACHE:
        if len(_R_CACHE) > 16:
            _R_CACHE.clear()
        y_low, y_high = _y_sequences()
        z_low = sequence(x0, MAX_FRAME, X_TAPS) ^ y_low
        z_high = sequence(x1, MAX_FRAME, X_TAPS) ^ y_high
        _R_CACHE[key] = (2 * z_high + z_low).astype(np.int64)
    return _R_CACHE[key][:count]
