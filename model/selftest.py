# Self-checks of the model, run by python3 -m model selftest

import math
import os
import tempfile
import time

import numpy as np

from . import files, frames, fsync, tables

# DVB-S2 PL frame lengths in symbols (normal and short frames, without and with pilots)
DVBS2_LENGTHS = {
    "qpsk": ((32490, 33282), (8190, 8370)),
    "8psk": ((21690, 22194), (5490, 5598)),
    "16apsk": ((16290, 16686), (4140, 4212)),
    "32apsk": ((13050, 13338), (3330, 3402)),
}
FAMILY_MODCODS = {
    "qpsk": range(1, 12),
    "8psk": range(12, 18),
    "16apsk": range(18, 24),
    "32apsk": range(24, 29),
}


def check_tables():
    for t in range(1024):
        assert tables.SIN[t] == tables.round_half_away(2047 * math.sin(2 * math.pi * t / 1024)), t
        assert tables.COS[t] == tables.round_half_away(2047 * math.cos(2 * math.pi * t / 1024)), t
    assert tables.QUARTER[256] == 2047 and tables.QUARTER[0] == 0

    steps = [tables.round_half_away(math.atan(2.0 ** -i) * 65536 / (2 * math.pi)) for i in range(16)]
    assert steps == tables.ATAN_STEPS, "A_i table differs from round(atan(2^-i) 65536 / 2 pi)"

    rng = np.random.default_rng(11)
    worst = 0.0
    for _ in range(3000):
        x, y = (int(value) for value in rng.integers(-(1 << 23), 1 << 23, 2))
        scale = 1 << int(rng.integers(0, 7))
        x, y = x // scale, y // scale
        if max(abs(x), abs(y)) < 65536:
            continue
        reference = math.atan2(y, x) * 65536 / (2 * math.pi)
        error = (tables.angle(x, y) - reference + 32768) % 65536 - 32768
        worst = max(worst, abs(error))
    assert worst <= 4, worst
    return "CORDIC worst error %.1f LSB over 3000 pairs" % worst


def check_scrambling():
    assert tables.scramble_states(0) == (0x00001, 0x01008)
    bits = tables.sequence(tables.Y0, tables.HALF_PERIOD + 18, tables.Y_TAPS)
    assert tables.state_at(bits, tables.HALF_PERIOD) == tables.Y1
    x0, x1 = tables.scramble_states(5)
    bits = tables.sequence(tables.X_RESET, 5 + 18, tables.X_TAPS)
    assert x0 == tables.state_at(bits, 5)
    return "code 0 states 0x00001 0x01008, Y1 0x2FAA8"


def check_lengths():
    for family, ((normal, normal_pilots), (short, short_pilots)) in DVBS2_LENGTHS.items():
        for modcod in FAMILY_MODCODS[family]:
            assert frames.Frame(modcod, 0).length == normal
            assert frames.Frame(modcod, 1).length == normal_pilots
            assert frames.Frame(modcod, 2).length == short
            assert frames.Frame(modcod, 3).length == short_pilots
    for type_bits in range(4):
        assert frames.Frame(0, type_bits).length == 3330
    assert frames.Frame(32, 3, slots=20).length == 90 + 90 * 20 + 36

    assert fsync.RESET_VALUES[fsync.ID] == 0x46530200
    entries = [fsync.RESET_VALUES[fsync.LENGTH + index] for index in range(128)]
    assert entries[:64] == [frames.Frame(i >> 1, 2 * (i & 1)).slots if (i >> 1) < 29 else 0 for i in range(64)]
    assert entries[64:] == [0] * 64
    assert tables.length_index(33, 2) == 67 and tables.pls_code(33, 2) == 134
    return "lengths of MODCOD 0 to 28, both sizes, with and without pilots; LENGTH[64..127] reset to 0"


