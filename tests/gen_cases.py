#!/usr/bin/env python3
"""Write the testbench cases under tests/cases from the reference model."""

import argparse
import math
import sys
import time
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import fsync as core_model  # noqa: E402
from model import frames  # noqa: E402
from model import tables  # noqa: E402

CASES = ROOT / "tests" / "cases"
LATENCY = 2064
DEPTH = 2048

# A found header is pushed only if its candidate is given at most this many
# clocks after its last symbol is captured.
FOUND_GIVE = 640

# Locked without a prediction, a miss counts every this many stream symbols
# after the last header decoded.
MISS_PERIOD = 1 << 16

# Clock placement, as in tb/fsync_tb.sv
CORE_PERIOD = 1.0
CTRL_PERIOD = 2.5
CTRL_FIRST_EDGE = 1.3

# A register access lands in the core between these many core clocks after
# the control edge that takes its last word, and each further register of the
# same packet adds the per-register figure. The bounds are wider than the
# crossing needs, so the cases do not depend on its exact latency. The model
# applies writes at the typical figures.
LANDING_FIRST = 2
LANDING_LAST = 40
LANDING_PER_REGISTER = 24
LANDING_TYPICAL = 9
LANDING_STEP_TYPICAL = 19

# Settings stay this far from the clocks at which a header is captured and decoded.
HEADER_GUARD_BEFORE = 8
HEADER_GUARD_AFTER = 240

# The core updates STATUS, FREQ and the counters up to a few hundred clocks
# after the model does, so a read-only register is read only where the
# model's value holds from this many clocks before the landing window to this
# many after it.
STATUS_GUARD_BEFORE = 400
STATUS_GUARD_AFTER = 64

READ = 1
WRITE = 2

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

READ_ONLY = set(range(0x00, 0x07))
MASKS = {THRESHOLD: 0xFF, WINDOW: 0xF, LOCK: 0xF0F, SCRAMBLE_X0: 0x3FFFF, SCRAMBLE_X1: 0x3FFFF}
MASKS.update({LENGTH + index: 0x1FF for index in range(tables.LENGTH_ENTRIES)})
DEFAULTS = {THRESHOLD: 72, WINDOW: 8, LOCK: 0x302, SCRAMBLE_X0: 0x00001, SCRAMBLE_X1: 0x01008}
DEFAULTS.update({LENGTH + index: tables.LENGTH_RESET[index] for index in range(tables.LENGTH_ENTRIES)})


def core_clock_before(cycle):
    """Last core edge at or before control edge `cycle`."""
    return int(math.floor((CTRL_FIRST_EDGE + CTRL_PERIOD * cycle) / CORE_PERIOD - 0.5))


def ctrl_cycle_after(clock):
    """First control edge after core edge `clock`."""
    return int(math.ceil(((clock + 0.5) * CORE_PERIOD - CTRL_FIRST_EDGE) / CTRL_PERIOD + 1e-9))


def command_header(operation, count, address, tag, ignored=0):
    return (operation << 28) | ((count & 0xF) << 24) | ((ignored & 0xFF) << 16) | ((address & 0xFF) << 8) | (tag & 0xFF)


def reply_header(status, count, address, tag):
    return (status << 28) | ((count & 0xF) << 24) | ((address & 0xFF) << 8) | (tag & 0xFF)


def known(address):
    return address in READ_ONLY or address in MASKS


def parse_status(words):
    """Status of a packet given as (data, last) words, up to its cmd_last."""
    header = words[0][0]
    operation = header >> 28
    count = (header >> 24) & 0xF
    address = (header >> 8) & 0xFF
    if operation not in (READ, WRITE) or count == 0 or count > 4:
        return 3
    expected = 1 if operation == READ else 1 + count
    if len(words) != expected:
        return 1
    span = [address + k for k in range(count)]
    if any(not known(a) or a > 0xFF for a in span):
        return 2
    if operation == WRITE and any(a in READ_ONLY for a in span):
        return 2
    return 0


class Command:
    def __init__(self, words, cycle, slack, reply, note, effect):
        self.words = words
        self.cycle = cycle
        self.slack = slack
        self.reply = reply
        self.effect = reply if effect is None else effect
        self.note = note
        header = words[0][0]
        self.operation = header >> 28
        self.count = (header >> 24) & 0xF
        self.address = (header >> 8) & 0xFF
        self.tag = header & 0xFF
        self.status = parse_status(words) if self.effect else None
        self.checked_read = None


class Control:
    """Command packets, rsp_ready patterns and control resets of one case."""

    def __init__(self):
        self.items = []
        self.tag = 0

    def next_tag(self):
        self.tag = (self.tag + 1) & 0xFF
        return self.tag

    def reset(self, cycle, length):
        self.items.append(("X", cycle, 0))
        self.items.append(("X", cycle + length, 1))

    def ready(self, cycle, pattern):
        self.items.append(("Y", cycle, pattern))

    def packet(self, words, cycle=None, slack=0, reply=True, note="", effect=None):
        """Raw packet of (data, last) words. cycle None sends it back-to-back."""
        command = Command(words, cycle, slack, reply, note or "packet %d" % (len(self.items) + 1), effect)
        self.items.append(("C", command))
        return command

    def read(self, address, count=1, cycle=None, slack=0, ignored=0):
        header = command_header(READ, count, address, self.next_tag(), ignored)
        return self.packet([(header, 1)], cycle, slack)

    def write(self, address, values, cycle=None, ignored=0, reply=True):
        header = command_header(WRITE, len(values), address, self.next_tag(), ignored)
        words = [(header, 0)] + [(value, 0) for value in values]
        words[-1] = (words[-1][0], 1)
        return self.packet(words, cycle, reply=reply, effect=True)

    def write_read(self, address, values, cycle, read_cycle):
        """A write that may meet a core reset, then a read of its registers.

        Every outcome of the write becomes a set of both replies, so the status
        of the write must agree with the values read back.
        """
        write = self.write(address, values, cycle=cycle)
        read = self.read(address, count=len(values), cycle=read_cycle)
        write.checked_read = read
        return write, read


