#!/usr/bin/env python3
"""Formal proofs for the surviving mutants of fsync."""

import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
RTL = ROOT / "rtl"
UNITS = ["fsync_hdr.sv", "fsync_fly.sv", "fsync_cordic.sv", "fsync_sine.sv", "fsync_sine_rom.sv"]
WRAPPERS = ["fsync_hdr_fly.sv", "fsync_modcod_hold.sv"]
TIME_LIMIT = 1200


# Mutants, each an edit at a line of the source, checked against its text
def mutate_done_reset(text):
    return edit_line(text, "fsync_hdr.sv", 1004, "      done <= 1'b0;", "      done <= 1'b1;")


def mutate_done_idle(text):
    return edit_line(text, "fsync_hdr.sv", 1007, "      done <= 1'b0;", "      done <= 1'b1;")


def mutate_modcod_load(text):
    text = edit_line(text, "fsync_fly.sv", 503, "      result_modcod <= hdr_modcod;", "")
    return edit_line(text, "fsync_fly.sv", 501, "  always_ff @(posedge clk) begin",
                     "  always_ff @(posedge clk) result_modcod <= hdr_modcod;\n\n  always_ff @(posedge clk) begin")


def mutate_modcod_late(text):
    text = edit_line(text, "fsync_fly.sv", 503, "      result_modcod <= hdr_modcod;", "")
    return edit_line(text, "fsync_fly.sv", 501, "  always_ff @(posedge clk) begin",
                     "  always_ff @(posedge clk)\n    if (result_state == RESULT_LOOKUP)\n      result_modcod <= hdr_modcod;\n\n"
                     "  always_ff @(posedge clk) begin")


def mutate_result_unreset(text):
    return edit_line(text, "fsync_fly.sv", 483, "      result_state <= RESULT_IDLE;", "      result_state <= result_state;")


def edit_line(text, name, number, old, new):
    lines = text.split("\n")
    if lines[number - 1] != old:
        raise SystemExit(f"{name}:{number}: expected {old.strip()!r}, found {lines[number - 1].strip()!r}")
    lines[number - 1] = new
    return "\n".join(lines)


MUTANTS = {
    "done_reset": ("fsync_hdr.sv", mutate_done_reset),
    "done_idle": ("fsync_hdr.sv", mutate_done_idle),
    "modcod_load": ("fsync_fly.sv", mutate_modcod_load),
    "modcod_late": ("fsync_fly.sv", mutate_modcod_late),
    "result_unreset": ("fsync_fly.sv", mutate_result_unreset),
}


# The clock gate passes a rising edge exactly when ENA | SE was high before
# it, so a gated register is modelled as a register on clk with that enable.
# The solvers step every register on one global clock.
ICG = re.compile(r"\n( *)fsync_icg (\w+) \(\n(.*?)\n\1\);\n", re.S)


def ungate(text, name):
    while match := ICG.search(text):
        pins = dict(re.findall(r"\.(\w+)\s*\((.*?)\)\s*,?\s*$", match.group(3), re.M))
        gclk = pins["gclk"]
        condition = f"({pins['enable']}) || ({pins['in_reset']}) || ({pins['scan_en']})"
        following = ICG.search(text, match.end())
        end = following.start() if following else len(text)
        scope = text[match.end():end].replace(f"always_ff @(posedge {gclk}) begin",
                                              f"always_ff @(posedge clk) if ({condition}) begin")
        text = text[:match.start()] + "\n" + scope + text[end:]
    for gclk in re.findall(r"\.gclk\s*\((\w+)\)", "".join(re.findall(r"fsync_icg[^;]*;", (RTL / name).read_text()))):
        text = re.sub(rf"\n\s*logic\s+{gclk};", "", text)
        if re.search(rf"\b{gclk}\b", text):
            raise SystemExit(f"{name}: clock {gclk} still used after ungating")
    if "fsync_icg" in text:
        raise SystemExit(f"{name}: clock gate left")
    return text


def prepare_rtl(folder, mutants):
    folder.mkdir(parents=True, exist_ok=True)
    for name in UNITS:
        text = (RTL / name).read_text()
        for mutant in mutants:
            unit, function = MUTANTS[mutant]
            if unit == name:
                text = function(text)
        (folder / name).write_text(ungate(text, name))
    for name in WRAPPERS:
        shutil.copy(HERE / name, folder)
    return [str(folder / name) for name in UNITS + WRAPPERS]


def descendants(pid):
    parents = {}
    for entry in Path("/proc").iterdir():
        if entry.name.isdigit():
            try:
                fields = (entry / "stat").read_text().rsplit(")", 1)[1].split()
            except OSError:
                continue
            parents.setdefault(int(fields[1]), []).append(int(entry.name))
    found = []
    queue = [pid]
    while queue:
        for child in parents.get(queue.pop(), []):
            found.append(child)
            queue.append(child)
    return found


