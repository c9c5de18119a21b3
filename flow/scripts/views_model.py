#!/usr/bin/env python3
"""Fit a raw timing model to the flat port timing of the same session.

write_timing_model leaves the derates out of its arcs and gives each output
one clock-to-output arc, from the longest path, which a hold check at the top
also takes. Every port arc is moved by the difference between the port's slack
in the flat netlist and in the raw model, each side and transition. The max
library keeps each output's longest path and the min library its shortest,
since OpenSTA keeps only the first of two timing groups with the same pins and
type. Ports under set_max_delay (the asynchronous resets) keep their raw arcs,
because the model can't hold a delay that ignores the clock latency.
"""

import argparse
import re
import sys
from pathlib import Path

SIDES = ("max_rise", "max_fall", "min_rise", "min_fall")
CONSTRAINT_SIDES = {"setup": "max", "recovery": "max", "hold": "min", "removal": "min"}
SUPPLY_PINS = ("VDD", "VSS")


def port_slacks(path):
    slacks = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) != 5:
            sys.exit(f"views_model: unparsed line in {path}: {line}")
        slacks[fields[0]] = dict(zip(SIDES, (None if "INF" in value else float(value) for value in fields[1:])))
    return slacks


def constraints(path):
    """Ports under set_max_delay, output loads and the design-wide cell derates."""
    held = set()
    loads = {}
    derates = {"early": 1.0, "late": 1.0}
    for line in Path(path).read_text().splitlines():
        if line.startswith("set_max_delay"):
            held.update(re.findall(r"get_ports \{([^}]*)\}", line))
        elif line.startswith("set_load"):
            value = re.search(r"set_load (?:-pin_load )?(\S+)", line).group(1)
            for port in re.findall(r"get_ports \{([^}]*)\}", line):
                loads[port] = float(value)
        elif line.startswith("set_timing_derate") and "[get_" not in line and not re.search(r"-(net_delay|cell_check)", line):
            side = re.search(r"-(early|late) (\S+)", line)
            derates[side.group(1)] = float(side.group(2))
    return held, loads, derates


def numbers(line):
    return [float(value) for value in re.search(r'"([^"]*)"', line).group(1).split(",")]


def at(index, values, load):
    """Linear interpolation of a one-dimensional table, extended past its ends."""
    segment = max(1, min(len(index) - 1, next((i for i, x in enumerate(index) if x >= load), len(index) - 1)))
    x0, x1 = index[segment - 1], index[segment]
    y0, y1 = values[segment - 1], values[segment]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def moved_table(lines, delta, scale=1.0, load=None):
    """A table group with delta added to every value. With a load, the change of
    each value from its value at that load is multiplied by scale as well, which
    derates the output driver's delay over the whole table as in the flat netlist."""
    index = next((numbers(line) for line in lines if re.match(r"\s*index_1\(", line)), None)
    result = []
    for line in lines:
        if re.match(r"\s*values\(", line):
            values = numbers(line)
            if index and load is not None and len(index) == len(values) > 1:
                fitted = at(index, values, load)
                values = [fitted + delta + scale * (value - fitted) for value in values]
            else:
                values = [value + delta for value in values]
            line = re.sub(r'"[^"]*"', '"' + ",".join(f"{value:.5f}" for value in values) + '"', line)
        result.append(line)
    return result


def tables(lines):
    """Name, first and last line of each table group of a timing group."""
    found = []
    start = None
    depth = 0
    for number, line in enumerate(lines):
        match = re.match(r"\s*(\w+)\(\w*\)\s*\{", line)
        if match and depth == 1:
            start = (match.group(1), number)
        depth += line.count("{") - line.count("}")
        if start and depth == 1:
            found.append((start[0], start[1], number))
            start = None
    return found


def moved_group(lines, deltas, scale=1.0, load=None):
    result = list(lines)
    for name, first, last in tables(lines):
        if deltas.get(name) is not None:
            result[first:last + 1] = moved_table(lines[first:last + 1], deltas[name], scale, load)
    return result


def difference(first, second):
    return None if first is None or second is None else first - second


def listed(deltas):
    return " ".join(f"{name} {value:+.2f}" if value is not None else f"{name} none" for name, value in deltas.items())