class Timeline:
    """Turns the control items into timed lines, register writes and expected replies."""

    def __init__(self, control, in_reset, stream_guard):
        self.control = control
        self.in_reset = in_reset
        self.guard = stream_guard

    def landing(self, taken_low, taken_high, count):
        low = core_clock_before(taken_low) + LANDING_FIRST
        high = core_clock_before(taken_high) + LANDING_LAST + LANDING_PER_REGISTER * max(count - 1, 0)
        return low, high

    def reset_state(self, taken_low, taken_high, landing_high):
        """'in', 'out' or 'both' for an access against the core reset.

        The parser answers with status 4 when the last core edge before the
        control edge that takes the command's last word lies between the second
        clock that sees rst_n low and the clock before the first captured one.
        in_reset starts one clock earlier, at the first clock that sees rst_n
        low. Any other access crosses, and may meet a reset that starts before
        it has surely landed.
        """
        first = core_clock_before(taken_low)
        last = core_clock_before(taken_high)
        if self.in_reset[max(first - 1, 0):last + 1].all():
            return "in"
        high = min(landing_high, len(self.in_reset) - 1)
        if not self.in_reset[first:high + 1].any():
            return "out"
        return "both"

    def schedule(self, result=None):
        """Place every item in time. With a model result, resolve the reads too."""
        lines = []
        writes = []
        replies = []
        shadow = dict(DEFAULTS)
        reset_marks = np.nonzero(np.diff(self.in_reset.astype(np.int8)) == 1)[0] + 1
        applied_resets = 0
        free_low = 0
        free_high = 0
        pattern_changes = sorted((item[1], item[2]) for item in self.control.items if item[0] == "Y")
        reset_cycles = sorted(item[1] for item in self.control.items if item[0] == "X" and item[2] == 0)
        ready_after = 0
        open_write = None
        for item in self.control.items:
            if item[0] in ("X", "Y"):
                kind, cycle, value = item
                lines.append((cycle, 0 if kind == "X" else 1, "%s %d %x" % (kind, cycle, value)))
                if kind == "X" and value:
                    # cmd_ready comes up a few edges after the release, so the
                    # first command may wait for it.
                    free_low = cycle
                    free_high = cycle
                    ready_after = cycle + 4
                continue

            command = item[1]
            if open_write is not None and command is not open_write["write"].checked_read:
                raise ValueError("%s comes between a write and its read" % command.note)
            if command.cycle is None:
                start_low, start_high = free_low, free_high
            else:
                if command.cycle < free_high:
                    raise ValueError("command at ctrl cycle %d (%s) before the parser is surely free at %d"
                                     % (command.cycle, command.note, free_high))
                start_low = command.cycle
                start_high = max(command.cycle + command.slack, ready_after)
            if command.slack and result is not None:
                start_low = start_high = self.resolve_read(command, start_low, start_high, result)

            words = len(command.words)
            taken_low = start_low + words - 1
            taken_high = start_high + words - 1
            for k, (data, last) in enumerate(command.words):
                offer = start_low if k == 0 and command.cycle is not None else 0
                lines.append((start_low + k, 2, "C %d %08x %d" % (offer, data, last)))

            landing_low, landing_high = self.landing(taken_low, taken_high, command.count)
            while applied_resets < len(reset_marks) and reset_marks[applied_resets] <= landing_low:
                shadow = dict(DEFAULTS)
                applied_resets += 1

            if not command.effect:
                free_low = taken_low + 1
                free_high = taken_high + 1
                continue

            status = command.status
            alternatives = []
            state = None
            if status == 0:
                state = self.reset_state(taken_low, taken_high, landing_high)
                if state == "in":
                    status = 4
                elif state == "both":
                    alternatives.append(4)

            if command.checked_read is not None and state == "both":
                open_write = {"write": command, "outcomes": self.write_outcomes(command, taken_low, landing_low,
                                                                               landing_high)}
                reply_high = self.ready_wait(ctrl_cycle_after(landing_high) + 4, 1, pattern_changes, reset_cycles)
                free_low = taken_low + 2
                free_high = reply_high + 2
                continue
            if open_write is not None:
                if state != "out" or command.count != open_write["write"].count:
                    raise ValueError("%s does not read its register back clear of the reset" % command.note)
                if landing_low < open_write["outcomes"][0][2]:
                    raise ValueError("%s lands before the reset that %s meets ends" % (command.note,
                                                                                      open_write["write"].note))
                write = open_write["write"]
                for index, (write_status, values, _) in enumerate(open_write["outcomes"]):
                    replies.append(("S" if index == 0 else "O", "2"))
                    replies.append(("R", self.reply_line(write_status, write, [])))
                    replies.append(("R", self.reply_line(0, command, [(value, 0xFFFFFFFF) for value in values])))
                for k in range(command.count):
                    shadow[command.address + k] = None
                open_write = None
                reply_high = self.ready_wait(ctrl_cycle_after(landing_high) + 4, 2, pattern_changes, reset_cycles)
                free_low = taken_low + 2
                free_high = reply_high + 2
                continue

            reply_words = []
            if status == 0 and command.operation == WRITE:
                for k in range(command.count):
                    address = command.address + k
                    value = command.words[1 + k][0] & MASKS[address]
                    if alternatives and value != shadow[address] and command.checked_read is None:
                        raise ValueError("write near a core reset changes %02x (%s)" % (address, command.note))
                    self.check_guard(landing_low, landing_high, command)
                    shadow[address] = value
                    clock = core_clock_before(taken_low) + LANDING_TYPICAL + k * LANDING_STEP_TYPICAL
                    writes.append((clock, address, value))
            if status == 0 and command.operation == READ:
                for k in range(command.count):
                    address = command.address + k
                    if address in MASKS:
                        if shadow[address] is None:
                            raise ValueError("%s reads %02x, whose value depends on a reply" % (command.note, address))
                        reply_words.append((shadow[address], 0xFFFFFFFF))
                    elif result is None:
                        reply_words.append((0, 0))
                    else:
                        reply_words.append((self.read_only(address, landing_low, landing_high, result, command),
                                            0xFFFFFFFF))
            if command.reply:
                replies.append(("R", self.reply_line(status, command, reply_words)))
                for other in alternatives:
                    replies.append(("A", self.reply_line(other, command, [])))

            # Worst case for the reply: the crossing, then every word under the rsp_ready pattern.
            reply_high = ctrl_cycle_after(landing_high) + 4
            reply_high = self.ready_wait(reply_high, 1 + len(reply_words), pattern_changes, reset_cycles)
            free_low = taken_low + 2
            free_high = reply_high + 2
        if open_write is not None:
            raise ValueError("%s is not read back" % open_write["write"].note)
        lines.sort(key=lambda line: (line[0], line[1]))
        self.done = free_high
        return [text for _, _, text in lines], writes, replies

    def write_outcomes(self, command, taken_low, landing_low, landing_high):
        """(status, values read back, first clock after the reset) of each outcome of a write that meets a reset.

        A write refused with status 4 leaves the reset values. A write carried
        out lands either before the reset's first clock, and the reset undoes
        it, or after the reset, and stays.
        """
        first = core_clock_before(taken_low)
        in_reset = self.in_reset
        start = first + int(np.argmax(in_reset[first:]))
        end = start + int(np.argmin(in_reset[start:]))
        addresses = range(command.address, command.address + command.count)
        values = [command.words[1 + k][0] & MASKS[address] for k, address in enumerate(addresses)]
        defaults = [DEFAULTS[address] for address in addresses]
        outcomes = [(0, values, end), (4, defaults, end)]
        if landing_low <= start:
            outcomes.append((0, defaults, end))
        if landing_high < end:
            raise ValueError("%s cannot land after the reset" % command.note)
        return outcomes

    def ready_wait(self, cycle, words, changes, resets):
        """Cycle by which `words` reply words are taken when offered from `cycle`, or a control reset drops them."""
        taken = 0
        limit = cycle + 100000
        while taken < words and cycle < limit:
            if cycle in resets:
                return cycle
            pattern = 0xFFFFFFFF
            for change_cycle, value in changes:
                if change_cycle <= cycle:
                    pattern = value
            if (pattern >> (cycle % 32)) & 1:
                taken += 1
            cycle += 1
        if taken < words:
            raise ValueError("reply never taken under the rsp_ready pattern")
        return cycle

    def check_guard(self, low, high, command):
        for start, end in self.guard:
            if low <= end and high >= start:
                raise ValueError("write %s lands within clocks %d..%d of a header (%d..%d)"
                                 % (command.note, low, high, start, end))

    def read_only(self, address, low, high, result, command):
        """Value over the out-of-reset part of the guarded landing window, which must not change."""
        if not self.quiet(address, low, high, result):
            raise ValueError("register %02x changes while read by %s (clocks %d..%d)" % (address, command.note, low, high))
        clocks = [clock for clock in range(low, min(high, result.count - 1) + 1) if not self.in_reset[clock]]
        if not clocks:
            raise ValueError("read %s lands in reset only" % command.note)
        return result.registers.value(address, clocks[0])

    def quiet(self, address, low, high, result):
        if address in MASKS or address == ID:
            return True
        low = max(low - STATUS_GUARD_BEFORE, 0)
        high = min(high + STATUS_GUARD_AFTER, result.count - 1)
        clocks = [clock for clock in range(low, high + 1) if not self.in_reset[clock]]
        values = {result.registers.value(address, clock) for clock in clocks}
        return len(values) <= 1

    def resolve_read(self, command, first, last, result):
        for cycle in range(first, last + 1):
            low, high = self.landing(cycle, cycle, command.count)
            high = min(high, result.count - 1)
            if all(self.quiet(command.address + k, low, high, result) for k in range(command.count)):
                if self.reset_state(cycle, cycle, high) != "both":
                    return cycle
        raise ValueError("no quiet time for %s between ctrl cycles %d and %d" % (command.note, first, last))

    @staticmethod
    def reply_line(status, command, words):
        count = len(words)
        header = reply_header(status, command.count, command.address, command.tag)
        data = [word for word, _ in words] + [0] * (4 - count)
        mask = 0xFFFFFFFF if count else 0
        for _, word_mask in words:
            mask &= word_mask
        return "%d %08x %08x %08x %08x %08x %08x" % (count, header, data[0], data[1], data[2], data[3], mask)