# Every solver run is limited to 20 minutes by sby itself, and the runner
# stops the whole process tree a little later should sby hang
def run(command, log, cwd, limit=TIME_LIMIT + 120):
    start = time.monotonic()
    with open(log, "w") as out:
        process = subprocess.Popen(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT)
        try:
            code = process.wait(timeout=limit)
        except subprocess.TimeoutExpired:
            for pid in [process.pid] + descendants(process.pid):
                try:
                    os.kill(pid, signal.SIGKILL)
                except ProcessLookupError:
                    pass
            process.wait()
            code = None
    return code, time.monotonic() - start


# One side of a miter: the pair flattened with memories as registers, and
# every register turned into a port pair (name.q in, name.d out), so that the
# miter holds the state of both sides
def build_side(work, side, files, top, parameters):
    script = work / f"{side}.ys"
    generics = " ".join(f"-G {key}={value}" for key, value in parameters.items())
    script.write_text(
        f"read_slang --no-implicit-memories -DSYNTHESIS --top {top} {generics} {' '.join(files)}\n"
        f"hierarchy -top {top}\n"
        "chformal -remove\n"
        "proc\nflatten\nmemory\nopt_clean\nsetundef -zero\n"
        "dffunmap\nopt_clean -purge\nautoname\n"
        "select -assert-none t:$dffe t:$sdff* t:$adff* t:$aldff* t:$dffsr* t:$dlatch* t:$mem*\n"
        "splitnets -driver\nexpose -dff -evert-dff\nopt_clean\n"
        "select -assert-none t:$*ff* t:$dlatch* t:$mem*\n"
        f"rename {top} {side}\n"
        f"write_rtlil {side}.il\n"
        f"write_json {side}.json\n")
    code, _ = run(["yosys", "-q", "-l", f"{side}.log", "-s", script.name], work / f"{side}.yosys.log", work, 600)
    if code != 0:
        raise SystemExit(f"{work}: yosys failed on {side}, see {side}.log")
    module = json.loads((work / f"{side}.json").read_text())["modules"][side]
    return {name: (port["direction"], len(port["bits"])) for name, port in module["ports"].items()}


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


# Miter of gold and gate. Both start from one free state, which the wrapper
# loads through a multiplexer on the first step, and see the same inputs.
# Every output and every register but the listed ones must stay equal.
def write_miter(work, ports, free, extra=""):
    registers = [(name[:-2], width) for name, (direction, width) in ports.items() if name.endswith(".q")]
    inputs = [(name, width) for name, (direction, width) in ports.items()
              if direction == "input" and not name.endswith(".q")]
    outputs = [(name, width) for name, (direction, width) in ports.items()
               if direction == "output" and not name.endswith((".d", ".c"))]
    names = {name: index for index, (name, width) in enumerate(registers)}
    lines = ["module miter (", "  input wire clk,"]
    lines.append(",\n".join(f"  input wire [{width - 1}:0] in_{index}"
                            for index, (name, width) in enumerate(inputs) if name != "clk"))
    lines.append(");")
    lines.append("  reg started = 1'b0;")
    lines.append("  always @(posedge clk) started <= 1'b1;")
    for index, (name, width) in enumerate(registers):
        lines.append(f"  (* anyseq *) wire [{width - 1}:0] start_{index};  // {name}")
        for side in ("gold", "gate"):
            lines.append(f"  reg [{width - 1}:0] {side}_r_{index} = 0;")
            lines.append(f"  wire [{width - 1}:0] {side}_d_{index};")
            lines.append(f"  wire [{width - 1}:0] {side}_q_{index} = started ? {side}_r_{index} : start_{index};")
            lines.append(f"  always @(posedge clk) {side}_r_{index} <= {side}_d_{index};")
    for index, (name, width) in enumerate(outputs):
        lines.append(f"  wire [{width - 1}:0] gold_o_{index}, gate_o_{index};")
    for side in ("gold", "gate"):
        connections = [f"    .clk(clk)"]
        connections += [f"    .{escape(name)}(in_{index})" for index, (name, width) in enumerate(inputs) if name != "clk"]
        connections += [f"    .{escape(name)}({side}_o_{index})" for index, (name, width) in enumerate(outputs)]
        connections += [f"    .{escape(name + '.q')}({side}_q_{index})" for index, (name, width) in enumerate(registers)]
        connections += [f"    .{escape(name + '.d')}({side}_d_{index})" for index, (name, width) in enumerate(registers)]
        lines.append(f"  {side} u_{side} (\n" + ",\n".join(connections) + "\n  );")
    lines.append("  always @* begin")
    for index, (name, width) in enumerate(outputs):
        lines.append(f"    assert (gold_o_{index} == gate_o_{index});  // {name}")
    for index, (name, width) in enumerate(registers):
        if name not in free:
            lines.append(f"    assert (gold_q_{index} == gate_q_{index});  // {name}")
    lines.append("  end")
    inputs_by_name = {name: index for index, (name, width) in enumerate(inputs)}
    extra = re.sub(r"\{(gold|gate):([^}]+)\}", lambda match: f"{match[1]}_q_{names[match[2]]}", extra)
    extra = re.sub(r"\{in:([^}]+)\}", lambda match: f"in_{inputs_by_name[match[1]]}", extra)
    lines.append(extra)
    lines.append("endmodule")
    if not set(free) & set(names):
        raise SystemExit(f"{work}: none of {sorted(free)} is a register")
    (work / "miter.v").write_text("\n".join(lines) + "\n")


