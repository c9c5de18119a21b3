#!/usr/bin/env python3
"""Wire capacitance error by pins per net, from the two SPEF files of check-rc.

    rc_pin_fit.py FIT_FOLDER JUDGE_FOLDER
    rc_pin_fit.py --kinds FOLDER

Each folder is a check-rc work folder (build/checks/rc) holding
estimated.spef and extracted.spef. A two-term model is fitted on the first
(two-pin nets scaled, other nets a capacitance per pin beyond two) and
applied to both. With --kinds, the capacitance error of one folder is
summed by kind of net instead: clock nets (by the tree's net names) and data
nets by pin count.
"""

import re
import sys
from pathlib import Path

import numpy as np

UNITS = {"FF": 1.0, "PF": 1e3}
CLASSES = ((2, 2), (3, 3), (4, 5), (6, 10), (11, 33), (34, None))


def read_spef(path):
    names = {}
    nets = {}
    cap_unit = None
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*C_UNIT":
                cap_unit = float(fields[1]) * UNITS[fields[2].upper()]
            elif key == "*NAME_MAP":
                section = "names"
            elif key == "*D_NET":
                if cap_unit is None:
                    raise SystemExit(f"rc_pin_fit: no units before the nets in {path}")
                net = [float(fields[2]) * cap_unit, 0]
                nets[names.get(fields[1], fields[1]).replace("\\", "")] = net
                section = None
            elif key == "*CONN":
                section = "conn"
            elif key in ("*CAP", "*RES", "*END"):
                section = None
            elif section == "names" and re.match(r"^\*\d+$", key):
                names[key] = fields[1]
            elif section == "conn" and key in ("*I", "*P"):
                net[1] += 1
    if not nets:
        raise SystemExit(f"rc_pin_fit: no nets in {path}")
    return nets


def load(folder):
    estimated = read_spef(Path(folder) / "estimated.spef")
    extracted = read_spef(Path(folder) / "extracted.spef")
    rows = [(extracted[name][1], estimated[name][0], extracted[name][0])
            for name in estimated if name in extracted and extracted[name][1] >= 2]
    return np.array(rows, dtype=float).T


def error(estimate, extracted):
    return 100.0 * (estimate.sum() - extracted.sum()) / extracted.sum()


def is_clock(name):
    return (re.match(r"^(clknet_|trunk_tapnet_|delaynet_|clk$|clk_regs$|ctrl_clk$)", name) is not None
            or name.endswith("_clk") or "gclk" in name)


def kinds(folder):
    estimated = read_spef(Path(folder) / "estimated.spef")
    extracted = read_spef(Path(folder) / "extracted.spef")
    totals = {}
    for name, (capacitance, _) in estimated.items():
        if name not in extracted or extracted[name][1] < 2:
            continue
        pins = extracted[name][1]
        if is_clock(name):
            kind = "clock"
        else:
            kind = next(f"{low} to {high}" if high else f"{low} and more"
                        for low, high in ((2, 2), (3, 5), (6, 15), (16, None)) if pins <= (high or pins))
        row = totals.setdefault(kind, [0, 0.0, 0.0])
        row[0] += 1
        row[1] += capacitance
        row[2] += extracted[name][0]
    for kind, (count, estimate, extract) in totals.items():
        print(f"{kind:12} {count:7d} nets  estimate {estimate:10.1f} fF  extracted {extract:10.1f} fF  "
              f"error {100.0 * (estimate - extract) / extract:+6.2f}%")


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "--kinds":
        kinds(sys.argv[2])
        return
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    pins, estimated, extracted = load(sys.argv[1])
    two = pins == 2
    scale = extracted[two].sum() / estimated[two].sum()
    more = ~two
    per_pin = ((extracted[more] - estimated[more]) * (pins[more] - 2)).sum() / ((pins[more] - 2) ** 2).sum()
    print(f"fit on {sys.argv[1]}: two-pin nets x {scale:.3f}, others + {per_pin:.4f} fF per pin beyond two")

    for folder in sys.argv[1:]:
        pins, estimated, extracted = load(folder)
        model = np.where(pins == 2, estimated * scale, estimated + per_pin * (pins - 2))
        print(f"{folder}: {len(pins)} nets")
        for low, high in CLASSES:
            members = (pins >= low) & (pins <= (high or pins.max()))
            if members.any():
                label = f"{low} to {high}" if high else f"{low} and more"
                print(f"  pins {label:10} {members.sum():7d} nets  error {error(estimated[members], extracted[members]):+6.1f}%"
                      f"  with the model {error(model[members], extracted[members]):+6.1f}%")
        print(f"  all                           error {error(estimated, extracted):+6.2f}%"
              f"  with the model {error(model, extracted):+6.2f}%")


if __name__ == "__main__":
    main()
