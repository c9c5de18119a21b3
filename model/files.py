# Test case files: stim.txt, expect.txt and the W lines of ctrl.txt

import numpy as np

STIMULUS_COLUMNS = ("rst_n", "in_valid", "in_i0", "in_q0", "in_i1", "in_q1")
EXPECT_COLUMNS = ("out_valid", "out_i0", "out_q0", "out_i1", "out_q1",
                  "out_frame", "out_pilot", "out_modcod", "out_type")
EXPECT_DIGITS = (1, 3, 3, 3, 3, 1, 1, 2, 1)


def _data_lines(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("#"):
        raise ValueError("%s: first line must be a comment" % path)
    return lines[1:]


def read_stimulus(path):
    rows = []
    counts = []
    for number, line in enumerate(_data_lines(path), start=2):
        fields = line.split(" ")
        if len(fields) != 7:
            raise ValueError("%s:%d: expected 7 fields" % (path, number))
        rst_n, valid = int(fields[0]), int(fields[1])
        if rst_n not in (0, 1) or valid not in (0, 1):
            raise ValueError("%s:%d: RST and VALID must be 0 or 1" % (path, number))
        samples = [int(field, 16) for field in fields[2:6]]
        if any(sample > 0xFFF for sample in samples):
            raise ValueError("%s:%d: sample wider than 12 bits" % (path, number))
        count = int(fields[6])
        if count < 1:
            raise ValueError("%s:%d: COUNT must be at least 1" % (path, number))
        rows.append([rst_n, valid] + samples)
        counts.append(count)
    table = np.repeat(np.array(rows, dtype=np.int64).reshape(-1, 6), counts, axis=0)
    return {name: table[:, column] for column, name in enumerate(STIMULUS_COLUMNS)}


def _runs(table):
    if len(table) == 0:
        return np.zeros(0, np.int64), np.zeros(0, np.int64)
    changed = np.any(table[1:] != table[:-1], axis=1)
    starts = np.concatenate([[0], np.nonzero(changed)[0] + 1])
    counts = np.diff(np.concatenate([starts, [len(table)]]))
    return starts, counts


def write_stimulus(path, ports, comment):
    table = np.stack([np.asarray(ports[name], dtype=np.int64) for name in STIMULUS_COLUMNS], axis=1)
    starts, counts = _runs(table)
    with open(path, "w") as handle:
        handle.write("# %s\n" % comment)
        for start, count in zip(starts.tolist(), counts.tolist()):
            row = table[start]
            handle.write("%d %d %03x %03x %03x %03x %d\n" % (
                row[0], row[1], row[2] & 0xFFF, row[3] & 0xFFF, row[4] & 0xFFF, row[5] & 0xFFF, count))


def read_writes(path):
    writes = []
    for number, line in enumerate(_data_lines(path), start=2):
        fields = line.split(" ")
        if fields[0] != "W":
            continue
        if len(fields) != 4:
            raise ValueError("%s:%d: a W line has 4 fields" % (path, number))
        writes.append((int(fields[1]), int(fields[2], 16), int(fields[3], 16)))
    return writes


def write_expect(path, result, comment):
    table = np.stack([getattr(result, name) for name in EXPECT_COLUMNS], axis=1)
    starts, counts = _runs(table)
    line_format = " ".join("%%0%dx" % digits for digits in EXPECT_DIGITS) + " %d\n"
    with open(path, "w") as handle:
        handle.write("# %s\n" % comment)
        for start, count in zip(starts.tolist(), counts.tolist()):
            handle.write(line_format % (tuple(table[start].tolist()) + (count,)))


def read_expect(path):
    rows = []
    counts = []
    for line in _data_lines(path):
        fields = line.split(" ")
        rows.append([int(field, 16) for field in fields[:9]])
        counts.append(int(fields[9]))
    table = np.repeat(np.array(rows, dtype=np.int64).reshape(-1, 9), counts, axis=0)
    return {name: table[:, column] for column, name in enumerate(EXPECT_COLUMNS)}