class Fit:
    def __init__(self, flat, model, held, loads, derates):
        self.flat, self.model, self.held, self.loads, self.derates = flat, model, held, loads, derates
        self.notes = []

    def group(self, pin, capacitance, lines):
        """The timing group as it goes into the max and the min library."""
        kind = re.search(r"timing_type\s*:\s*(\w+)", "".join(lines))
        kind = kind.group(1) if kind else "combinational"
        if "clock_tree_path" in kind:
            return lines, lines
        if pin in self.held:
            self.notes.append(f"{pin} {kind} kept raw (set_max_delay)")
            return lines, lines
        if pin not in self.flat or pin not in self.model:
            self.notes.append(f"{pin} {kind} kept raw (no slack of the port)")
            return lines, lines
        flat, model = self.flat[pin], self.model[pin]

        check = kind.split("_")[0]
        if check in CONSTRAINT_SIDES:
            side = CONSTRAINT_SIDES[check]
            deltas = {f"{rf}_constraint": difference(model[f"{side}_{rf}"], flat[f"{side}_{rf}"])
                      for rf in ("rise", "fall")}
            self.notes.append(f"{pin} {kind} {listed(deltas)}")
            fitted = moved_group(lines, deltas)
            return fitted, fitted

        if kind in ("rising_edge", "falling_edge"):
            late = {f"cell_{rf}": difference(model[f"max_{rf}"], flat[f"max_{rf}"]) for rf in ("rise", "fall")}
            early = {f"cell_{rf}": difference(flat[f"min_{rf}"], model[f"min_{rf}"]) for rf in ("rise", "fall")}
            self.notes.append(f"{pin} {kind} late {listed(late)} early {listed(early)}")
            load = self.loads.get(pin, 0.0) + capacitance
            return (moved_group(lines, late, self.derates["late"], load),
                    moved_group(lines, early, self.derates["early"], load))

        self.notes.append(f"{pin} {kind} kept raw (arc type not fitted)")
        return lines, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("work", help="folder of raw.lib, flat_ports.txt, model_ports.txt and flat.sdc")
    parser.add_argument("max_lib", help="model for late paths and setup")
    parser.add_argument("min_lib", help="model for early paths and hold")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    work = Path(args.work)
    fit = Fit(port_slacks(work / "flat_ports.txt"), port_slacks(work / "model_ports.txt"),
              *constraints(work / "flat.sdc"))
    raw = (work / "raw.lib").read_text().splitlines()

    libraries = {"max": [], "min": []}
    pin = None
    capacitance = 0.0
    number = 0
    while number < len(raw):
        line = raw[number]
        pin_match = re.match(r'\s*pin\("([^"]+)"\)\s*\{', line)
        if pin_match:
            pin = pin_match.group(1)
            capacitance = 0.0
        cap_match = re.match(r"\s*capacitance\s*:\s*(\S+);", line)
        if cap_match and pin:
            capacitance = float(cap_match.group(1))

        # Groups that end on a later line
        if re.match(r"\s*timing\(\)\s*\{", line) or (pin_match and pin in SUPPLY_PINS):
            depth = 0
            end = number
            while True:
                depth += raw[end].count("{") - raw[end].count("}")
                if depth == 0:
                    break
                end += 1
            if not (pin_match and pin in SUPPLY_PINS):
                late, early = fit.group(pin, capacitance, raw[number:end + 1])
                libraries["max"] += late
                libraries["min"] += early
            number = end + 1
            continue

        for side, lines in libraries.items():
            if re.match(r"\s*library\s*\(", line):
                lines.append(re.sub(r"\((\w+)\)", rf"(\1_{side})", line))
            elif re.match(r"\s*comment\s*:", line):
                lines.append(re.sub(r'".*"', f'"{side} delays, port arcs fitted to the flat timing of the final '
                                             f'database with its derates"', line))
            else:
                lines.append(line)
        number += 1

    Path(args.max_lib).write_text("\n".join(libraries["max"]) + "\n")
    Path(args.min_lib).write_text("\n".join(libraries["min"]) + "\n")
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(fit.notes) + "\n")
    shifts = [float(value) for note in fit.notes for value in re.findall(r" ([+-]\d+\.\d+)", note)]
    kept = sum("kept raw" in note for note in fit.notes)
    print(f"views_model: {len(fit.notes)} arcs, {kept} kept raw, "
          f"largest move {max(map(abs, shifts), default=0.0):.1f} ps, report {args.report}")


if __name__ == "__main__":
    main()
