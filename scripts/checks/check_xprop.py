#!/usr/bin/env python3
"""Four-state RTL run in Icarus: no output of fsync is unknown after both resets, reply data while valid."""

import argparse
import re
import shutil
from pathlib import Path

import checklib
from checklib import CheckError

NAME = "check-xprop"
HERE = Path(__file__).resolve().parent
TESTBENCH = HERE / "xprop_tb.sv"

# Compile messages that are known and harmless. Every other line of the
# compile log fails the check, port width and binding warnings included.
HARMLESS = [
    re.compile(r"^\S+\.sv:\d+: sorry: constant selects in always_\* processes are not fully supported "
               r"\(the process will be sensitive to all bits in '.*'\)\.$"),
    re.compile(r"^\S+\.sv:\d+: warning: System task \(\$error\) cannot be synthesized in an always_ff process\.$"),
]

# Damaged inputs of the self-test, each of which the check must reject
RESET_FILE = "fsync_cfg_parser.sv"
RESET_LINE = "valid_q <= 1'b0;"
OUTPUT_FILE = "fsync.sv"
OUTPUT_LINE = "assign out_modcod = out_modcod_q & {6{core_rst_n_sync}};"
OUTPUT_BAD = "assign out_modcod = {1'bx, out_modcod_q[4:0] & {5{core_rst_n_sync}}};"
TB_LINE = "logic [5:0]  out_modcod;"
TB_BAD = "logic [4:0]  out_modcod;"
SAMPLE_TEXT = "out_pilot, out_modcod, out_type})"
SAMPLE_BAD = "out_pilot, out_type})"


def width(range_text):
    if not range_text:
        return 1
    msb, lsb = (int(value) for value in range_text.strip("[]").split(":"))
    return abs(msb - lsb) + 1


def rtl_ports(rtl_dir):
    """Direction and width of every port of fsync, from its ANSI port list."""
    text = (Path(rtl_dir) / "fsync.sv").read_text()
    header = re.search(r"^module\s+fsync\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);", text, re.MULTILINE | re.DOTALL)
    if not header:
        raise CheckError("no port list of module fsync in fsync.sv")
    ports = {}
    for line in header.group(1).splitlines():
        line = re.sub(r"/\*.*?\*/|//.*$", "", line).strip()
        if not line:
            continue
        match = re.fullmatch(r"(input|output)\s+logic\s*(\[\d+:\d+\])?\s*(\w+)\s*,?", line)
        if not match:
            raise CheckError(f"unparsed port line of fsync: {line}")
        ports[match.group(3)] = (match.group(1), width(match.group(2)))
    if not ports:
        raise CheckError("fsync has no ports")
    return ports


def compare_ports(ports, testbench):
    """Every port declared in the testbench at its own width, and every output sampled."""
    text = Path(testbench).read_text()
    declared = {}
    for match in re.finditer(r"^  logic\s*(\[\d+:\d+\])?\s*(\w+)\s*(?:=[^;]*)?;", text, re.MULTILINE):
        declared[match.group(2)] = width(match.group(1))
    sampled = set()
    for match in re.finditer(r"`UNKNOWN\(\{?([\w\s,]*)\}?\)", text):
        sampled.update(name.strip() for name in match.group(1).split(","))
    problems = []
    for name, (direction, bits) in ports.items():
        if name not in declared:
            problems.append(f"{name} not declared")
        elif declared[name] != bits:
            problems.append(f"{name} declared with {declared[name]} bits, the port has {bits}")
        if direction == "output" and name not in sampled:
            problems.append(f"output {name} never sampled")
    if problems:
        raise CheckError(f"testbench against the port list of fsync: {'; '.join(problems)}")


def compile_testbench(rtl_dir, folder, testbench):
    sources = sorted(Path(rtl_dir).glob("*.sv"))
    if not sources:
        raise CheckError(f"no RTL in {rtl_dir}")
    image = folder / "xprop.vvp"
    log = folder / "compile.log"
    output = checklib.run(["iverilog", "-g2012", "-Wall", "-Wno-timescale", "-o", str(image), "-s", "xprop_tb",
                           str(testbench), str(HERE / "xprop_cells.v"),
                           *map(str, sources), str(checklib.ROOT / "sim" / "fakeram7_256x32.sv")],
                          log, timeout=120)
    for line in output.splitlines():
        if line.strip() and not any(pattern.match(line) for pattern in HARMLESS):
            raise CheckError(f"compile message not known to be harmless: {line.strip()} (log {log})")
    return image