def sby(work, name):
    shutil.copy(HERE / f"{name}.sby", work)
    code, seconds = run(["sby", "-f", f"{name}.sby"], work / "sby.log", work)
    status = (work / name / "status").read_text().split()[0] if (work / name / "status").exists() else "ERROR"
    if code is None:
        status = "TIMEOUT"
    return status, seconds


def miter_proof(work, sby_name, gate_mutants, free, parameters=None, extra="", top="fsync_hdr_fly"):
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    gold = build_side(work, "gold", prepare_rtl(work / "gold_rtl", []), top, parameters or {})
    gate = build_side(work, "gate", prepare_rtl(work / "gate_rtl", gate_mutants), top, parameters or {})
    if gold != gate:
        raise SystemExit(f"{work}: gold and gate ports differ")
    write_miter(work, gold, free, extra)
    return sby(work, sby_name)


# A property of the unmodified (or given) RTL, with the RTL in work/rtl
def property_proof(work, sby_name, mutants):
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    prepare_rtl(work / "rtl", mutants)
    return sby(work, sby_name)


# Names the decoder's done register can take in the flattened pair
DONE = {"u_hdr.done", "hdr_done", "u_fly.hdr_done"}


# The decoder's MODCOD equals the loaded result whenever the flywheel's
# result state is past idle, as modcod_hold proves
MODCOD_HELD = """  always @* if ({gold:result_state} != 3'd0) assume ({in:hdr_modcod} == {gold:result_modcod});"""


# Proofs and their runs on a bad input, with the status each must end in. A
# bad input must fail: FAIL with a trace, or UNKNOWN where k-induction meets
# a counterexample to induction that is too deep for its base case.
PROOFS = {
    "done_reset": ("PASS", lambda work: miter_proof(work, "done_reset", ["done_reset"], DONE)),
    "done_reset_split": ("FAIL", lambda work: miter_proof(work, "done_reset", ["done_reset"], DONE,
                                                          {"SHARED_RESET": 0})),
    "done_idle": ("FAIL", lambda work: miter_proof(work, "done_reset", ["done_idle"], DONE)),
    "modcod_quiet": ("PASS", lambda work: property_proof(work, "modcod_quiet", [])),
    "modcod_quiet_unreset": ("FAIL", lambda work: property_proof(work, "modcod_quiet", ["result_unreset"])),
    "modcod_hold": ("PASS", lambda work: property_proof(work, "modcod_hold", [])),
    "modcod_hold_late": ("UNKNOWN", lambda work: property_proof(work, "modcod_hold", ["modcod_late"])),
    "modcod_load": ("PASS", lambda work: miter_proof(work, "modcod_load", ["modcod_load"], {"result_modcod"},
                                                     extra=MODCOD_HELD, top="fsync_fly")),
    "modcod_load_free": ("FAIL", lambda work: miter_proof(work, "modcod_load", ["modcod_load"], {"result_modcod"},
                                                          top="fsync_fly")),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--only", nargs="*", choices=sorted(PROOFS))
    arguments = parser.parse_args()
    out = arguments.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    names = arguments.only or list(PROOFS)
    failures = 0
    with open(out / "results.txt", "w") as results:
        for name in names:
            expected, function = PROOFS[name]
            start = time.monotonic()
            status, seconds = function(out / name)
            good = status == expected
            failures += not good
            line = (f"{name}: {status}, expected {expected}, solver {seconds:.0f} s, "
                    f"total {time.monotonic() - start:.0f} s: {'ok' if good else 'FAILED'}")
            print(line, flush=True)
            results.write(line + "\n")
    print(f"{len(names) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