class Case:
    """Core stimulus and control script of one bench run."""

    def __init__(self, name, description):
        self.name = name
        self.description = description
        self.control = Control()
        self.stimulus = None
        self.stream = None
        self.symbol_clock = None
        self.checks = []
        self.notes = []

    def place(self, stream, rate=2.0, frequency=0.0, phase=0.0, esn0_db=None, seed=1, reset_clocks=8,
              idle_clocks=4, tail_clocks=LATENCY + 16, cut=None, limit=None, even=False, amplitude=1024.0,
              gaps=()):
        """Put a frame stream through the channel onto the ports.

        cut = (first, count) removes symbols as a signal dropout would, and
        limit ends the stream early. rate is a number of symbols per clock, or
        a list of (first symbol, rate) that changes it along the stream. even
        spaces the valid clocks evenly. gaps is a list of (symbol, clocks) that
        holds in_valid low for that many clocks before the pair of an even symbol.
        """
        symbols = stream.symbols
        starts = list(stream.starts)
        if cut is not None:
            first, count = cut
            symbols = np.delete(symbols, np.arange(first, first + count))
            starts = [start if start < first else start - count for start in starts]
        if limit is not None:
            symbols = symbols[:limit]
            starts = [start for start in starts if start + 90 <= limit]
        if len(symbols) % 2:
            symbols = symbols[:-1]
        stream.symbols = symbols
        stream.starts = starts
        self.stream = stream
        i_value, q_value = frames.channel(symbols, amplitude=amplitude, frequency=frequency, phase=phase,
                                          esn0_db=esn0_db, seed=seed + 10)

        pairs = len(symbols) // 2
        segments = rate if isinstance(rate, list) else [(0, rate)]
        bounds = [first // 2 for first, _ in segments[1:]] + [pairs]
        pieces = []
        for index, ((first, segment_rate), end) in enumerate(zip(segments, bounds)):
            piece = frames.valid_pattern(end - first // 2, segment_rate, seed + 20 + index, even)
            pieces.append(piece)
        pattern = np.concatenate(pieces)
        for symbol, clocks in sorted(gaps, reverse=True):
            if symbol % 2:
                raise ValueError("a gap must come before a lane-0 symbol")
            position = np.nonzero(pattern)[0][symbol // 2]
            pattern = np.insert(pattern, position, np.zeros(clocks, pattern.dtype))
        first_clock = reset_clocks + 2 + idle_clocks
        count = first_clock + len(pattern) + tail_clocks
        stimulus = frames.Stimulus(count)
        stimulus.rst_n[:reset_clocks] = 0
        valid = np.nonzero(pattern)[0] + first_clock
        stimulus.in_valid[valid] = 1

        # Invalid clocks carry random samples, which the design must ignore.
        generator = np.random.default_rng(seed + 30)
        for port, values, offset in (("in_i0", i_value, 0), ("in_q0", q_value, 0),
                                     ("in_i1", i_value, 1), ("in_q1", q_value, 1)):
            samples = generator.integers(0, 4096, count)
            samples[valid] = values[offset::2] & 0xFFF
            setattr(stimulus, port, samples)
        self.stimulus = stimulus
        self.symbol_clock = np.repeat(valid, 2)

    def clock_of(self, symbol):
        return int(self.symbol_clock[symbol])

    def header_guard(self):
        guard = []
        for start in self.stream.starts:
            guard.append((self.clock_of(start) - HEADER_GUARD_BEFORE, self.clock_of(start + 89) + HEADER_GUARD_AFTER))
        return guard

    def frame_output(self, index):
        """Output clock, frame bit of its lane, MODCOD and TYPE with which sent frame `index` leaves."""
        start = self.stream.starts[index]
        lane = start % 2
        clock = self.clock_of(start) + LATENCY
        after = self.clock_of(start + 1) + LATENCY if lane else clock
        result = self.result
        if after >= result.count:
            return None
        return clock, (result.out_frame[clock] >> lane) & 1, result.out_modcod[after], result.out_type[after]

    def frame_report(self):
        """Each sent frame against the flag, MODCOD and TYPE that the model puts out for it."""
        lines = []
        for index, (start, frame) in enumerate(zip(self.stream.starts, self.stream.frames)):
            output = self.frame_output(index)
            if output is None:
                continue
            lines.append("symbol %6d lane %d MODCOD %2d TYPE %d -> clock %6d flag %d MODCOD %2d TYPE %d"
                         % ((start, start % 2, frame.modcod, frame.type_bits) + output))
        return lines

    def expect_frames(self, indices):
        """Fail unless each frame leaves marked, with its MODCOD and TYPE and its pilot flags exactly."""
        result = self.result
        for index in indices:
            frame = self.stream.frames[index]
            output = self.frame_output(index)
            if output is None or output[1:] != (1, frame.modcod, frame.type_bits):
                raise ValueError("%s: frame %d (MODCOD %d TYPE %d) leaves as %s"
                                 % (self.name, index, frame.modcod, frame.type_bits, output))
            start = self.stream.starts[index]
            symbols = np.arange(start, min(start + frame.length, len(self.symbol_clock)))
            clocks = self.symbol_clock[symbols] + LATENCY
            inside = clocks < result.count
            flagged = (result.out_pilot[clocks[inside]] >> (symbols[inside] % 2)) & 1
            expected = np.isin(symbols[inside] - start, frame.pilot_positions())
            if not np.array_equal(flagged.astype(bool), expected):
                raise ValueError("%s: pilot flags of frame %d differ from its pilot positions" % (self.name, index))

    def correlation(self):
        """The model's correlator over the symbols of a case without core resets."""
        stimulus = self.stimulus
        valid = np.nonzero(stimulus.in_valid)[0]
        a = np.empty(2 * len(valid), np.int64)
        b = np.empty(2 * len(valid), np.int64)
        for lane, (i_port, q_port) in enumerate(((stimulus.in_i0, stimulus.in_q0), (stimulus.in_i1, stimulus.in_q1))):
            a[lane::2] = core_model.signed12(i_port[valid]) >> 4
            b[lane::2] = core_model.signed12(q_port[valid]) >> 4
        return core_model.Correlation(a, b, 1)

    def events(self, kind):
        return {event["start"]: event for event in self.result.events if event["kind"] == kind}

    def core_reset(self, first_clock, length):
        """rst_n low for `length` clocks. Returns the first clock captured after it."""
        self.stimulus.rst_n[first_clock:first_clock + length] = 0
        return first_clock + length + core_model.RELEASE_CLOCKS

    def build(self):
        stimulus = self.stimulus
        in_reset = ~core_model.active_clocks(stimulus.rst_n)
        timeline = Timeline(self.control, in_reset, self.header_guard())
        _, writes, _ = timeline.schedule()
        result = core_model.run(*stimulus.ports(), writes=writes)
        lines, writes_again, replies = timeline.schedule(result)
        if writes_again != writes:
            raise ValueError("register writes moved between the two passes")
        if core_clock_before(timeline.done) >= len(stimulus.rst_n):
            raise ValueError("the last reply may come after the run ends (ctrl cycle %d)" % timeline.done)
        self.result = result
        self.lines = lines
        self.writes = writes
        self.replies = replies
        for check in self.checks:
            note = check(self)
            if note:
                self.notes.append(note)
        return self

    def write(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        title = "# generated by python3 tests/gen_cases.py %s; %s\n" % (self.name, self.description)
        stimulus = self.stimulus
        rows = np.stack([stimulus.rst_n, stimulus.in_valid, stimulus.in_i0 & 0xFFF, stimulus.in_q0 & 0xFFF,
                         stimulus.in_i1 & 0xFFF, stimulus.in_q1 & 0xFFF], axis=1)
        write_runs(folder / "stim.txt", title, rows, "%x %x %03x %03x %03x %03x %d\n")
        result = self.result
        rows = np.stack([getattr(result, port) for port in core_model.Result.PORTS], axis=1)
        write_runs(folder / "expect.txt", title, rows, "%x %03x %03x %03x %03x %x %x %02x %x %d\n")
        with open(folder / "ctrl.txt", "w") as handle:
            handle.write(title)
            for line in self.lines:
                handle.write(line + "\n")
            for kind, line in self.replies:
                handle.write("%s %s\n" % (kind, line))
            for clock, address, value in self.writes:
                handle.write("W %d %02x %08x\n" % (clock, address, value))


def write_runs(path, title, rows, template):
    """One line per run of equal rows, with its length last."""
    change = np.any(rows[1:] != rows[:-1], axis=1)
    starts = np.concatenate([[0], np.nonzero(change)[0] + 1])
    lengths = np.diff(np.concatenate([starts, [len(rows)]]))
    with open(path, "w") as handle:
        handle.write(title)
        for start, length in zip(starts.tolist(), lengths.tolist()):
            handle.write(template % (tuple(int(v) for v in rows[start]) + (length,)))


# Frame sets

def short(modcod, pilots=True):
    return frames.Frame(modcod, 2 | int(pilots))


def mixed_frames():
    return [short(26), short(20), frames.Frame(0, 2), short(13), short(24, False), short(18), short(28), short(4)]


def control_start(control):
    """Both streams come out of their first reset together with the core.

    The first command is offered from the control cycle in which the reset ends.
    """
    control.reset(0, 3)
    control.read(ID, cycle=3)


def quiet_cycle(case, frame, offset=700):
    """A control cycle between headers: `offset` core clocks after header `frame` is captured."""
    return ctrl_cycle_after(case.clock_of(case.stream.starts[frame] + 89) + offset)


def status_reads(case, frame, offset=300, slack=300):
    """STATUS, FREQ and the four counters at quiet times after header `frame`."""
    control = case.control
    cycle = quiet_cycle(case, frame, offset)
    control.read(STATUS, cycle=cycle, slack=slack)
    control.read(FREQ, cycle=cycle + slack + 60, slack=slack)
    control.read(HEADERS, count=4, cycle=cycle + 2 * slack + 120, slack=slack)


# Scenarios

def case_workload():
    case = Case("workload", "sustained 2 symbols per clock, mixed MODCODs, acquisition and lock")
    stream = frames.Stream(mixed_frames(), lead=1200, seed=11)

    # The offset, level and phase were picked with the model so that one
    # header's frequency angle sits on a rounding edge, where a one-bit slip in
    # the CORDIC changes output symbols. Check it again before changing any of
    # the three.
    case.place(stream, rate=2.0, frequency=0.001, phase=0.25, esn0_db=25.0, seed=11, amplitude=1250.0)
    control = case.control
    control_start(control)
    control.read(STATUS, cycle=quiet_cycle(case, 3, 300), slack=200)
    control.read(HEADERS, count=4, cycle=quiet_cycle(case, 5, 300), slack=200)
    status_reads(case, len(case.stream.starts) - 1)
    return case


def case_core_reset():
    case = Case("core_reset", "core reset in mid-traffic with a header decode pending, then reacquisition")
    stream = frames.Stream([short(13), short(26), short(20), short(18), short(28), short(4), short(24, False)],
                           lead=1200, seed=21)
    case.place(stream, rate=2.0, frequency=-0.001, phase=0.6, esn0_db=28.0, seed=21, reset_clocks=150)
    control = case.control

    # Accesses while the first core reset still holds
    control.reset(0, 3)
    control.read(ID, cycle=3)
    control.write(THRESHOLD, [77], cycle=40)
    control.read(THRESHOLD, cycle=ctrl_cycle_after(200))

    # Non-default setting that the reset must clear
    control.write(THRESHOLD, [84], cycle=quiet_cycle(case, 1))

    # Reset 3 clocks after the last header symbol of a locked frame
    reset_clock = case.clock_of(stream.starts[3] + 89) + 3
    first_active = case.core_reset(reset_clock, 10)
    control.read(THRESHOLD, cycle=ctrl_cycle_after(first_active - 2 - LANDING_FIRST))
    control.read(THRESHOLD, cycle=ctrl_cycle_after(first_active + 100))
    status_reads(case, len(case.stream.starts) - 1)
    case.checks.append(lambda case: flags_in_flight(case, reset_clock, first_active))
    return case


def flags_in_flight(case, reset_clock, first_active):
    """The reset must meet unread frame and pilot flags, and none of them may leave."""
    result = case.result
    unread = {kind: [clock for clock in clocks if reset_clock - (DEPTH - 1) <= clock < reset_clock]
              for kind, clocks in result.flag_writes.items()}
    if not unread["frame"] or not unread["pilot"]:
        raise ValueError("core_reset: no frame or pilot flag in the buffer at the reset")
    if not case.stimulus.in_valid[reset_clock - 4:reset_clock].all():
        raise ValueError("core_reset: the reset does not meet full-rate traffic")
    first_pair(case, "core_reset", reset_clock, first_active)
    return "reset meets %d frame flags and %d pilot flags not yet read" % (len(unread["frame"]), len(unread["pilot"]))


def first_pair(case, name, reset_clock, first_active):
    """Symbols on the last clock before the first captured one and on it. Only the second may leave."""
    result = case.result
    if not case.stimulus.in_valid[first_active - 1:first_active + 1].all():
        raise ValueError("%s: no symbols on clocks %d and %d around the end of the reset"
                         % (name, first_active - 1, first_active))
    quiet = slice(reset_clock, first_active + LATENCY)
    for port in core_model.Result.PORTS:
        if getattr(result, port)[quiet].any():
            raise ValueError("%s: %s not 0 after the reset" % (name, port))
    if result.out_valid[first_active + LATENCY] != 1:
        raise ValueError("%s: the first pair captured after the reset does not leave" % name)


def case_decode_reset():
    case = Case("decode_reset", "core resets while a candidate and a predicted header are being decoded")
    stream = frames.Stream([short(22), short(7), short(27), short(15), short(3), short(21), short(12)], lead=1200,
                           seed=25)
    case.place(stream, rate=1.5, frequency=0.006, phase=0.15, esn0_db=28.0, seed=25)
    control = case.control
    control_start(control)

    # Searching: the first header has just become a candidate
    first_reset = case.clock_of(stream.starts[0] + 89) + 28
    case.core_reset(first_reset, 4)

    # Locked: one clock after the last symbol of a predicted header, held long
    # enough for accesses to meet it
    second_reset = case.clock_of(stream.starts[4] + 89) + 1
    second_active = case.core_reset(second_reset, 300)
    control.read(HEADERS, count=2, cycle=ctrl_cycle_after(second_reset - 300), slack=100)
    control.write(WINDOW, [5], cycle=ctrl_cycle_after(second_reset + 40))
    control.read(WINDOW, cycle=ctrl_cycle_after(second_active))
    status_reads(case, len(case.stream.starts) - 1)
    return case


# After the reset of case sparse_reset every 45th pair carries a QPSK point in
# both lanes and all other symbols are zero. Each hypothesis then sees exactly
# one pair product, so all metrics are equal and the peak tracker keeps the
# phase of its window cycle from the first hypotheses after the reset until
# the spacing rule lets a candidate through.
SPARSE_PERIOD = 45
SPARSE_PAIRS = 700
SPARSE_SAMPLE = 724
FULL_SCALE = 0x7F0

# One pair product in a hypothesis gives 1024 M / E = 1024 / 17, about 60, so
# the case lowers THRESHOLD while in_valid is held low for SPARSE_IDLE clocks
# after the reset, before the first pair arrives.
SPARSE_THRESHOLD = 56
SPARSE_IDLE = 120

# Pair i of P sits at chain stage i, so stage 13 of the lane-0 chain holds
# pair 13 of hypothesis -54 when the first pair after a reset arrives.
STALE_HYPOTHESIS = -54
STALE_PAIR = 13


def case_sparse_reset():
    case = Case("sparse_reset", "core reset in mid-traffic with full-scale samples on the ports, then a sparse "
                                "stream on which every hypothesis has the same metric")
    stream = frames.Stream([short(13), short(26), short(20), short(18)], lead=1200, seed=29)
    reset_symbol = stream.starts[2] + 600
    reset_length = 10
    first_symbol = reset_symbol + 2 * (reset_length + core_model.RELEASE_CLOCKS)
    limit = first_symbol + 2 * SPARSE_PAIRS
    case.place(stream, rate=2.0, frequency=0.001, phase=0.35, esn0_db=28.0, seed=29, limit=limit,
               gaps=[(first_symbol, SPARSE_IDLE)])
    control = case.control
    control_start(control)

    # The products formed while the core is in reset come from full-scale
    # samples, so a chain stage that kept its reset-time sum would be far off.
    reset_clock = case.clock_of(reset_symbol)
    first_active = case.core_reset(reset_clock, reset_length)
    stimulus = case.stimulus
    ports = (stimulus.in_i0, stimulus.in_q0, stimulus.in_i1, stimulus.in_q1)
    for samples in ports:
        samples[reset_clock:first_active] = FULL_SCALE

    sparse = np.arange(first_active + SPARSE_IDLE, first_active + SPARSE_IDLE + SPARSE_PAIRS)
    if (stimulus.in_valid[first_active:sparse[0]].any() or not stimulus.in_valid[sparse].all()
            or stimulus.in_valid[sparse[-1] + 1:].any()):
        raise ValueError("sparse_reset: the sparse stream is not %d pairs at full rate" % SPARSE_PAIRS)
    marked = (sparse - sparse[0]) % SPARSE_PERIOD == 0
    for samples in ports:
        samples[sparse] = np.where(marked, SPARSE_SAMPLE, 0)
    control.write(THRESHOLD, [SPARSE_THRESHOLD], cycle=ctrl_cycle_after(first_active))
    control.read(STATUS, cycle=ctrl_cycle_after(sparse[-1] + 100), slack=300)

    def check(case):
        found = [event for event in case.result.events if event["kind"] == "found" and event["clock"] > first_active]
        if not found or not found[0]["pushed"]:
            raise ValueError("sparse_reset: no found header handed on after the reset")
        start = found[0]["start"]
        clock = int(sparse[start // 2]) + LATENCY
        if not (case.result.out_frame[clock] >> (start % 2)) & 1:
            raise ValueError("sparse_reset: the found frame at %d leaves without its flag" % start)
        changed = stale_stage_outputs(case, 1)
        if not len(changed):
            raise ValueError("sparse_reset: no output depends on the chain stage cleared at the reset")
        return ("first candidate after the reset at %d (MODCOD %d), flagged at clock %d; with the reset-time sum "
                "left in stage %d, %d output clocks change from clock %d"
                % (start, found[0]["modcod"], clock, STALE_PAIR, len(changed), changed[0]))
    case.checks.append(check)
    return case


def stale_stage_outputs(case, segment):
    """Output clocks that change when stage 13 of the lane-0 pair chain keeps its reset-time sum.

    The model is run again with P of hypothesis -54 after core reset `segment`
    holding the lane-1 product of the full-scale samples, which is what the
    stage adds on each clock of the reset when its own reset is missing.
    """
    original = core_model.Correlation
    value = int(core_model.signed12(np.array([FULL_SCALE]))[0]) >> 4
    product = (2 * value * value) >> 7
    built = []

    class StaleCorrelation(original):
        def __init__(self, a, b, spans):
            super().__init__(a, b, spans)
            built.append(self)
            if len(built) == segment + 1:
                index = STALE_HYPOTHESIS + 89
                real = np.array([self.p_real[index]])
                before = np.array([self.p_imag[index]])
                after = before - core_model.PAIR_SIGN[STALE_PAIR] * product
                self.p_imag[index] = after[0]
                self.metric[index] += int(core_model.magnitude(real, after)[0] - core_model.magnitude(real, before)[0])

    core_model.Correlation = StaleCorrelation
    try:
        other = core_model.run(*case.stimulus.ports(), writes=case.writes)
    finally:
        core_model.Correlation = original
    changed = np.zeros(case.result.count, bool)
    for port in core_model.Result.PORTS:
        changed |= getattr(other, port) != getattr(case.result, port)
    return np.nonzero(changed)[0]


def aligned_reset(case, clock, length, edge):
    """Core reset from `clock` or a little later, with a control edge next to its end.

    edge "before" puts a control edge in the last clock before the first captured
    one, and "after" in the first captured clock. Returns the first clock of the
    reset, the first captured clock and the control cycle of that edge.
    """
    for start in range(clock, clock + 4):
        first_active = start + length + core_model.RELEASE_CLOCKS
        target = first_active - 1 if edge == "before" else first_active
        cycle = ctrl_cycle_after(target)
        if core_clock_before(cycle) == target:
            case.core_reset(start, length)
            return start, first_active, cycle
    raise ValueError("no control edge next to the end of a reset from clock %d" % clock)


def reply_status(case, command):
    """Status of the one reply line that the case allows for `command`, None if it allows several."""
    for index, (kind, line) in enumerate(case.replies):
        if kind != "R":
            continue
        header = int(line.split()[1], 16)
        if header & 0xFF == command.tag:
            if index + 1 < len(case.replies) and case.replies[index + 1][0] == "A":
                return None
            return header >> 28
    raise ValueError("no reply line for %s" % command.note)


def case_reset_edges():
    case = Case("reset_edges", "short core resets at full rate, accesses on the control edges either side of their ends")
    stream = frames.Stream([short(13), short(26), short(20), short(18), short(28), short(4), short(24), short(16)],
                           lead=1200, seed=27)
    case.place(stream, rate=2.0, frequency=0.002, phase=0.45, esn0_db=28.0, seed=27)
    control = case.control
    control_start(control)
    control.write(THRESHOLD, [70, 6], cycle=quiet_cycle(case, 0))

    # One clock of rst_n low. The read is taken at the last control edge
    # before the first captured clock, while the core is still in reset.
    reset_a, active_a, cycle = aligned_reset(case, case.clock_of(stream.starts[1] + 2000), 1, "before")
    last_in_reset = control.read(THRESHOLD, cycle=cycle)
    last_in_reset.note = "read at the end of reset A"
    control.read(THRESHOLD, count=2, cycle=cycle + 100)

    # Two clocks low. The write's data word is taken at the first control
    # edge after the first captured clock, so it must be carried out.
    control.write(THRESHOLD, [66], cycle=quiet_cycle(case, 3))
    reset_b, active_b, cycle = aligned_reset(case, case.clock_of(stream.starts[4] + 2000), 2, "after")
    first_out = control.write(WINDOW, [5], cycle=cycle - 1)
    first_out.note = "write at the end of reset B"
    control.read(THRESHOLD, count=2, cycle=cycle + 100)

    # One clock low, timed so that a read's register request reaches the core
    # in the last clocks of the reset. Either status is allowed, and exactly
    # one reply must come. The parser raises the request two control edges
    # after the one that takes the command, and the core sees it two clocks
    # later.
    cycle = quiet_cycle(case, 6)
    request_seen = core_clock_before(cycle + 2) + 2
    reset_c = request_seen - 2
    active_c = case.core_reset(reset_c, 1)
    control.read(WINDOW, cycle=cycle)
    control.read(THRESHOLD, count=2, cycle=cycle + 100)
    status_reads(case, len(case.stream.starts) - 1)

    def check(case):
        for name, start, first_active in (("reset A", reset_a, active_a), ("reset B", reset_b, active_b),
                                          ("reset C", reset_c, active_c)):
            first_pair(case, "reset_edges " + name, start, first_active)
        for command, clock in ((last_in_reset, active_a - 1), (first_out, active_b)):
            if core_clock_before(command.cycle + len(command.words) - 1) != clock:
                raise ValueError("reset_edges: %s is not taken right after clock %d" % (command.note, clock))
        if reply_status(case, last_in_reset) != 4 or reply_status(case, first_out) != 0:
            raise ValueError("reset_edges: the accesses at the ends of resets A and B are not settled")
        return ("a read at the edge before clock %d (status 4), a write at the edge after clock %d (status 0), "
                "a request reaching the core at clock %d of a reset ending at %d"
                % (active_a, active_b, request_seen, active_c))
    case.checks.append(check)
    return case


# Values that case reset_write writes near each core reset, into SCRAMBLE_X1
# and into THRESHOLD to SCRAMBLE_X0
RESET_WRITE_VALUE = 0x2EFCC
RESET_WRITE_BLOCK = [0x55, 0x3, 0xA05, 0x2AAAA]


def case_reset_write():
    case = Case("reset_write", "writes and reads whose last word meets a core reset of one or two clocks")
    stream = frames.Stream([], lead=2 * 28000, seed=37)
    stream.symbols[:] = 0
    case.place(stream, rate=2.0, esn0_db=None, seed=37)
    control = case.control
    control_start(control)

    # Each trial takes the write's data word at control cycle `cycle`, which
    # lies 0.8 or 0.3 ns after core clock `taken` by its parity, and holds
    # rst_n low from clock taken + shift. The read of SCRAMBLE_X1 after it must
    # show what the write's status says.
    trials = []
    blocks = []
    cycle = 100
    for length in (1, 2):
        for shift in range(-length - 2, 3):
            for parity in (0, 1):
                cycle += (cycle + parity) % 2
                taken = core_clock_before(cycle)
                case.core_reset(taken + shift, length)
                write, _ = control.write_read(SCRAMBLE_X1, [RESET_WRITE_VALUE], cycle - 1, cycle + 60)
                write.note = "write with a reset of %d at %+d" % (length, shift)
                trials.append((write, taken, length, shift))
                cycle += 120

    # Writes of four registers whose accesses a reset may split. Status 0 means
    # that all four were written, and status 4 that none of them remains.
    for length in (1, 2):
        for shift in (0, 10, 25, 45):
            for parity in (0, 1):
                cycle += (cycle + parity) % 2
                taken = core_clock_before(cycle)
                case.core_reset(taken + shift, length)
                write, _ = control.write_read(THRESHOLD, RESET_WRITE_BLOCK, cycle - 4, cycle + 80)
                write.note = "four-register write with a reset of %d at %+d" % (length, shift)
                blocks.append(write)
                cycle += 160

    # Reads of a register at its reset value, taken around the reset's first clock
    for length in (1, 2):
        for shift in (-1, 0, 1):
            for parity in (0, 1):
                cycle += (cycle + parity) % 2
                taken = core_clock_before(cycle)
                case.core_reset(taken + shift, length)
                control.read(THRESHOLD, cycle=cycle)
                cycle += 120
    control.read(SCRAMBLE_X0, count=2, cycle=cycle)

    def check(case):
        if case.result.events or case.result.out_frame.any():
            raise ValueError("reset_write: the core is not idle")
        outcomes = {}
        for write, taken, length, shift in trials:
            statuses = set()
            for kind, line in case.replies:
                words = line.split()
                if kind == "R" and int(words[1], 16) & 0xFF == write.tag:
                    statuses.add(int(words[1], 16) >> 28)
                if kind == "R" and int(words[1], 16) & 0xFF == write.tag + 1:
                    statuses.add(int(words[2], 16))
            outcomes[(length, shift)] = outcomes.get((length, shift), set()) | {tuple(sorted(statuses))}

        # A data word taken between clock f and f + 1 may be refused or carried
        # out, and one taken after f + 1 is refused.
        meeting = {(0, 4, DEFAULTS[SCRAMBLE_X1], RESET_WRITE_VALUE)}
        refused = {(4, DEFAULTS[SCRAMBLE_X1])}
        for length in (1, 2):
            if outcomes[(length, 0)] != meeting or outcomes[(length, -1)] != refused:
                raise ValueError("reset_write: resets of %d clock(s) allow %s and %s at the write"
                                 % (length, outcomes[(length, 0)], outcomes[(length, -1)]))
        sets = sum(1 for kind, _ in case.replies if kind == "S")
        return "%d writes near core resets, %d of them with a set of replies for each outcome" % (
            len(trials) + len(blocks), sets)
    case.checks.append(check)
    return case


def case_ctrl_reset():
    case = Case("ctrl_reset", "control resets in mid-traffic with a non-default scrambling code and threshold")
    code = 5
    stream = frames.Stream([short(20), short(26), short(13), short(28), short(18), short(24), short(16)],
                           code=code, lead=1200, seed=31)
    case.place(stream, rate=2.0, frequency=0.005, phase=0.3, esn0_db=28.0, seed=31)
    control = case.control
    control_start(control)
    x0, x1 = tables.scramble_states(code)
    control.write(SCRAMBLE_X0, [x0, x1], cycle=40)
    control.write(THRESHOLD, [80])
    spare = LENGTH + 62

    # Reset while idle, so cmd_ready is high when it falls. Each reset is
    # followed by a command offered from the cycle in which it ends, which the
    # parser must take as a new packet and answer.
    cycle = quiet_cycle(case, 2)
    control.reset(cycle, 4)
    control.read(THRESHOLD, cycle=cycle + 4)
    control.read(SCRAMBLE_X0, count=2)

    # Reset between the header and the data word of a write, which writes nothing
    cycle = quiet_cycle(case, 3)
    header = command_header(WRITE, 1, spare, control.next_tag())
    control.packet([(header, 0)], cycle=cycle, reply=False, note="cut write header")
    control.reset(cycle + 3, 3)
    control.read(spare, cycle=cycle + 6)

    # Reset while a write's reply is held off; the write has crossed and takes effect
    cycle = quiet_cycle(case, 4)
    control.ready(cycle, 0)
    control.write(spare, [0x55], cycle=cycle + 2, reply=False)
    control.reset(cycle + 60, 4)
    control.ready(cycle + 64, 0xFFFFFFFF)
    control.read(THRESHOLD, cycle=cycle + 64)
    control.read(spare)

    control.write(THRESHOLD, [84], cycle=quiet_cycle(case, 5))
    control.read(STATUS, cycle=quiet_cycle(case, 5, 1000), slack=200)
    status_reads(case, len(case.stream.starts) - 1)
    return case


def case_packets():
    case = Case("packets", "malformed, back-to-back and cut command packets under a stalled reply stream")
    stream = frames.Stream([], lead=5000, seed=41)
    case.place(stream, rate=1.0, esn0_db=10.0, seed=41)
    control = case.control
    control_start(control)
    tag = control.next_tag

    control.read(ID, ignored=0xA5, cycle=40)
    control.write(THRESHOLD, [0xFFFFFF83, 0xFFFFFFF5, 0xFFFF0504])
    control.read(THRESHOLD, count=3)
    control.read(ID, count=4)
    control.read(LENGTH, count=4)
    control.read(LENGTH + 62, count=4)

    # Operation and count errors
    control.packet([(command_header(3, 1, THRESHOLD, tag()), 0), (0x12, 1)])
    control.packet([(command_header(0, 1, THRESHOLD, tag()), 1)])
    control.packet([(command_header(READ, 0, THRESHOLD, tag()), 1)])
    control.packet([(command_header(READ, 5, THRESHOLD, tag()), 1)])
    control.packet([(command_header(WRITE, 0, THRESHOLD, tag()), 0), (0x20, 1)])
    control.packet([(command_header(15, 2, 0x30, tag()), 0), (1, 0), (2, 0), (3, 1)])

    # Length errors, including the announced last word without cmd_last
    control.packet([(command_header(READ, 1, THRESHOLD, tag()), 0), (0x99, 1)])
    control.packet([(command_header(WRITE, 2, THRESHOLD, tag()), 0), (0x11, 1)])
    control.packet([(command_header(WRITE, 1, THRESHOLD, tag()), 0), (0x12, 0), (0x13, 0), (0x14, 1)])
    control.packet([(command_header(WRITE, 1, ID, tag()), 0), (0x15, 0), (0x16, 1)])
    control.read(THRESHOLD)

    # Address errors
    control.read(0x07)
    control.read(SCRAMBLE_X1, count=2)
    control.read(LENGTH + 126, count=4)
    control.read(0x20)
    control.write(ID, [0x1234])
    control.write(EST_ERRORS, [1, 2, 3])
    control.write(STATUS, [9])
    control.read(THRESHOLD, count=3)

    # Replies held off, then taken on a sparse pattern
    cycle = 1200
    control.ready(cycle, 0)
    control.read(LENGTH + 0x20, count=4, cycle=cycle)
    control.write(LENGTH + 60, [0x101, 0x1F0, 0x0AA, 0x155])
    control.read(LENGTH + 60, count=4)
    control.ready(cycle + 200, 0x5A5A5A5A)
    control.write(WINDOW, [3])
    control.write(WINDOW, [0xC])
    control.read(WINDOW)
    control.ready(cycle + 400, 0x80000001)
    control.read(LENGTH + 60, count=4)
    control.read(SCRAMBLE_X0, count=2)
    control.ready(cycle + 700, 0xFFFFFFFF)

    # Back-to-back, one register after another
    for address in (ID, THRESHOLD, WINDOW, LOCK, SCRAMBLE_X0, SCRAMBLE_X1, LENGTH + 63, LENGTH + 127):
        control.read(address)
    control.write(LENGTH + 126, [0xFFFFFE5A, 0x1C3])
    control.read(LENGTH + 125, count=3)
    control.write(SCRAMBLE_X0, [0x2AAAA, 0x15555])
    control.read(SCRAMBLE_X0, count=2)
    control.write(THRESHOLD, [DEFAULTS[THRESHOLD], DEFAULTS[WINDOW], DEFAULTS[LOCK]])
    control.read(THRESHOLD, count=3)

    # LENGTH entries 8 to 12 share their low address bits with the timing
    # settings, which must read back unchanged after them
    control.write(LENGTH + 8, [0x3C5A7, 0x2B4E3, 0x1D9F6, 0x35E4B])
    control.write(LENGTH + 12, [0x2A7D3])
    control.read(THRESHOLD, count=3)
    control.read(SCRAMBLE_X0, count=2)
    control.read(LENGTH + 8, count=4)
    control.read(LENGTH + 12)
    control.read(STATUS, count=4)
    return case


def rate_case(name, rate, frequency, seed, lock=None, window=None):
    case = Case(name, "symbol rate %.2f per clock with in_valid gaps" % rate)
    stream = frames.Stream([short(20), short(13), short(26), short(18)], lead=1200, seed=seed)
    case.place(stream, rate=rate, frequency=frequency, phase=0.2, esn0_db=28.0, seed=seed)
    control = case.control
    control_start(control)
    if lock is not None:
        control.write(LOCK, [lock], cycle=40)
    if window is not None:
        control.write(WINDOW, [window], cycle=40)
    status_reads(case, len(case.stream.starts) - 1)
    return case


def case_rate_high():
    case = Case("rate_high", "symbol rate 0.95 per clock, frames in lane 1, then headers close to the threshold")
    stream = frames.Stream([short(20), short(13), short(26), short(18), short(28), short(21)], lead=1201, seed=57)
    case.place(stream, rate=0.95, frequency=0.005, phase=0.2, esn0_db=28.0, seed=57)
    control = case.control
    control_start(control)
    control.write(WINDOW, [15], cycle=40)

    # As in offset_high, but for lane 1: from header 3 on THRESHOLD is within
    # 2% of the headers' 1024 M / E (107.0, 110.0, 109.0 in the model).
    control.write(THRESHOLD, [108], cycle=quiet_cycle(case, 2))
    status_reads(case, len(case.stream.starts) - 1)
    return case


def case_rate_mid():
    # Counts of 0 read as 1, so one predicted hit declares lock and one miss drops it.
    return rate_case("rate_mid", 0.85, -0.005, 52, lock=0x000)


def case_low_rate():
    case = Case("low_rate", "symbol rate 0.056 per clock, near the lowest supported rate, then 0.05 below it")
    # A short loaded length under MODCOD 29 keeps the run short, and so does a
    # faster body for the first frame. Its header is found by the correlator
    # but spans about 1,590 clocks, too many for a found frame's descriptor.
    # The second frame is flagged and runs at 0.056 throughout, and the third
    # header arrives at 0.05, too slowly for its descriptor.
    frame_list = [frames.Frame(29, 2, slots=12) for _ in range(3)]
    stream = frames.Stream(frame_list, lead=1100, seed=61)
    starts = stream.starts
    rates = [(0, 2.0), (starts[0], 0.056), (starts[0] + 90, 0.5), (starts[1], 0.056), (starts[2], 0.05)]
    case.place(stream, rate=rates, frequency=0.001, phase=0.4, esn0_db=28.0, seed=61, even=True,
               limit=starts[2] + 150)
    control = case.control
    control_start(control)
    control.write(LENGTH + 59, [12], cycle=40)
    status_reads(case, 1, offset=600)
    status_reads(case, len(case.stream.starts) - 1, offset=600)

    def check(case):
        found = case.events("found")
        predicted = case.events("predicted")
        starts = case.stream.starts
        if starts[0] not in found or found[starts[0]]["pushed"] or not found[starts[0]]["slots"]:
            raise ValueError("low_rate: header 0 is not a found header too slow for its descriptor")
        if not predicted.get(starts[1], {}).get("pushed") or predicted.get(starts[2], {}).get("pushed", True):
            raise ValueError("low_rate: header 1 must be handed on and header 2 must not")
        case.expect_frames([1])
        if case.frame_output(0)[1] or case.frame_output(2)[1:] != (1, 0, 0):
            raise ValueError("low_rate: a header too slow for its descriptor leaves with one")
        return "found header 0 and predicted header 2 too slow, frame 1 handed on"
    case.checks.append(check)
    return case


def frequency_case(name, frequency, seed):
    case = Case(name, "carrier offset %+.3f of the symbol rate" % frequency)
    stream = frames.Stream([short(13), short(20), short(26), short(18), short(4)], lead=1200, seed=seed)
    case.place(stream, rate=2.0, frequency=frequency, phase=0.7, esn0_db=30.0, seed=seed)
    control = case.control
    control_start(control)
    control.read(FREQ, cycle=quiet_cycle(case, 3, 300), slack=300)
    status_reads(case, len(case.stream.starts) - 1)
    return case


def case_offset_high():
    case = Case("offset_high", "carrier offset +0.010 of the symbol rate, then headers close to the threshold")
    stream = frames.Stream([short(13), short(20), short(26), short(18), short(4), short(28), short(21), short(16),
                            short(25)], lead=1200, seed=71)
    case.place(stream, rate=2.0, frequency=0.01, phase=0.7, esn0_db=30.0, seed=71)
    control = case.control
    control_start(control)

    # From header 3 on, THRESHOLD sits within 1% of the headers' own 1024 M / E
    # (110.4, 110.8, 110.3, 110.3, 111.4, 110.1 in the model), so three fail
    # narrowly and drop lock, and header 7 passes narrowly and is found again.
    # Any error in the metric shows as a changed hit or miss.
    control.write(THRESHOLD, [111], cycle=quiet_cycle(case, 2))
    control.read(STATUS, cycle=quiet_cycle(case, 5, 300), slack=300)
    status_reads(case, len(case.stream.starts) - 1)
    return case


def case_offset_low():
    case = Case("offset_low", "carrier offset -0.010 of the symbol rate, lock lost to a raised threshold and regained")
    stream = frames.Stream([short(13), short(20), short(26), short(18), short(28), short(24, False), short(27),
                            short(22), short(4)], lead=1200, seed=72)
    case.place(stream, rate=2.0, frequency=-0.01, phase=0.7, esn0_db=30.0, seed=72)
    control = case.control
    control_start(control)

    # Headers 3, 4 and 5 fail the raised threshold, so the third miss in a row
    # drops lock under the default LOCK. The old threshold then applies at once.
    control.write(THRESHOLD, [255], cycle=quiet_cycle(case, 2))
    control.read(STATUS, cycle=quiet_cycle(case, 4, 300), slack=300)
    control.write(THRESHOLD, [DEFAULTS[THRESHOLD]], cycle=quiet_cycle(case, 5))
    status_reads(case, len(case.stream.starts) - 1)
    return case


def case_lane1():
    case = Case("lane1", "frames in lane 1 with MODCOD changes, lock loss and reacquisition")
    stream = frames.Stream([short(4), short(26), short(13), short(20), short(28), short(18), short(9), short(22),
                            short(27)], lead=1201, seed=81)
    cut_start = stream.starts[4] + 1500
    # A strong carrier drives the outer rings into the 12-bit limits at the
    # input and the derotator's saturation at the output.
    case.place(stream, rate=2.0, frequency=0.004, phase=0.9, esn0_db=28.0, seed=81, cut=(cut_start, 1001),
               amplitude=1800.0)
    control = case.control
    control_start(control)
    control.write(LOCK, [0x102], cycle=40)
    control.read(STATUS, cycle=quiet_cycle(case, 3, 300), slack=300)
    control.read(STATUS, count=4, cycle=quiet_cycle(case, 7, 300), slack=300)
    status_reads(case, len(case.stream.starts) - 1)
    return case


def case_s2x():
    case = Case("s2x", "DVB-S2X lengths loaded under reserved MODCOD 29, and an unloaded entry")
    frame_list = [frames.Frame(29, 3, slots=40), frames.Frame(29, 3, slots=40), frames.Frame(29, 1, slots=120),
                  frames.Frame(29, 3, slots=40), frames.Frame(31, 3, slots=40), frames.Frame(29, 3, slots=40),
                  frames.Frame(29, 3, slots=40)]
    stream = frames.Stream(frame_list, lead=1200, seed=91)
    case.place(stream, rate=2.0, frequency=-0.003, phase=0.5, esn0_db=28.0, seed=91)
    control = case.control
    control_start(control)
    control.write(LENGTH + 58, [120, 40], cycle=40)
    control.write(WINDOW, [0])
    control.read(LENGTH + 58, count=2)
    control.read(LENGTH + 62, count=2)
    control.read(STATUS, count=4, cycle=quiet_cycle(case, 4, 400), slack=300)
    status_reads(case, len(case.stream.starts) - 1)
    return case


def case_s2x_mix():
    case = Case("s2x_mix", "DVB-S2 and DVB-S2X codes that differ only in b0, DVB-S2X lengths loaded after reset")

    # PLS codes 134, 6, 134, 7, 135, 7, 3, 131, 132 and 4. The DVB-S2X codes
    # share b1 to b7 with their DVB-S2 twins, so only the turned axis tells
    # them apart. Code 3 is the dummy frame, without pilots whatever its TYPE
    # says, while code 131 has MODCOD bits 0 but is no dummy and carries the
    # pilots of its TYPE. The last frame is cut after its header.
    s2x = 32
    frame_list = [frames.Frame(s2x | 1, 2, slots=30), frames.Frame(1, 2), frames.Frame(s2x | 1, 2, slots=30),
                  frames.Frame(1, 3), frames.Frame(s2x | 1, 3, slots=30), frames.Frame(1, 3),
                  frames.Frame(0, 3), frames.Frame(s2x, 3, slots=20),
                  frames.Frame(s2x | 1, 0, slots=24), frames.Frame(1, 0)]
    stream = frames.Stream(frame_list, lead=1200, seed=93)
    case.place(stream, rate=2.0, frequency=0.002, phase=0.1, esn0_db=25.0, seed=93, limit=stream.starts[9] + 2000)
    control = case.control
    control_start(control)
    control.write(LENGTH + 65, [20, 24, 30], cycle=40)
    control.read(LENGTH + 64, count=4)
    control.read(STATUS, cycle=quiet_cycle(case, 4, 300), slack=300)
    status_reads(case, len(case.stream.starts) - 1)

    def check(case):
        case.expect_frames(range(len(case.stream.starts)))
        if not {1, s2x | 1, 0, s2x} <= set(case.result.out_modcod.tolist()):
            raise ValueError("s2x_mix: out_modcod bit 5 does not separate the twins")
        if case.stream.frames[6].pilots or not case.stream.frames[7].pilots:
            raise ValueError("s2x_mix: code 3 must be a dummy frame and code 131 must have pilots")
        return "every frame leaves with its 6-bit MODCOD (0, 1, 32 and 33 seen), code 131 with its pilots"
    case.checks.append(check)
    return case


def case_header_loss():
    case = Case("header_loss", "a locked carrier loses one header to an unloaded code and finds the next frame")

    # Frame 4 carries PLS code 203 (DVB-S2X, no length loaded), as a header
    # corrupted in flight would. Frame 5 must be found by the correlator and
    # handed on, frame 6 predicted from it, and lock must hold throughout.
    lost = frames.Frame(32 | 18, 3, slots=45)
    frame_list = [short(13), short(20), short(26), short(18), lost, short(28), short(16), short(22)]
    stream = frames.Stream(frame_list, lead=1200, seed=97)
    case.place(stream, rate=2.0, frequency=-0.002, phase=0.35, esn0_db=25.0, seed=97)
    control = case.control
    control_start(control)
    control.read(STATUS, count=4, cycle=quiet_cycle(case, 4, 500), slack=300)
    status_reads(case, len(case.stream.starts) - 1)

    def check(case):
        starts = case.stream.starts
        predicted = case.events("predicted")
        found = case.events("found")
        if starts[4] not in predicted or predicted[starts[4]]["slots"] != 0:
            raise ValueError("header_loss: frame 4 is not a predicted header with an unloaded entry")
        if starts[5] not in found or not found[starts[5]]["pushed"]:
            raise ValueError("header_loss: frame 5 is not handed on as a found frame")
        if starts[6] not in predicted or not predicted[starts[6]]["hit"]:
            raise ValueError("header_loss: frame 6 is not predicted again")
        case.expect_frames([0, 1, 2, 3, 5, 6, 7])
        output = case.frame_output(4)
        if output[1:] != (1, 0, 0):
            raise ValueError("header_loss: frame 4 leaves as %s" % (output,))
        status = case.result.register(STATUS)
        locked = case.clock_of(starts[2] + 89) + 1
        if not (status[locked:] & 1).all():
            raise ValueError("header_loss: lock lost")
        held = status[case.clock_of(starts[4] + 89) + 1]
        return "frame 4 missed with lock kept (STATUS %03x), frame 5 found, frame 6 predicted" % held
    case.checks.append(check)
    return case


def noise_symbols(count, power, seed):
    """Complex Gaussian noise of the given power per symbol."""
    rng = np.random.default_rng(seed)
    return math.sqrt(power / 2.0) * (rng.standard_normal(count) + 1j * rng.standard_normal(count))


def joined_stream(parts):
    """One stream from a list of noise arrays and frame streams, with the frames' starts."""
    stream = frames.Stream([], lead=0)
    symbols = []
    position = 0
    for part in parts:
        if isinstance(part, frames.Stream):
            stream.frames.extend(part.frames)
            stream.starts.extend(position + start for start in part.starts)
            part = part.symbols
        symbols.append(part)
        position += len(part)
    stream.symbols = np.concatenate(symbols)
    return stream


def zero_symbols(case, first, count):
    """Exact zeros on the ports for `count` stream symbols from the even symbol `first`."""
    clocks = case.symbol_clock[first:first + count:2]
    for port in ("in_i0", "in_q0", "in_i1", "in_q1"):
        getattr(case.stimulus, port)[clocks] = 0


def flagged_symbols(case):
    """Stream index of every symbol that leaves with a frame flag."""
    result = case.result
    pair_of = {int(clock): index for index, clock in enumerate(case.symbol_clock[0::2])}
    symbols = []
    for clock in np.nonzero(result.out_frame)[0].tolist():
        pair = pair_of.get(clock - LATENCY)
        for lane in (0, 1):
            if (result.out_frame[clock] >> lane) & 1:
                symbols.append(None if pair is None else 2 * pair + lane)
    return symbols


def case_unlock():
    case = Case("unlock", "a locked carrier whose last header has an unloaded entry, then zeros at full rate")

    # Frame 5 carries DVB-S2X MODCOD 5, short, no pilots, whose entry is still
    # unloaded. No header follows it, so only a miss count that runs on
    # without headers can drop lock.
    lost = frames.Frame(32 | 5, 2, slots=90)
    carrier = frames.Stream([short(13), short(20), short(26), short(18), short(4), lost], lead=1200, seed=113)
    outage = 2 * 200000
    stream = joined_stream([carrier, np.zeros(outage)])
    case.place(stream, rate=2.0, frequency=0.001, phase=0.2, esn0_db=30.0, seed=113)
    zero_symbols(case, len(carrier.symbols), outage)
    control = case.control
    control_start(control)
    last = case.clock_of(stream.starts[5] + 89)
    for clock in range(last + 2000, last + outage // 2, 5000):
        control.read(STATUS, cycle=ctrl_cycle_after(clock), slack=300)

    def check(case):
        starts = case.stream.starts
        predicted = case.events("predicted")
        event = predicted.get(starts[5])
        if event is None or event["slots"] != 0:
            raise ValueError("unlock: frame 5 is not a predicted header with an unloaded entry")
        status = case.result.register(STATUS)
        if not status[last] & 1:
            raise ValueError("unlock: the carrier is not locked at frame 5")
        if any(found["clock"] > last for found in case.events("found").values()):
            raise ValueError("unlock: a header is found in the zeros")

        # The unloaded header is a miss, and every 2^16 symbols after it add
        # one, so lock goes at the symbol pair that reaches the unlock count.
        misses = (status[last + 1] >> 8) & 0xF
        left = (DEFAULTS[LOCK] >> 8 & 0xF) - misses
        if not misses or left < 1:
            raise ValueError("unlock: frame 5 leaves STATUS %03x" % status[last + 1])
        held = case.clock_of(starts[5] + (left - 1) * MISS_PERIOD)
        dropped = case.clock_of(starts[5] + left * MISS_PERIOD) + 1
        if not (status[last + 1:held] & 1).all() or (status[dropped:] & 1).any():
            raise ValueError("unlock: lock is not kept to clock %d and dropped from clock %d" % (held, dropped))
        return "STATUS %03x after the unloaded header, lock dropped at clock %d" % (status[last + 1], dropped)
    case.checks.append(check)
    return case


def case_gap(name, gap, seed):
    case = Case(name, "a header found in noise and followed by %d clocks without in_valid" % gap)
    lead = 20000
    carrier = frames.Stream([short(13, False), short(20), short(26)], lead=0, seed=seed)
    stream = joined_stream([noise_symbols(lead, 1.0, seed), carrier])
    start = stream.starts[0]
    case.place(stream, rate=2.0, frequency=0.001, phase=0.6, esn0_db=30.0, seed=seed, gaps=[(start + 90, gap)])
    control = case.control
    control_start(control)
    status_reads(case, 2)

    def check(case):
        last = case.clock_of(start + 89)
        if case.clock_of(start + 90) - last != gap + 1:
            raise ValueError("%s: no gap of %d clocks after header 0" % (name, gap))
        found = case.events("found")
        if start not in found:
            raise ValueError("%s: header 0 is not found" % name)
        for event in found.values():
            late = event["clock"] - case.clock_of(event["start"] + 89)
            if event["pushed"] and late > FOUND_GIVE:
                raise ValueError("%s: found header at %d pushed with its candidate %d clocks after its last symbol"
                                 % (name, event["start"], late))
        wrong = set(flagged_symbols(case)) - set(case.stream.starts)
        if wrong:
            raise ValueError("%s: frame flags at symbols %s, where no frame starts" % (name, sorted(wrong)))
        case.expect_frames([1, 2])
        return "header 0 %s, candidate %d clocks after its last symbol" % (
            "pushed" if found[start]["pushed"] else "not pushed", found[start]["clock"] - last)
    case.checks.append(check)
    return case


def case_gap600():
    return case_gap("gap600", 600, 117)


def case_gap1000():
    return case_gap("gap1000", 1000, 117)


def case_gap2200():
    return case_gap("gap2200", 2200, 117)


# Carriers of case power_step, each after 20,000 symbols of noise at this
# power against the carrier's, the last after zeros
STEP_NOISE = [0.1, 0.1, 0.1, 0.1, 0.1, 0.0]
STEP_LEAD = 20000
STEP_TAIL = 3200


def case_power_step():
    case = Case("power_step", "carriers that appear out of noise 10 dB below them and out of zeros")
    rng = np.random.default_rng(119)
    parts = []
    quiet = []
    carriers = []
    position = 0
    for index, power in enumerate(STEP_NOISE):
        frame_list = [short(int(modcod), bool(pilots))
                      for modcod, pilots in zip(rng.integers(1, 29, 3), rng.integers(0, 2, 3))]
        carrier = frames.Stream(frame_list, lead=0, seed=120 + index)
        parts += [noise_symbols(STEP_LEAD, power, 130 + index), carrier, noise_symbols(STEP_TAIL, 0.1, 140 + index)]
        if power == 0:
            quiet.append(position)
        carriers.append((position + STEP_LEAD, position + STEP_LEAD + len(carrier.symbols)))
        position += STEP_LEAD + len(carrier.symbols) + STEP_TAIL
    stream = joined_stream(parts)
    case.place(stream, rate=2.0, frequency=-0.002, phase=0.1, esn0_db=30.0, seed=119)
    for first in quiet:
        zero_symbols(case, first, STEP_LEAD)

    # A core reset after each carrier, before the prediction that runs on past
    # its end leaves, so the next carrier meets a searching flywheel.
    for _, end in carriers:
        case.core_reset(case.clock_of(end + 3000), 8)
    control = case.control
    control_start(control)

    def check(case):
        starts = case.stream.starts
        missed = []
        for index, frame in enumerate(case.stream.frames):
            output = case.frame_output(index)
            if output is None or output[1:] != (1, frame.modcod, frame.type_bits):
                missed.append(index)
        wrong = sorted(set(flagged_symbols(case)) - set(starts))
        if missed or wrong:
            raise ValueError("power_step: frames %s not flagged with their MODCOD, flags at %s where no frame starts"
                             % (missed, wrong))
        return "all %d frames of %d carriers flagged, no other flag" % (len(starts), len(carriers))
    case.checks.append(check)
    return case


# Zero symbols of case outage, beyond the 2^23 that the spacing rule spans
OUTAGE_EXTRA = 20000


def case_outage():
    case = Case("outage", "a locked carrier, an outage of more than 2^23 symbols, noise, then the carrier again")
    before = frames.Stream([short(13), short(20), short(26), short(18), short(4)], lead=1200, seed=123)
    after = frames.Stream([short(22), short(16), short(27), short(9), short(24), short(13), short(28), short(5)],
                          lead=0, seed=124)
    zeros = (1 << 23) + OUTAGE_EXTRA
    stream = joined_stream([before, np.zeros(zeros), noise_symbols(6000, 1.0, 125), after])
    case.place(stream, rate=2.0, frequency=0.001, phase=0.4, esn0_db=30.0, seed=123)
    zero_symbols(case, len(before.symbols), zeros)
    control = case.control
    control_start(control)
    control.write(LOCK, [0x102], cycle=40)
    control.read(STATUS, cycle=quiet_cycle(case, 3, 300), slack=300)
    status_reads(case, len(case.stream.starts) - 1)

    def check(case):
        # Acquisition within three frames of the carrier's return
        back = range(len(before.frames), len(case.stream.starts))
        case.expect_frames(back[3:])
        status = case.result.register(STATUS)
        if not status[case.clock_of(case.stream.starts[-1] + 89) + 1] & 1:
            raise ValueError("outage: no lock after the carrier returns")
        first = min(index for index in back if case.frame_output(index)[1])
        return "frame %d of the %d after the outage is the first flagged" % (first - back.start, len(back))
    case.checks.append(check)
    return case


def metric_sides(case, low, high):
    """1024 M / E of every sent header, which must pass `low` and fail `high`."""
    correlation = case.correlation()
    ratios = []
    for index, start in enumerate(case.stream.starts):
        metric = int(correlation.metric[start + 89])
        energy = int(correlation.power[(start + 89) // 2])
        if not low * energy < 1024 * metric <= high * energy:
            raise ValueError("%s: header %d has 1024 M / E = %.1f, outside %d..%d"
                             % (case.name, index, 1024.0 * metric / energy, low, high))
        ratios.append(1024.0 * metric / energy)
    return ratios


# At Es/N0 4 dB the seven headers of seed 409 give 1024 M / E of 63.8 to 71.0
# in the model, between this value and the default.
WEAK_THRESHOLD = 63


def case_weak_threshold(esn0_db=4.0, seed=409):
    case = Case("weak_threshold", "a weak carrier below the default threshold acquires once THRESHOLD is lowered")
    frame_list = [short(26), short(24), short(27), short(25), short(28), short(26), short(24)]
    stream = frames.Stream(frame_list, lead=1200, seed=seed)
    case.place(stream, rate=2.0, frequency=0.0005, phase=0.3, esn0_db=esn0_db, seed=seed)
    control = case.control
    control_start(control)

    # Headers 0 and 1 go by under the default threshold. The new value lands
    # while searching and takes effect at once.
    write = control.write(THRESHOLD, [WEAK_THRESHOLD], cycle=quiet_cycle(case, 1))
    control.read(STATUS, cycle=quiet_cycle(case, 4, 300), slack=300)
    status_reads(case, len(case.stream.starts) - 1)

    def check(case):
        ratios = metric_sides(case, WEAK_THRESHOLD, DEFAULTS[THRESHOLD])
        landed = [clock for clock, address, _ in case.writes if address == THRESHOLD][0]
        early = [event for event in case.result.events if event["clock"] <= landed]
        if early or case.result.out_frame[:landed + LATENCY].any():
            raise ValueError("weak_threshold: a header was taken before THRESHOLD was lowered")
        # The acquisition estimate of a found header is poor at this Es/N0, so
        # the first headers after the write may decode to a wrong code.
        case.expect_frames(range(4, len(case.stream.starts)))
        return "1024 M / E of the headers %s" % " ".join("%.1f" % ratio for ratio in ratios)
    case.checks.append(check)
    return case


def case_phase90():
    case = Case("phase90", "carrier phase 90 degrees at Es/N0 10 dB, predicted headers decoded with the tracked frequency")
    s2x = 32
    frame_list = [short(26), frames.Frame(s2x | 5, 3, slots=20), short(24), frames.Frame(s2x | 24, 1, slots=18),
                  short(27, False), frames.Frame(s2x | 9, 2, slots=20), short(25), frames.Frame(s2x | 14, 3, slots=20),
                  short(28), frames.Frame(s2x | 26, 0, slots=18), short(26)]
    stream = frames.Stream(frame_list, lead=1200, seed=103)
    case.place(stream, rate=2.0, frequency=0.002, phase=0.25, esn0_db=10.0, seed=103)
    control = case.control
    control_start(control)
    cycle = 40
    for frame in frame_list:
        if frame.modcod & s2x:
            control.write(LENGTH + tables.length_index(frame.modcod, frame.type_bits), [frame.slots], cycle=cycle)
            cycle = None
    control.read(STATUS, cycle=quiet_cycle(case, 5, 300), slack=300)
    status_reads(case, len(case.stream.starts) - 1)

    def check(case):
        correlation = case.correlation()
        predicted = case.events("predicted")
        sent = 0
        old_wrong = 0
        for start, frame in zip(case.stream.starts, case.stream.frames):
            if start not in predicted:
                continue
            sent += 1
            event = predicted[start]
            if (event["modcod"], event["type"]) != (frame.modcod, frame.type_bits):
                raise ValueError("phase90: predicted header at %d decoded as %d/%d, sent %d/%d"
                                 % (start, event["modcod"], event["type"], frame.modcod, frame.type_bits))
            a, b = correlation.header(start)
            old = core_model.decode_header(a, b, correlation.c1(start), correlation.pair(start))
            old_wrong += old != (frame.modcod, frame.type_bits)
        if sent < len(case.stream.starts) - 3:
            raise ValueError("phase90: only %d headers predicted" % sent)
        return ("%d predicted headers decoded right, %d of them wrong with the differential estimate"
                % (sent, old_wrong))
    case.checks.append(check)
    return case


def header_spectrum(a, b, theta, pilot_bit):
    """FHT of both axes of a header, steps 2 to 6 of the decoder, axis 0 first."""
    positions = np.arange(26, dtype=np.int64)
    g_real, g_imag = core_model.derotate_header(a[:26], b[:26], theta, 0, positions)
    even = core_model.EVEN_HEADER[:26]
    u_real = np.where(even, g_real + g_imag, g_imag - g_real)
    u_imag = np.where(even, g_imag - g_real, -(g_real + g_imag))
    phi0 = core_model.angle(int(np.sum(core_model.SOF_SIGN * u_real)), int(np.sum(core_model.SOF_SIGN * u_imag)))

    positions = np.arange(26, 90, dtype=np.int64)
    g_real, g_imag = core_model.derotate_header(a[26:], b[26:], theta, phi0, positions)
    even = core_model.EVEN_HEADER[26:]
    spectra = []
    for soft in (np.where(even, g_real + g_imag, g_imag - g_real), np.where(even, g_imag - g_real, -(g_real + g_imag))):
        descrambled = soft * core_model.PLS_SIGN
        if pilot_bit:
            combined = descrambled[0::2] - descrambled[1::2]
        else:
            combined = descrambled[0::2] + descrambled[1::2]
        spectra.append(core_model.HADAMARD @ combined)
    return np.concatenate(spectra)


def unreloaded_outputs(case):
    """Output clocks that change when every block's data phase is the phase running on past its last symbol.

    The model is run again with the estimator's data phase replaced, which is
    what a derotator that skipped the reload at the end of a block would use.
    """
    original = core_model.Chain.add

    def running_on(chain, kind, start, length, phase, header_frequency, with_pilots):
        values = original(chain, kind, start, length, phase, header_frequency, with_pilots)
        values["data_phase"] = (values["block_phase"] + length * values["block_slope"]) & 0xFFFFFF
        return values

    core_model.Chain.add = running_on
    try:
        other = core_model.run(*case.stimulus.ports(), writes=case.writes)
    finally:
        core_model.Chain.add = original
    changed = np.zeros(case.result.count, bool)
    for port in core_model.Result.PORTS:
        changed |= getattr(other, port) != getattr(case.result, port)
    return np.nonzero(changed)[0]


# Turn and gain of the PLS code of the tied header, found with the model for
# the offset and phase of case axis_tie
TIE_TURN = 0.12542
TIE_GAIN = 1.02


def case_axis_tie():
    case = Case("axis_tie", "a header halfway between DVB-S2 and DVB-S2X whose FHT peaks tie, long extrapolated runs")
    frame_list = [short(20), short(26), short(18), short(13), frames.Frame(24, 0), short(28), short(22, False),
                  short(4)]
    stream = frames.Stream(frame_list, lead=1200, seed=111)

    # Header 3 has its PLS code turned by about an eighth of a turn against the
    # SOF, halfway to its DVB-S2X twin (code 45). Its peaks at v = 22 on the two
    # axes tie exactly at a magnitude with bit 1 set, so only the rule that
    # axis 0 wins a tie makes it MODCOD 13, and a held magnitude that loses a
    # low bit hands the win to axis 1.
    start = stream.starts[3]
    stream.symbols[start + 26:start + 90] *= TIE_GAIN * np.exp(2j * math.pi * TIE_TURN)

    # Without noise the tracked frequency moves by a few steps from block to
    # block. This offset and phase leave it odd at the start of an extrapolated
    # run in which a symbol's phase lands on a sine-table step, so the one-step
    # difference between the reloaded data phase and the running phase shows.
    case.place(stream, rate=2.0, frequency=0.0013, phase=0.8, esn0_db=None, seed=111)
    control = case.control
    control_start(control)
    status_reads(case, len(case.stream.starts) - 1)

    def check(case):
        event = case.events("predicted").get(start)
        if event is None or (event["modcod"], event["type"]) != (13, 3):
            raise ValueError("axis_tie: header 3 is not a predicted header decoded as MODCOD 13 TYPE 3")
        a, b = case.correlation().header(start)
        magnitudes = np.abs(header_spectrum(a, b, event["theta"], event["type"] & 1))
        order = np.argsort(-magnitudes, kind="stable")
        peak = int(magnitudes[order[0]])
        if list(order[:2]) != [22, 32 + 22] or magnitudes[order[1]] != peak or not peak & 2:
            raise ValueError("axis_tie: header 3 peaks %s, not a tie of v = 22 on both axes with bit 1 set"
                             % [(int(v), int(magnitudes[v])) for v in order[:3]])
        case.expect_frames(range(len(case.stream.starts)))
        changed = unreloaded_outputs(case)
        if not len(changed):
            raise ValueError("axis_tie: no output depends on the data phase reload")
        return ("header 3 peaks tie at %d, decoded as MODCOD 13; %d output clocks depend on the data phase reload"
                % (peak, len(changed)))
    case.checks.append(check)
    return case


SCENARIOS = {
    "workload": case_workload,
    "core_reset": case_core_reset,
    "decode_reset": case_decode_reset,
    "sparse_reset": case_sparse_reset,
    "reset_edges": case_reset_edges,
    "reset_write": case_reset_write,
    "ctrl_reset": case_ctrl_reset,
    "packets": case_packets,
    "rate_high": case_rate_high,
    "rate_mid": case_rate_mid,
    "low_rate": case_low_rate,
    "offset_high": case_offset_high,
    "offset_low": case_offset_low,
    "lane1": case_lane1,
    "s2x": case_s2x,
    "s2x_mix": case_s2x_mix,
    "header_loss": case_header_loss,
    "unlock": case_unlock,
    "gap600": case_gap600,
    "gap1000": case_gap1000,
    "gap2200": case_gap2200,
    "power_step": case_power_step,
    "outage": case_outage,
    "weak_threshold": case_weak_threshold,
    "phase90": case_phase90,
    "axis_tie": case_axis_tie,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--out", default=str(CASES), help="folder of the cases")
    parser.add_argument("--frames", action="store_true", help="list each sent frame against the model's output")
    arguments = parser.parse_args()
    names = arguments.names or list(SCENARIOS)
    for name in names:
        if name not in SCENARIOS:
            parser.error("unknown case %s" % name)
    for name in names:
        started = time.time()
        case = SCENARIOS[name]().build()
        case.write(Path(arguments.out) / name)
        result = case.result
        flags = int(np.count_nonzero(result.out_frame))
        pilots = int(np.count_nonzero(result.out_pilot))
        modcods = sorted(set(result.out_modcod.tolist()) - {0})
        print("%-14s %7d clocks, %2d frame flags, %5d pilot clocks, MODCODs %s out, %4.1f s"
              % (name, len(case.stimulus.rst_n), flags, pilots, modcods, time.time() - started))
        for note in case.notes:
            print("    " + note)
        if arguments.frames:
            for line in case.frame_report():
                print("    " + line)


if __name__ == "__main__":
    main()
