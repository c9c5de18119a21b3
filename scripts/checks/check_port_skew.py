#!/usr/bin/env python3
"""Clock skew and insertion delay at the port registers on the clock tree database.

Sign-off judges the same bar on the final database with extracted parasitics;
this check holds the tree to it as soon as it is built, with estimated wires.
"""

import argparse
import statistics
from pathlib import Path

import checklib
from checklib import CheckError

NAME = "check-port-skew"
HERE = Path(__file__).resolve().parent

# A register must lie within 5% of the period and within 30 ps of its clock's
# mean arrival. Taking the tighter of the two keeps this early check at least
# as strict as sign-off, whichever way its "5% or 30 ps" is read.
SKEW_PCT = 5.0
SKEW_PS = 30.0
PORTS = ("clk {in_* scan_in*} {out_* scan_out*} "
         "ctrl_clk {cmd_valid cmd_data* cmd_last rsp_ready scan_in*} {cmd_ready rsp_valid rsp_data* rsp_last scan_out*}")


def measure(database, sdc, folder, damage=None):
    values = {}
    arrivals = {}
    for corner in ("slow", "fast"):
        env = {"CHECK_DB": str(database), "CHECK_SDC": str(sdc), "CHECK_PORTS": PORTS, "CHECK_CORNER": corner,
               "TECH_DIR": str(checklib.ROOT / "build" / "tech"),
               "CHECK_CLOCK_LAYER": checklib.flow_settings().get("cts_wire_layer", "M5")}
        if damage:
            env["CHECK_DAMAGE"] = damage
        log = folder / f"skew_{corner}{'_bad' if damage else ''}.log"
        output = checklib.openroad(HERE / "port_skew.tcl", log, timeout=1800, env=env)
        values.update(checklib.results(output))
        for line in output.splitlines():
            if not line.startswith("ARRIVAL "):
                continue
            parts = line.split()
            try:
                _, clock, line_corner, register, value = parts
                arrivals.setdefault((clock, line_corner), {})[register] = float(value)
            except ValueError:
                raise CheckError(f"unparsed line: {line}")
    return values, arrivals


def judge(values, arrivals):
    problems = []
    parts = []
    for clock in ("clk", "ctrl_clk"):
        registers = int(checklib.number(values, f"registers_{clock}"))
        period = checklib.number(values, f"period_{clock}")
        limit = min(SKEW_PCT / 100 * period, SKEW_PS)
        if registers == 0:
            problems.append(f"{clock}: no port registers found")
            continue
        for corner in ("slow", "fast"):
            found = arrivals.get((clock, corner), {})
            if len(found) != registers:
                problems.append(f"{clock} {corner}: {len(found)} of {registers} port registers timed")
                continue
            mean = statistics.fmean(found.values())
            worst = max(found, key=lambda register: abs(found[register] - mean))
            spread = abs(found[worst] - mean)
            parts.append(f"{clock} {corner} {registers} registers, insertion {mean:.1f} ps, "
                         f"spread {spread:.1f} ps (limit {limit:.0f})")
            if spread > limit:
                problems.append(f"{clock} {corner}: {worst} arrives at {found[worst]:.1f} ps, "
                                f"{spread:.1f} ps from the mean")
    return problems, "; ".join(parts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", default=str(checklib.BUILD / "6_cts.odb"))
    parser.add_argument("--sdc", default=str(checklib.ROOT / "constraints" / "fsync_func.sdc"))
    parser.add_argument("--self-test", action="store_true",
                        help="judge the database with six buffers added in front of one input register's clock")
    args = parser.parse_args()
    folder = checklib.scratch("port_skew")

    database = Path(args.db)
    if not database.exists():
        checklib.fail(NAME + (" self-test" if args.self_test else ""), f"no clock tree database {database.name} yet")

    problems = []
    try:
        values, arrivals = measure(database, args.sdc, folder)
        if args.self_test:
            register = next(iter(arrivals.get(("clk", "slow"), {})), None)
            if register is None:
                raise CheckError("no clk port register to damage")
            values, arrivals = measure(database, args.sdc, folder, damage=register)
        problems, text = judge(values, arrivals)
        passed = not problems
        text = f"{database.name}: {text}" + ("" if passed else " -- " + "; ".join(problems))
    except CheckError as error:
        passed, text = False, f"{database.name}: could not run: {error}"

    # The damage must show as skew, not as a run that broke
    if args.self_test:
        caught = any("from the mean" in problem for problem in problems)
        checklib.finish(NAME + " self-test", caught,
                        f"six buffers before one register's clock {'failed' if caught else 'were not caught'}: {text}")
    checklib.finish(NAME, passed, text)


if __name__ == "__main__":
    checklib.guard(NAME, main)
