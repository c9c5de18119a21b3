#!/usr/bin/env python3
"""Pin-count correction of a global-route parasitics file (runs/rc_fit.rst)."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "flow" / "scripts"))
from route_parasitics import each_net  # noqa: E402


def correct(lines, two_pin_scale, per_pin_ff):
    """Yield the lines of the corrected file and count the nets changed."""
    counts = {"nets": 0, "added_ff": 0.0}
    correct.counts = counts
    yield from each_net(lines, lambda net: correct_net(net, two_pin_scale, per_pin_ff, counts))


def correct_net(net, two_pin_scale, per_pin_ff, counts):
    _, name, total = net[0].split()
    total = float(total)
    pins = sum(1 for line in net if line.startswith(("*I ", "*P ")))
    if pins < 2 or total <= 0.0:
        return net
    if pins == 2:
        scale = two_pin_scale
    else:
        scale = (total + per_pin_ff * (pins - 2)) / total
    counts["nets"] += 1
    counts["added_ff"] += total * (scale - 1.0)
    out = [f"*D_NET {name} {total * scale:.6g}\n"]
    section = ""
    for line in net[1:]:
        if line.startswith("*"):
            section = line.split()[0]
            out.append(line)
            continue
        fields = line.split()
        if section == "*CAP" and len(fields) == 3:
            out.append(f"{fields[0]} {fields[1]} {float(fields[2]) * scale:.6g}\n")
        elif section == "*CAP" and fields:
            raise ValueError(f"coupling capacitance in net {name} is not handled: {line.strip()}")
        else:
            out.append(line)
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--two-pin-scale", type=float, required=True)
    parser.add_argument("--per-pin-ff", type=float, required=True)
    args = parser.parse_args()
    with open(args.source) as source:
        header = source.read(4096)
        if not re.search(r"^\*C_UNIT 1 FF$", header, re.M):
            sys.exit(f"route_parasitics: {args.source} does not give capacitance in fF")
        source.seek(0)
        with open(args.target, "w") as target:
            target.writelines(correct(source, args.two_pin_scale, args.per_pin_ff))
    counts = correct.counts
    if counts["nets"] == 0:
        sys.exit(f"route_parasitics: no net corrected in {args.source}")
    print(f"route_parasitics: {counts['nets']} nets corrected, {counts['added_ff']:+.1f} fF in all")


if __name__ == "__main__":
    main()