def check_decoder():
    count = 0
    for modcod in range(64):
        for type_bits in range(4):
            for frequency in (0.0, 0.02, -0.02):
                frame = frames.Frame(modcod, type_bits, slots=1)
                stream = frames.Stream([frame], lead=120, seed=modcod * 4 + type_bits)
                i_value, q_value = frames.channel(stream.symbols[:256], frequency=frequency, phase=0.37)
                correlation = fsync.Correlation(i_value >> 4, q_value >> 4, 2)
                a, b = correlation.header(120)
                found = fsync.decode_header(a, b, correlation.c1(120), correlation.pair(120))
                assert found == (modcod, type_bits), (modcod, type_bits, frequency, found)
                theta = round(frequency * 65536) & 0xFFFF
                predicted = fsync.decode_header(a, b, correlation.c1(120), correlation.pair(120), theta)
                assert predicted == (modcod, type_bits), (modcod, type_bits, frequency, predicted)
                count += 1
    return "%d noise-free headers of all 64 MODCODs decoded to their MODCOD and TYPE, both ways" % count


def check_header_estimate():
    worst = 0
    for modcod in (1, 33, 18, 50):
        for phase in (0.0, 0.25, 0.6):
            frame = frames.Frame(modcod, 3, slots=1)
            stream = frames.Stream([frame], lead=20, seed=modcod)
            i_value, q_value = frames.channel(stream.symbols[:128], phase=phase)
            a = (i_value >> 4)[20:110]
            b = (q_value >> 4)[20:110]
            estimate, frequency = fsync.header_estimate(a, b, modcod, 3)
            error = (estimate - round(phase * 65536) + 32768) % 65536 - 32768
            worst = max(worst, abs(error))
            assert abs(frequency) < 200, (modcod, phase, frequency)

            # Rebuilt with the other b0, half the symbols sit a quarter turn off.
            other, _ = fsync.header_estimate(a, b, modcod ^ 32, 3)
            error = (other - round(phase * 65536) + 32768) % 65536 - 32768
            assert abs(error) > 4096, (modcod, phase, other)
    assert worst < 200, worst
    return "header phase rebuilt from either b0 within %d of 65,536" % worst


