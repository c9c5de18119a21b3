#!/usr/bin/env python3
"""Global-route parasitics as the flow times them: the estimate's parasitics
file made whole and corrected for the pin count of each data net.

estimate_parasitics -global_routing gives each net a total capacitance that
includes some capacitance on the pins' own nodes, but its parasitics file
lists only the other nodes, so reading the file back loses it (net9254 of
run -10: 4.77 fF in the estimate, 4.22 fF read back). Each net's missing
part is written back in equal shares on its pins' nodes.

Against the extraction of run -10 (runs/rc_fit.rst) the estimate reads data
nets with more pins low: -5.2% at three to five pins, -8.0% at six to 15
and -16.2% at 16 or more, where clock nets read right (-0.25%) and two-pin
nets high (+8.6%). Data nets of three pins or more are scaled by the factor
of their class, given on the command line; clock nets and two-pin nets are
left as estimated, which keeps every routing layer inside its 5% bar.
"""

import argparse
import re
import sys

CLOCK_NET = re.compile(r"^(clknet_|trunk_tapnet_|delaynet_|clk$|clk_regs$|ctrl_clk$)")


def is_clock(name):
    """Clock nets by the names the flow and synthesis give them."""
    return CLOCK_NET.match(name) is not None or name.endswith("_clk") or "gclk" in name


def scale_for(name, pins, classes):
    if is_clock(name):
        return 1.0
    for low, high, scale in classes:
        if low <= pins <= high:
            return scale
    return 1.0


def correct_net(lines, classes, counts, extra=None):
    fields = lines[0].split()
    if len(fields) != 3:
        raise ValueError(f"unparsed net header: {lines[0].strip()}")
    _, name, total = fields
    total = float(total)
    pins = []
    section = ""
    listed = 0.0
    caps = []
    for line in lines[1:]:
        if line.startswith("*"):
            section = line.split()[0]
            if section in ("*I", "*P"):
                pins.append(line.split()[1])
                section = "*CONN"
            continue
        parts = line.split()
        if section == "*CAP" and len(parts) == 3:
            listed += float(parts[2])
            caps.append(int(parts[0]))
        elif section == "*CAP" and parts:
            raise ValueError(f"coupling capacitance in net {name} is not handled: {line.strip()}")
    scale = scale_for(name, len(pins), classes)
    # Capacitance added to the net before its class factor (the M7 map), on
    # its listed nodes in proportion to their capacitance
    delta = (extra or {}).pop(name.replace("\\", ""), 0.0)
    if delta and listed <= 0:
        raise ValueError(f"net {name} lists no node for its added {delta:.4g} fF")
    node_scale = 1.0 + delta / listed if delta else 1.0
    counts["extra_ff"] = counts.get("extra_ff", 0.0) + delta
    missing = total - listed
    if missing < -1e-4 * max(total, 1.0):
        raise ValueError(f"net {name} lists {listed:.6g} fF of capacitance against its total of {total:.6g} fF")
    share = missing / len(pins) if pins and missing > 0 else 0.0
    counts["nets"] += 1
    counts["restored_ff"] += share * len(pins)
    if scale != 1.0:
        counts["scaled"] += 1
        counts["added_ff"] += total * (scale - 1.0)
    out = [f"*D_NET {name} {(total + delta) * scale:.6g}\n"]
    section = ""
    index = max(caps, default=0)
    restored = False
    for line in lines[1:]:
        if line.startswith("*"):
            head = line.split()[0]
            if head in ("*RES", "*END") and share > 0 and not restored:
                # Pin shares go at the end of the *CAP section
                if section != "*CAP":
                    out.append("*CAP\n")
                for pin in pins:
                    index += 1
                    out.append(f"{index} {pin} {share * scale:.6g}\n")
                restored = True
            if head not in ("*I", "*P"):
                section = head
            out.append(line)
            continue
        parts = line.split()
        if section == "*CAP" and len(parts) == 3:
            out.append(f"{parts[0]} {parts[1]} {float(parts[2]) * node_scale * scale:.6g}\n")
        else:
            out.append(line)
    if share > 0 and not restored:
        raise ValueError(f"net {name} ends without *END")
    return out


def each_net(source, fix_net):
    """Yield the lines of a parasitics file with each net's lines, from
    *D_NET to *END, passed through fix_net."""
    net = []
    for line in source:
        if line.startswith("*D_NET "):
            net = [line]
            continue
        if not net:
            yield line
            continue
        net.append(line)
        if line.startswith("*END"):
            yield from fix_net(net)
            net = []
    if net:
        raise ValueError(f"unterminated net {net[0].split()[1]}")


def correct(source, classes, counts, extra=None):
    return each_net(source, lambda net: correct_net(net, classes, counts, extra))


def read_extra(path):
    """Capacitance to add per net, in fF: lines of 'net delta', '#' for comments."""
    extra = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 2:
            raise ValueError(f"{path} line {number}: unparsed: {line.strip()}")
        extra[fields[0].replace("\\", "")] = float(fields[1])
    return extra


def parse_classes(text):
    """'3:5:1.055 6:15:1.087 16:0:1.193' -> [(3, 5, 1.055), ...]; 0 as upper end means no end."""
    classes = []
    for item in text.split():
        low, high, scale = item.split(":")
        classes.append((int(low), int(high) or sys.maxsize, float(scale)))
    return classes


