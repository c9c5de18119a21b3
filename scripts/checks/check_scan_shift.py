#!/usr/bin/env python3
"""Scan shift through every chain of the stitched netlist, with cell models from the kit's Liberty."""

import argparse
import re
from pathlib import Path

import checklib
from cell_models import write_models
from checklib import CheckError

NAME = "check-scan-shift"
HERE = Path(__file__).resolve().parent
CHAINS = 16
MARGIN_CYCLES = 100
DAMAGED_CHAIN = 3
DATABASES = ("8_final.odb", "7_route.odb", "6_cts.odb", "5_place.odb", "5_1_global.odb", "2_scan.odb")


def trace_chains(database, folder):
    netlist = folder / "scan_netlist.v"
    output = checklib.openroad(HERE / "scan_trace.tcl", folder / "trace.log", timeout=900,
                               env={"CHECK_DB": str(database), "CHECK_NETLIST": str(netlist)})
    values = checklib.results(output)
    unstitched = {key: value for key, value in values.items() if key.startswith("unstitched_")}
    crowded = [f"chain {key.split('_')[1]}: {value}" for key, value in sorted(values.items())
               if key.startswith("crowded_")]
    chains = {}
    for chain in range(CHAINS):
        key = f"chain_{chain}"
        if key in values:
            length, parity = values[key].split()
            chains[chain] = (int(length), int(parity))
    scan_flops = int(checklib.number(values, "scan_flops"))
    chained = int(checklib.number(values, "chained_flops"))
    first = values.get(f"first_{DAMAGED_CHAIN}")
    return netlist, chains, unstitched, crowded, scan_flops, chained, first


def liberty_files():
    tech = checklib.ROOT / "build" / "tech" / "tech.tcl"
    if not tech.exists():
        raise CheckError("no build/tech/tech.tcl")
    match = re.search(r"^set typical_libs \[list (.*)\]$", tech.read_text(), re.MULTILINE)
    if not match:
        raise CheckError("no typical_libs in build/tech/tech.tcl")
    return re.findall(r"\{([^}]*)\}", match.group(1))


def simulate(netlist, folder, cycles):
    masters = set(re.findall(r"^\s*([A-Za-z]\w*)\s+\S+\s*\(", netlist.read_text(), re.MULTILINE))
    masters -= {"module", "assign", "input", "output", "wire"}
    models = folder / "cells.v"
    try:
        write_models(liberty_files(), masters, models, skip=("fakeram7_256x32",))
    except ValueError as error:
        raise CheckError(str(error))
    image = folder / "scan.vvp"
    checklib.run(["iverilog", "-g2012", "-o", str(image), "-s", "scan_shift_tb",
                  str(HERE / "scan_shift_tb.sv"), str(netlist), str(models),
                  str(checklib.ROOT / "sim" / "fakeram7_256x32.sv")],
                 folder / "compile.log", timeout=600)
    trace = folder / "shift.txt"
    output = checklib.run(["vvp", "-n", str(image), f"+cycles={cycles}", f"+trace={trace}"],
                          folder / "run.log", timeout=1500)
    if "SCAN done" not in output:
        raise CheckError(f"the simulation did not finish, log {folder / 'run.log'}")
    lines = trace.read_text().split()
    if len(lines) != 2 * cycles:
        raise CheckError(f"{len(lines) // 2} of {cycles} trace lines")
    inputs = lines[0::2]
    outputs = lines[1::2]
    # bit 0 of the port is the last character
    return ([[row[15 - chain] for row in inputs] for chain in range(CHAINS)],
            [[row[15 - chain] for row in outputs] for chain in range(CHAINS)])


def measured_length(driven, seen, length, parity):
    """Whether scan_out repeats scan_in length cycles later, with the chain's parity."""
    compared = 0
    for cycle in range(length, len(driven)):
        expected = driven[cycle - length]
        if parity:
            expected = "1" if expected == "0" else "0"
        if seen[cycle] != expected:
            return False, f"cycle {cycle} gives {seen[cycle]} where {expected} was shifted in {length} cycles before"
        compared += 1
    if compared < MARGIN_CYCLES // 2:
        return False, f"only {compared} bits compared"
    return True, f"{compared} bits"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", help="database to check (default: the latest of the flow)")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    folder = checklib.scratch("scan_shift")
    database = Path(args.db) if args.db else checklib.latest(*DATABASES)
    if database is None or not database.exists():
        checklib.fail(NAME, "no scanned database in build/fsync")

    try:
        netlist, chains, unstitched, crowded, scan_flops, chained, first = trace_chains(database, folder)
        if args.self_test:
            folder = checklib.scratch("scan_shift/bad")
            netlist = damage(database, folder, first)
        if unstitched:
            chain, problem = sorted(unstitched.items())[0]
            raise CheckError(f"the chains are not stitched through: {len(unstitched)} of {CHAINS} broken, "
                             f"chain {chain.split('_')[1]}: {problem}")
        if chained != scan_flops:
            raise CheckError(f"the chains hold {chained} of {scan_flops} scan flops")
        cycles = max(length for length, _ in chains.values()) + MARGIN_CYCLES
        driven, seen = simulate(netlist, folder, cycles)
        problems = list(crowded)
        for chain in range(CHAINS):
            length, parity = chains[chain]
            ok, text = measured_length(driven[chain], seen[chain], length, parity)
            if not ok:
                problems.append(f"chain {chain} ({length} flops): {text}")
        lengths = " ".join(str(chains[chain][0]) for chain in range(CHAINS))
        summary = f"{database.name}, {CHAINS} chains of {lengths} flops ({chained} scan flops), {cycles} shift cycles"
        passed = not problems
        text = summary if passed else f"{summary} -- " + "; ".join(problems)
    except CheckError as error:
        passed, text, problems = False, f"{database.name}: {error}", []

    # The damage must show in the simulation of the damaged chain itself
    if args.self_test:
        caught = any(problem.startswith(f"chain {DAMAGED_CHAIN} (") for problem in problems)
        checklib.finish(NAME + " self-test", caught,
                        f"netlist with chain {DAMAGED_CHAIN} fed from scan_in[{DAMAGED_CHAIN + 1}] "
                        f"{'failed' if caught else 'was not caught'}: {text}")
    checklib.finish(NAME, passed, text)


def damage(database, folder, first):
    """A netlist whose first flop of one chain takes its scan input from the next chain's port."""
    if not first:
        raise CheckError(f"chain {DAMAGED_CHAIN} has no first flop to damage")
    netlist = folder / "scan_netlist_bad.v"
    script = folder / "damage.tcl"
    script.write_text(f"read_db {database}\n"
                      "set block [ord::get_db_block]\n"
                      f"set pin [[$block findInst {{{first}}}] findITerm SI]\n"
                      "$pin disconnect\n"
                      f"$pin connect [[$block findBTerm {{scan_in[{DAMAGED_CHAIN + 1}]}}] getNet]\n"
                      f"write_verilog {netlist}\n")
    checklib.openroad(script, folder / "damage.log", timeout=900)
    return netlist


if __name__ == "__main__":
    checklib.guard(NAME, main)
