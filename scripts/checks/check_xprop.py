#!/usr/bin/env python3
"""Four-state RTL run in Icarus: no control output is unknown after both resets."""

import argparse
import re
import shutil
from pathlib import Path

import checklib
from checklib import CheckError

NAME = "check-xprop"
HERE = Path(__file__).resolve().parent

# The self-test takes the reset of the parser's reply valid away.
DAMAGE_FILE = "fsync_cfg_parser.sv"
DAMAGE_LINE = "valid_q <= 1'b0;"


def simulate(rtl_dir, folder, stim, clocks, core_reset_at):
    sources = sorted(Path(rtl_dir).glob("*.sv"))
    if not sources:
        raise CheckError(f"no RTL in {rtl_dir}")
    image = folder / "xprop.vvp"
    checklib.run(["iverilog", "-g2012", "-o", str(image), "-s", "xprop_tb",
                  str(HERE / "xprop_tb.sv"), str(HERE / "xprop_cells.v"),
                  *map(str, sources), str(checklib.ROOT / "sim" / "fakeram7_256x32.sv")],
                 folder / "compile.log", timeout=120)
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
    summary = (f"{errors} samples with an unknown control output over {figures['clocks']} core clocks "
               f"({figures['valid_clocks']} valid, {figures['frame_flags']} with a frame flag, "
               f"{figures['replies']} replies)")
    if errors:
        return False, f"{summary}; first: {first}"
    if figures["replies"] != figures["replies_expected"]:
        return False, f"{summary}; {figures['replies_expected']} replies were expected"
    if figures["valid_clocks"] == 0 or figures["frame_flags"] == 0:
        return False, f"{summary}; the run never reached the outputs with valid symbols and frames"
    return True, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stim", default=str(checklib.ROOT / "tests/cases/workload/stim.txt"))
    parser.add_argument("--clocks", type=int, default=9000)
    parser.add_argument("--core-reset-at", type=int, default=6000)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    folder = checklib.scratch("xprop")
    rtl_dir = checklib.ROOT / "rtl"
    if args.self_test:
        folder = checklib.scratch("xprop/bad")
        bad_rtl = folder / "rtl"
        shutil.rmtree(bad_rtl, ignore_errors=True)
        shutil.copytree(rtl_dir, bad_rtl)
        target = bad_rtl / DAMAGE_FILE
        text = target.read_text()
        if DAMAGE_LINE not in text:
            checklib.fail(NAME + " self-test", f"can't find '{DAMAGE_LINE}' in {DAMAGE_FILE} to damage")
        target.write_text(text.replace(DAMAGE_LINE, "", 1))
        rtl_dir = bad_rtl

    try:
        figures, first = simulate(rtl_dir, folder, args.stim, args.clocks, args.core_reset_at)
        passed, text = judge(figures, first)
    except CheckError as error:
        passed, text = False, f"could not run: {error}"

    if args.self_test:
        checklib.finish(NAME + " self-test", not passed,
                        f"RTL without the reset of the parser's valid_q {'failed' if not passed else 'passed'}: {text}")
    checklib.finish(NAME, passed, text)


if __name__ == "__main__":
    checklib.guard(NAME, main)