SELF_TEST_NETS = """*D_NET a 1.0
*CONN
*I u1:Y O *D INVx1
*I u2:A I *D INVx1
*CAP
1 a:1 0.8
*RES
1 u1:Y a:1 0.01
2 a:1 u2:A 0.01
*END

*D_NET b 2.0
*CONN
*I u3:Y O *D INVx1
*I u4:A I *D INVx1
*I u5:A I *D INVx1
*I u6:A I *D INVx1
*CAP
1 b:1 2.0
*RES
1 u3:Y b:1 0.01
*END

*D_NET clknet_0 2.0
*CONN
*I u7:Y O *D BUFx4
*I u8:CLK I *D DFF
*I u9:CLK I *D DFF
*I u10:CLK I *D DFF
*CAP
1 clknet_0:1 1.6
*RES
1 u7:Y clknet_0:1 0.01
*END
"""


def totals(lines):
    """Total and listed capacitance of each net in corrected lines."""
    nets = {}
    name = section = None
    for line in lines:
        parts = line.split()
        if line.startswith("*D_NET"):
            name = parts[1]
            nets[name] = [float(parts[2]), 0.0]
        elif line.startswith("*"):
            section = parts[0]
        elif section == "*CAP" and len(parts) == 3:
            nets[name][1] += float(parts[2])
    return nets


def self_test():
    """Made-up nets must come out whole and scaled, and a coupling capacitance must be refused."""
    header = "*SPEF \"ieee 1481-1999\"\n*C_UNIT 1 FF\n*R_UNIT 1 KOHM\n\n"
    counts = {"nets": 0, "scaled": 0, "restored_ff": 0.0, "added_ff": 0.0}
    lines = list(correct((header + SELF_TEST_NETS).splitlines(True), parse_classes("3:5:1.5 6:0:2"), counts))
    got = totals(lines)
    wanted = {"a": (1.0, 1.0), "b": (3.0, 3.0), "clknet_0": (2.0, 2.0)}
    problems = [f"{name}: total {got[name][0]:.4g} listed {got[name][1]:.4g}, wanted {total} and {listed}"
                for name, (total, listed) in wanted.items()
                if abs(got[name][0] - total) > 1e-6 or abs(got[name][1] - listed) > 1e-6]
    # 1 fF added to net b before its factor of 1.5
    lines = list(correct((header + SELF_TEST_NETS).splitlines(True), parse_classes("3:5:1.5 6:0:2"), dict(counts),
                         {"b": 1.0}))
    got = totals(lines)
    if abs(got["b"][0] - 4.5) > 1e-6 or abs(got["b"][1] - 4.5) > 1e-6 or abs(got["a"][0] - 1.0) > 1e-6:
        problems.append(f"added capacitance: b total {got['b'][0]:.4g} listed {got['b'][1]:.4g}, wanted 4.5 and 4.5")
    bad = SELF_TEST_NETS.replace("1 a:1 0.8", "1 a:1 0.8\n2 a:1 b:1 0.1")
    try:
        list(correct((header + bad).splitlines(True), [], dict(counts)))
        problems.append("a coupling capacitance was not refused")
    except ValueError:
        pass
    if problems:
        sys.exit("route_parasitics self-test: FAIL -- " + "; ".join(problems))
    print("route_parasitics self-test: pass (pin capacitance restored, data nets scaled by pin count, "
          "clock net left alone, added capacitance scaled with its net, coupling capacitance refused)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source", nargs="?")
    parser.add_argument("target", nargs="?")
    parser.add_argument("--classes", default="", help="pin classes of data nets and their factors, low:high:factor")
    parser.add_argument("--extra", help="capacitance to add per net before its class factor, lines of 'net fF'")
    parser.add_argument("--self-test", action="store_true", help="correct made-up nets and refuse a bad one")
    args = parser.parse_args()
    if args.self_test:
        self_test()
        return
    if not args.source or not args.target:
        parser.error("source and target are needed")
    classes = parse_classes(args.classes)
    counts = {"nets": 0, "scaled": 0, "restored_ff": 0.0, "added_ff": 0.0, "extra_ff": 0.0}
    try:
        extra = read_extra(args.extra) if args.extra else {}
    except (OSError, ValueError) as problem:
        sys.exit(f"route_parasitics: {problem}")
    wanted = len(extra)
    with open(args.source) as source:
        header = source.read(4096)
        if not re.search(r"^\*C_UNIT 1 FF$", header, re.M):
            sys.exit(f"route_parasitics: {args.source} does not give capacitance in fF")
        source.seek(0)
        try:
            with open(args.target, "w") as target:
                target.writelines(correct(source, classes, counts, extra))
        except ValueError as problem:
            sys.exit(f"route_parasitics: {args.source}: {problem}")
    if counts["nets"] == 0:
        sys.exit(f"route_parasitics: no net in {args.source}")
    if extra:
        sys.exit(f"route_parasitics: {len(extra)} nets of {args.extra} are not in {args.source}, "
                 f"first {next(iter(extra))}")
    print(f"route_parasitics: {counts['nets']} nets, {counts['restored_ff']:.1f} fF restored on pins, "
          f"{counts['scaled']} nets scaled, {counts['added_ff']:+.1f} fF added"
          + (f", {wanted} nets given {counts['extra_ff']:+.2f} fF by {args.extra}" if args.extra else ""))


if __name__ == "__main__":
    main()