def simulate(image, folder, stim, clocks, core_reset_at):
    output = checklib.run(["vvp", "-n", str(image), f"+stim={stim}", f"+clocks={clocks}",
                           f"+core_reset_at={core_reset_at}"],
                          folder / "run.log", timeout=120)
    match = re.search(r"^XPROP result (.*)$", output, re.MULTILINE)
    if not match:
        timeout = re.search(r"^XPROP timeout.*$", output, re.MULTILINE)
        raise CheckError(timeout.group(0) if timeout else f"no result line, log {folder / 'run.log'}")
    figures = dict(pair.split("=") for pair in match.group(1).split())
    figures = {key: int(value) for key, value in figures.items()}
    first = re.search(r"^XPROP (core|ctrl) t=.*$", output, re.MULTILINE)
    return figures, first.group(0) if first else ""


def judge(figures, first):
    errors = figures["core_errors"] + figures["ctrl_errors"]
    summary = (f"{errors} samples with an unknown output over {figures['clocks']} core clocks "
               f"({figures['valid_clocks']} valid, {figures['frame_flags']} with a frame flag, "
               f"{figures['replies']} replies)")
    if errors:
        return False, f"{summary}; first: {first}"
    if figures["replies"] != figures["replies_expected"]:
        return False, f"{summary}; {figures['replies_expected']} replies were expected"
    if figures["valid_clocks"] == 0 or figures["frame_flags"] == 0:
        return False, f"{summary}; the run never reached the outputs with valid symbols and frames"
    return True, summary


def check(rtl_dir, testbench, folder, args, compare=True):
    """The whole check on one design and testbench; (passed, text), never an exception."""
    try:
        if compare:
            compare_ports(rtl_ports(rtl_dir), testbench)
        image = compile_testbench(rtl_dir, folder, testbench)
        figures, first = simulate(image, folder, args.stim, args.clocks, args.core_reset_at)
        return judge(figures, first)
    except CheckError as error:
        return False, f"could not run: {error}"


def damaged(source, folder, old, new):
    """A copy of source in folder with old replaced by new."""
    text = Path(source).read_text()
    if old not in text:
        raise CheckError(f"can't find '{old}' in {Path(source).name} to damage")
    target = Path(folder) / Path(source).name
    target.write_text(text.replace(old, new, 1))
    return target


def damaged_rtl(folder, name, old, new):
    copy = folder / "rtl"
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(checklib.ROOT / "rtl", copy)
    damaged(copy / name, copy, old, new)
    return copy


def self_test(args):
    # Label, folder, RTL edit, testbench edit and whether the port comparison runs.
    # The narrow testbench goes in twice, so that the compile guard is seen to fail on its own.
    cases = [
        ("RTL without the reset of the parser's valid_q", "reset",
         (RESET_FILE, RESET_LINE, ""), None, True),
        ("RTL with out_modcod[5] unknown", "output",
         (OUTPUT_FILE, OUTPUT_LINE, OUTPUT_BAD), None, True),
        ("testbench with a 5-bit out_modcod", "width",
         None, (TB_LINE, TB_BAD), True),
        ("testbench with a 5-bit out_modcod, compile guard alone", "width_compile",
         None, (TB_LINE, TB_BAD), False),
        ("testbench that never samples out_modcod", "sample",
         None, (SAMPLE_TEXT, SAMPLE_BAD), True),
    ]
    caught = 0
    for label, name, rtl_edit, tb_edit, compare in cases:
        folder = checklib.scratch(f"xprop/bad/{name}")
        try:
            rtl_dir = damaged_rtl(folder, *rtl_edit) if rtl_edit else checklib.ROOT / "rtl"
            testbench = damaged(TESTBENCH, folder, *tb_edit) if tb_edit else TESTBENCH
        except CheckError as error:
            checklib.fail(NAME + " self-test", f"{label}: {error}")
        passed, text = check(rtl_dir, testbench, folder, args, compare)
        caught += not passed
        print(f"{NAME} self-test: {label} {'passed' if passed else 'failed'}: {text}")
    checklib.finish(NAME + " self-test", caught == len(cases),
                    f"{caught} of {len(cases)} damaged inputs failed the check")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stim", default=str(checklib.ROOT / "tests/cases/workload/stim.txt"))
    parser.add_argument("--clocks", type=int, default=9000)
    parser.add_argument("--core-reset-at", type=int, default=6000)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    if args.self_test:
        self_test(args)
    passed, text = check(checklib.ROOT / "rtl", TESTBENCH, checklib.scratch("xprop"), args)
    checklib.finish(NAME, passed, text)


if __name__ == "__main__":
    checklib.guard(NAME, main)