def check_peak():
    for lead in (700, 701):
        stream = frames.Stream([frames.Frame(4, 3), frames.Frame(17, 0)], lead=lead, seed=3)
        i_value, q_value = frames.channel(stream.symbols, frequency=0.003, phase=0.1, esn0_db=15)
        correlation = fsync.Correlation(i_value >> 4, q_value >> 4, 2)
        for start in stream.starts:
            window = np.arange(start - 200, start + 200)
            ratio = 1024 * correlation.metric[window + 89] / correlation.power[(window + 89) // 2]
            assert window[np.argmax(ratio)] == start, (lead, start)
    return "SOF metric peaks at the true start in both lanes"


def check_power_step():
    # The carrier starts after weaker noise or silence, which E must not lag.
    for level in (0.1, 0.3, 0.0):
        stream = frames.Stream([frames.Frame(22, 3), frames.Frame(7, 2), frames.Frame(15, 3)], seed=41)
        rng = np.random.default_rng(41)
        lead = math.sqrt(level / 2) * (rng.standard_normal(6000) + 1j * rng.standard_normal(6000))
        i_value, q_value = frames.channel(np.concatenate([lead, stream.symbols]), esn0_db=30, seed=41)
        if level == 0.0:
            i_value[:6000] = 0
            q_value[:6000] = 0
        stimulus = frames.clock_stimulus(i_value, q_value, rate=2.0, seed=41)
        result = fsync.run(*stimulus.ports())
        found = [event["start"] - 6000 for event in result.events if event["kind"] == "found"]
        assert found == stream.starts[:1], (level, found)
    return "a carrier after noise 10 dB and 5 dB below it, or after zeros, is found at its first header"


def locked_case(rate=2.0, frequency=0.002, lead=1601, seed=21):
    sequence = [frames.Frame(4, 1), frames.Frame(0, 0), frames.Frame(12, 3), frames.Frame(18, 1),
                frames.Frame(26, 2), frames.Frame(4, 1)]
    stream = frames.Stream(sequence, lead=lead, seed=seed)
    i_value, q_value = frames.channel(stream.symbols, frequency=frequency, phase=0.2, esn0_db=30, seed=seed)
    stimulus = frames.clock_stimulus(i_value, q_value, rate=rate, seed=seed)
    writes = [(20, fsync.WINDOW, 9)]
    return stream, stimulus, writes


def short_lengths(clock):
    """Writes that load every length entry with 24 to 34 slots, to keep frames short."""
    return [(clock, fsync.LENGTH + index, 24 + index % 11) for index in range(tables.LENGTH_ENTRIES)]


def mixed_codes(count, seed):
    rng = np.random.default_rng(seed)
    sequence = []
    for _ in range(count):
        modcod = int(rng.integers(0, 64))
        type_bits = int(rng.integers(0, 4))
        slots = 24 + tables.length_index(modcod, type_bits) % 11
        sequence.append(frames.Frame(modcod, type_bits, slots=slots))
    return sequence


def tracked_decoding(count=120, seed=5, esn0_db=10.0, phase=0.25, frequency=0.001):
    """Predicted headers of a long run against the sent codes, and the old decode of the same headers."""
    stream = frames.Stream(mixed_codes(count, seed), lead=1300, seed=seed)
    i_value, q_value = frames.channel(stream.symbols, frequency=frequency, phase=phase, esn0_db=esn0_db,
                                      seed=seed + 1)
    stimulus = frames.clock_stimulus(i_value, q_value, rate=2.0, seed=seed + 2)
    result = fsync.run(*stimulus.ports(), writes=short_lengths(20))
    correlation = fsync.Correlation(i_value >> 4, q_value >> 4, 1)
    sent = {start: (frame.modcod, frame.type_bits) for start, frame in zip(stream.starts, stream.frames)}
    predicted = [event for event in result.events if event["kind"] == "predicted" and event["start"] in sent]
    wrong = 0
    old_wrong = 0
    for event in predicted:
        start = event["start"]
        wrong += (event["modcod"], event["type"]) != sent[start]
        a, b = correlation.header(start)
        old = fsync.decode_header(a, b, correlation.c1(start), correlation.pair(start))
        old_wrong += old != sent[start]
    return len(predicted), wrong, old_wrong


def check_tracked_decoding():
    count, wrong, old_wrong = tracked_decoding()
    assert count >= 100, count
    assert wrong == 0, "%d of %d predicted headers decoded wrong" % (wrong, count)
    return ("%d predicted headers at Es/N0 10 dB and 90 degrees, none wrong with the tracked frequency; "
            "the differential estimate gets %d wrong (%.0f%%)" % (count, old_wrong, 100.0 * old_wrong / count))


def check_latency():
    stimulus = frames.Stimulus(2200)
    stimulus.rst_n[:5] = 0
    marked = 40
    stimulus.in_valid[marked] = 1
    stimulus.in_i0[marked] = 0x123
    stimulus.in_q1[marked] = 0xE00
    result = fsync.run(*stimulus.ports())
    assert np.nonzero(result.out_valid)[0].tolist() == [marked + 2064]
    assert result.out_i0[marked + 2064] == (0x123 * 2047 + 1024) >> 11
    assert result.out_q1[marked + 2064] == ((-512 * 2047 + 1024) >> 11) & 0xFFF

    stimulus.in_valid[7] = 1
    stimulus.in_valid[8] = 1
    result = fsync.run(*stimulus.ports())
    assert result.out_valid[8 + 2064] == 1 and result.out_valid[7 + 2064] == 0
    assert not result.out_valid[:8 + 2064].any()
    return "a marked symbol leaves 2,064 clocks after capture, and the first capture is at e + 3"


def check_locked_run():
    stream, stimulus, writes = locked_case()
    started = time.time()
    result = fsync.run(*stimulus.ports(), writes=writes)
    elapsed = time.time() - started
    clocks = stimulus.valid_clocks

    def capture_clock(symbol):
        return int(clocks[symbol // 2])

    flagged = 0
    for start, frame in zip(stream.starts, stream.frames):
        output = capture_clock(start) + fsync.LATENCY
        if output >= result.count:
            continue
        lane = start & 1
        if result.out_frame[output] != 1 << lane:
            continue
        flagged += 1
        modcod_clock = output if lane == 0 else capture_clock(start + 1) + fsync.LATENCY
        assert result.out_modcod[modcod_clock] == frame.modcod, (start, frame.modcod)
        assert result.out_type[modcod_clock] == frame.type_bits
        pilots = np.array(frame.pilot_positions(), dtype=np.int64) + start
        for symbol in pilots:
            pilot_clock = capture_clock(symbol) + fsync.LATENCY
            if pilot_clock < result.count:
                assert result.out_pilot[pilot_clock] >> (symbol & 1) & 1
    assert flagged >= 4, flagged
    status = result.read(fsync.STATUS, result.count - 1)
    assert status & 3 == 3, hex(status)
    locked_from = capture_clock(stream.starts[-flagged]) + fsync.LATENCY - 20
    last_frame = capture_clock(stream.starts[-1]) + fsync.LATENCY + 20
    for address in (fsync.TAG_ERRORS, fsync.EST_ERRORS):
        assert result.read(address, locked_from) == result.read(address, last_frame), address

    # Residual phase of the pilot symbols after descrambling
    rotations = tables.scramble_r(*tables.scramble_states(0))
    errors = []
    for start, frame in zip(stream.starts, stream.frames):
        if capture_clock(start) + fsync.LATENCY >= result.count or not frame.pilots:
            continue
        if result.out_frame[capture_clock(start) + fsync.LATENCY] == 0:
            continue
        for position in frame.pilot_positions():
            symbol = start + position
            clock = capture_clock(symbol) + fsync.LATENCY
            if clock >= result.count:
                break
            lane = symbol & 1
            i_value = fsync.signed12(getattr(result, "out_i%d" % lane)[clock])
            q_value = fsync.signed12(getattr(result, "out_q%d" % lane)[clock])
            value = complex(i_value, q_value) * (-1j) ** rotations[position - 90]
            errors.append(math.degrees(math.atan2(value.imag, value.real)) - 45.0)
    worst = max(abs(error) for error in errors)
    assert worst < 5.0, worst
    frequency = fsync.tables.wrap(result.read(fsync.FREQ, result.count - 1), 32) / 2 ** 24
    assert abs(frequency - 0.002) < 0.0001, frequency
    return ("%d flagged frames with MODCOD, TYPE and pilot flags; pilot phase error at most %.1f degrees; "
            "FREQ %.5f; %d clocks in %.1f s" % (flagged, worst, frequency, result.count, elapsed))


def check_found_frame():
    # The fourth header carries a DVB-S2X code with no length loaded.
    sequence = [frames.Frame(12, 3), frames.Frame(18, 1), frames.Frame(26, 2), frames.Frame(45, 3, slots=30),
                frames.Frame(20, 3), frames.Frame(13, 2), frames.Frame(24, 3)]
    stream = frames.Stream(sequence, lead=1301, seed=31)
    i_value, q_value = frames.channel(stream.symbols, frequency=-0.002, phase=0.7, esn0_db=25, seed=31)
    stimulus = frames.clock_stimulus(i_value, q_value, rate=2.0, seed=31)
    result = fsync.run(*stimulus.ports())
    clocks = stimulus.valid_clocks
    starts = stream.starts

    kinds = {event["start"]: event for event in result.events}
    lost, found, again = (kinds.get(starts[k]) for k in (3, 4, 5))
    assert lost is not None and lost["kind"] == "predicted" and lost["slots"] == 0, lost
    assert found is not None and found["kind"] == "found" and found["pushed"], found
    assert again is not None and again["kind"] == "predicted" and again["hit"], again

    start = starts[4]
    output = int(clocks[start // 2]) + fsync.LATENCY
    lane = start & 1
    assert result.out_frame[output] == 1 << lane, result.out_frame[output]
    modcod_clock = output if lane == 0 else int(clocks[(start + 1) // 2]) + fsync.LATENCY
    assert result.out_modcod[modcod_clock] == 20 and result.out_type[modcod_clock] == 3
    pilots = [start + position for position in sequence[4].pilot_positions()]
    assert all(result.out_pilot[int(clocks[symbol // 2]) + fsync.LATENCY] >> (symbol & 1) & 1
               for symbol in pilots)

    locked_from = int(clocks[starts[2] // 2]) + 200
    status = result.register(fsync.STATUS)[locked_from:]
    assert (status & 1).all(), "lock lost over the unloaded entry"
    end = int(clocks[starts[6] // 2]) + fsync.LATENCY + 100
    assert result.read(fsync.MISSES, end) == 1
    assert result.read(fsync.TAG_ERRORS, end) == result.read(fsync.TAG_ERRORS, locked_from) + 1
    assert result.read(fsync.EST_ERRORS, end) == result.read(fsync.EST_ERRORS, locked_from) + 1
    return "an unloaded DVB-S2X entry keeps lock, the next frame leaves marked as found with its pilots"


def check_reset():
    stream, stimulus, writes = locked_case()
    reset_clock = 30000
    stimulus.rst_n[reset_clock:reset_clock + 3] = 0
    result = fsync.run(*stimulus.ports(), writes=writes)
    assert result.in_reset[reset_clock - 1:reset_clock + 7].tolist() == [False] + [True] * 6 + [False]
    first = reset_clock + 6
    assert stimulus.in_valid[first - 1] and stimulus.in_valid[first]
    quiet = slice(reset_clock, first + 2064)
    for name in fsync.Result.PORTS:
        assert not getattr(result, name)[quiet].any(), name
    assert result.out_valid[first + 2064] == 1
    assert result.read(fsync.WINDOW, reset_clock) == 9
    assert result.read(fsync.HEADERS, reset_clock + 1) == 0
    assert result.read(fsync.WINDOW, reset_clock + 1) == 8
    return ("outputs and registers cleared by a core reset in mid-traffic, "
            "first pair captured at the fourth clock that sees rst_n high")


def check_files():
    stream, stimulus, writes = locked_case()
    ports = dict(zip(files.STIMULUS_COLUMNS, stimulus.ports()))
    with tempfile.TemporaryDirectory(dir=os.environ.get("TMPDIR", "/tmp")) as folder:
        path = os.path.join(folder, "stim.txt")
        files.write_stimulus(path, ports, "selftest")
        again = files.read_stimulus(path)
        for name in files.STIMULUS_COLUMNS:
            mask = 1 if name in ("rst_n", "in_valid") else 0xFFF
            assert np.array_equal(again[name], ports[name] & mask), name
        result = fsync.run(*stimulus.ports(), writes=writes)
        path = os.path.join(folder, "expect.txt")
        files.write_expect(path, result, "selftest")
        expected = files.read_expect(path)
        for name in files.EXPECT_COLUMNS:
            assert np.array_equal(expected[name], getattr(result, name)), name
    return "stimulus and expected files read back unchanged"


CHECKS = (check_tables, check_scrambling, check_lengths, check_decoder, check_header_estimate, check_peak,
          check_power_step, check_tracked_decoding, check_latency, check_locked_run, check_found_frame,
          check_reset, check_files)


def main():
    failed = 0
    for check in CHECKS:
        try:
            note = check()
            print("pass  %s: %s" % (check.__name__, note))
        except AssertionError as error:
            failed += 1
            print("FAIL  %s: %s" % (check.__name__, error))
    print("selftest %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0
